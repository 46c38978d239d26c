# Out-of-context timing of npb_tap

Run on commit ac2d2a8 with `flow/ooc.sh npb_tap_ooc rtl/tap/ooc.f 130 build/ooc/tap` (seed 1).
The script's `--freq` applies to both clocks, so `rgmii_rxc` (125 MHz in use) and
`core_clk` (90 MHz in use) were both constrained to 130 MHz. `npb_tap_ooc` is `npb_tap`
with `IO_CELLS = 0`: nextpnr places IDDRX1F and DELAYG only next to a pad, so fabric flops
stand in for them here, and the input cells themselves are not timed by this run.

| Clock | First run | Final run |
|---|---|---|
| rgmii_rxc | 104.10 MHz, fail | 136.37 MHz, pass |
| core_clk | 120.28 MHz, fail | 178.54 MHz, pass |

```
Info: Max frequency for clock 'rgmii_rxc': 136.37 MHz (PASS at 130.00 MHz)
Info: Max frequency for clock  'core_clk': 178.54 MHz (PASS at 130.00 MHz)
```

The first run failed on the Gray decode of the synchronized far pointer, which sat in
series with the used-word subtraction, the full compare and the write address in
`rx_clk`, and with the reader's occupancy compare in `core_clk`. We now decode each
synchronized pointer into a binary register, the reader fetches while its address differs
from the published write pointer, and the receive MAC's room check is a registered flag
with two words of slack. The FIFO no longer checks for full itself, so the writer's check
is the only one (a simulation assertion watches it).

Worst paths in the final run:

- `rgmii_rxc`, 7.33 ns (3.02 logic, 4.32 routing): the MAC's write decision to the FIFO's
  working pointer increment.
- `core_clk`, 5.60 ns: the byte-amount subtraction in the event crossing.

Utilization of the instance (yosys `stat` after `synth_ecp5`): 764 LUT4, 63 CCU2C,
690 TRELLIS_FF, 2 DP16KD. With a CCU2C taken as two LUTs that is about 890 LUTs, within
the 1,200 per tap of the requirements' table (4,800 for four).

Not checked: other seeds, hold, and the I/O cell timing against the RGMII budget.
