# Host block, out of context

Run on commit 575458e (RTL of 9594262) with
`flow/ooc.sh npb_host rtl/host/files.f 120 build/ooc/host`, seed 1, static placer.
Both clocks were constrained at 120 MHz. That is six times the real SCLK rate, and the
SCLK domain then has half a period (4.17 ns) from its rising-edge flops to the falling-edge
MISO flops.

| Figure | Result | Limit |
|---|---|---|
| core_clk, after routing | 146.2 MHz | 120 MHz |
| spi_sclk, after routing | 129.7 MHz | 120 MHz |
| LUT4 (nextpnr TRELLIS_COMB, carry cells included) | 2,172 | 2,500 |
| Flip-flops | 3,152 | |
| DP16KD | 3 | 4 |

Synthesized alone (yosys `stat`, LUT4 plus CCU2C):

| Module | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| npb_stats | 1,212 | 111 | 1,685 | 2 |
| npb_regs | 405 | 33 | 1,156 | 1 |
| npb_spi | 86 | 4 | 237 | 0 |
| npb_mdio | 65 | 9 | 79 | 0 |

The worst core_clk path runs from the unregistered output of the register readback RAM
through three LUTs into `bus_rdata`:

    Info:   clk-to-q  4.26  4.26 Source u_regs.mirror.0.0.DOB9
    Info: 4.80 ns logic, 2.04 ns routing

The RAM output delay (4.26 ns) is most of it. If the margin is needed later, the RAM output
register can be turned on, because a register read has spare cycles in the SPI budget.

The worst spi_sclk path is the half-cycle path from the bit counter and the command
compare to the MISO flop (1.29 ns logic, 2.56 ns routing). Cross-domain paths are reported
by nextpnr but not constrained. They are the two-flop synchronizers and the held data of the
handshake, which the handshake keeps stable for at least one SCLK period before it is
sampled.

Not checked here: hold times, other seeds, and the placement near bank 8 that the
floorplan asks for.
