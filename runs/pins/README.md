# Pin constraints on nextpnr-ecp5

We placed and routed a throwaway top with the 59 production ports against `constraints/npb.lpf`
to see whether nextpnr-ecp5 0.11.1 takes every statement and every pin, bank 8 included. The top
registers each tap's inputs on its own RXC, crosses a few bits to `core_clk` and `tx_clk`, drives
the tool outputs from `tx_clk` with TXC through ODDRX1F, shifts SPI on `spi_sclk` and drives MDC,
MDIO and the resets from `core_clk`. Two EHXPLLL cells make `tx_clk` (25 x 5 / 1) and `core_clk`
(25 x 18 / 5) from `clk_25m`, so the internal clock nets carry the names the LPF uses. The top and
its outputs stay in `build/pins/` and are not committed.

```
yosys -p "read_slang /usr/local/share/yosys/ecp5/cells_bb.v toy_top.sv --top npb_top; synth_ecp5 -top npb_top -json toy.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json toy.json --lpf constraints/npb.lpf --textcfg toy.config --seed 1
ecppack toy.config toy.bit
```

No `--lpf-allow-unconstrained` was given. Netlists from `read_slang` and from `read_verilog -sv`
(Yosys 0.69) were both accepted with no warning, and the lines below are from the `read_slang`
run. `read_slang` sees the parameters of EHXPLLL only when `cells_bb.v` is read in the same
command. Loaded first with `read_verilog -lib`, the cell has no parameters and elaboration fails.

## Result

Every bank 8 pin was accepted as user I/O, including the configuration pins SN/CSN (T2), CS1N
(U2), DOUT/CSON (R3), WRITEN (T3) and the data pins D2 to D7. The generated configuration sets
`BANK.VCCIO` to 2V5 on banks 2 and 3 and 3V3 on bank 8, and ecppack packed it. Banks 6 and 7 hold
inputs only, and nextpnr writes no VCCIO for them (the setting stays at the database default
`NONE`, also with `BANK_VCC=2V5` added to an IOBUF). Their input buffers carry `INPUT_LVCMOS25`.

```
Info: constraining clock net 'core_clk' to 90.00 MHz
Info: constraining clock net 'tx_clk' to 125.00 MHz
Info: constraining clock net 'tap_rxc[0]' to 125.00 MHz
Info: pin 'phy_reset_n[0]$tr_io' constrained to Bel 'X13/Y95/PIOA'.
Info: placed PLL 'u_tx_pll' at bel 'X125/Y4/EHXPLL_UR'
Info: placed PLL 'u_core_pll' at bel 'X124/Y94/EHXPLL_LR'
Info: 	          TRELLIS_IO:      59/    365    16%
Info: Max frequency for clock                 '$glbnet$core_clk': 239.06 MHz (PASS at 90.00 MHz)
```

The first run set `DRIVE=8` on the 2.5 V RGMII outputs and drew the only warning. Trellis can set
drive strength on 3.3 V pins only, so we removed DRIVE there and kept `SLEWRATE=FAST`, which does
reach the configuration (`PIOA.SLEWRATE FAST` in the PICR1 tiles). `scripts/check_pins.py` now
refuses DRIVE on a 2.5 V pin.

| Run | LPF | Warnings | Errors |
|---|---|---|---|
| first | DRIVE=8 on LVCMOS25 outputs | 1: "Trellis limitation: DRIVE can only be set on 3V3 IO pins." | 0 |
| final | committed file | 0 | 0 |

## LPF behaviour seen

| Variant | nextpnr |
|---|---|
| `FREQUENCY NET "core_clk" 90 MHZ;` (committed) | "constraining clock net 'core_clk' to 90.00 MHz" |
| PLLs moved into a submodule, top nets still `core_clk`, `tx_clk` | same, the top-level name is kept |
| NET renamed to `core_clk_missing` | warning "net 'core_clk_missing' does not exist in design, ignoring clock constraint", then "Derived frequency constraint of 90.0 MHz for net core_clk" from the PLL |
| LOCATE renamed to `mdc_typo` | "ERROR: IO 'mdc' is unconstrained in LPF", exit 125 |
| `BANK 8 VCCIO 3.3 V;`, `FOO BAR;`, IOBUF on a missing port | skipped with no message |
| `SYSCONFIG ... _PORT=DISABLE` | written as `SYSCONFIG.*_PORT DISABLE` enums, the database default |

## Not checked

The second PLL's reference travels from C18 to the lower right PLL through general routing, and its
jitter was not examined. The toy design used plain flip-flops on the tap inputs, not IDDRX1F, so
the placement of input DDR cells next to these pins is not yet tested. No timing of the RGMII or
SPI pins against the PHYs or the host was run, and no board exists, so the state of the bank 8
pins during configuration is unchecked. Whether the missing VCCIO setting on the input-only banks
6 and 7 matters to the input buffers was not examined.
