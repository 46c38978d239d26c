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

## Receive MAC write path at 166 MHz

In the routed whole design of run 7 the taps' `rx_clk` missed 125 MHz on taps 0 and 2 by
0.03 and 0.10 ns, in the receive MAC's FIFO write, about 15 logic cells deep. We now
constrain the tap out of context at 166 MHz, a third above its 125 MHz, with
`flow/ooc.sh npb_tap_ooc rtl/tap/ooc.f 166 DIR SEED` on seeds 1 to 4. `--freq` applies to
both clocks, so `core_clk` is judged against its own 120 MHz target.

Before the change (08af884) the worst `rgmii_rxc` path on every seed ran from the byte
count through its length compares (a carry chain), the frame verdict, the write and
rewind decision, the FIFO's working pointer increment (a second carry chain) and the
rewind multiplexer into the pointer, or on into the committed Gray pointer:

```
ERROR: Max frequency for clock 'rgmii_rxc': 137.85 MHz (FAIL at 166.00 MHz)
Info: Max frequency for clock  'core_clk': 175.84 MHz (PASS at 166.00 MHz)
```

The fix came in three commits:

- 612c450: each FIFO write is made from registers one cycle after its decision, and the
  frame verdict is registered when RX_DV falls, so the commit or rewind comes one cycle
  later from flops. The registered room check keeps its two words of slack, because no
  three consecutive cycles decide more than two writes. The same commit carries the new
  frame accounting (`RX_RESET_DROPS`, commit counter, cut frames closed by the MAC). The
  worst path on seeds 2 and 4 (165.34 and 167.62 MHz) then went from the SFD compare
  through the frame start into the enables of the word assembly register.
- ebdba99: the word assembly has an always block of its own, enabled by the frame byte
  alone. A frame start and a frame byte never fall in one cycle. The worst path was then
  the registered verdict flags through the commit decision into the pointers (5.83 to
  5.98 ns).
- 7d0f267: the whole keep verdict (checks, room, tap enabled, FIFO open) is one flop, and
  the commit needs only that flop, the close flag and the FIFO's open state.

```
Info: Max frequency for clock 'rgmii_rxc': 196.66 MHz (PASS at 166.00 MHz)
ERROR: Max frequency for clock  'core_clk': 163.56 MHz (FAIL at 166.00 MHz)
```

| Seed | rgmii_rxc 08af884 | 612c450 | ebdba99 | 7d0f267 | core_clk 08af884 | 7d0f267 |
|---|---|---|---|---|---|---|
| 1 | 137.85 MHz | 182.25 MHz | 167.25 MHz | 194.86 MHz | 175.84 MHz | 169.89 MHz |
| 2 | 140.49 MHz | 165.34 MHz | 169.58 MHz | 204.37 MHz | 159.82 MHz | 169.64 MHz |
| 3 | 149.66 MHz | 196.12 MHz | 184.06 MHz | 196.66 MHz | 175.99 MHz | 163.56 MHz |
| 4 | 141.60 MHz | 167.62 MHz | 171.61 MHz | 203.05 MHz | 179.82 MHz | 173.61 MHz |

At 7d0f267 every seed meets 166 MHz on `rgmii_rxc` and 120 MHz on `core_clk`. The worst
`rgmii_rxc` paths are now short (4.89 to 5.13 ns): the byte count into its own enables,
and the event crossing's accumulators. The worst `core_clk` path (5.76 to 6.11 ns) runs
from the unregistered RAM output (4.44 ns of it) through the reader's first-word flag into
the enable of the fetched-frame count.

Utilization at 7d0f267 (yosys `stat`): 818 LUT4, 80 CCU2C, 827 TRELLIS_FF, 2 DP16KD, about
980 LUTs with a CCU2C taken as two, within the 1,200 per tap of the requirements' table.
At 08af884 it was 763 LUT4, 63 CCU2C, 692 TRELLIS_FF. The write stage (73 flops) and the
frame counts in `core_clk` make most of the difference.

Not checked: hold, the input cells (`IO_CELLS` = 0 here), and the whole design. The tap
unit testbench passed at 612c450, ebdba99 and 7d0f267.

In the whole design (synthesis of d381cdd, `flow/pnr.sh 1` by hand) nextpnr estimated the
four tap clocks at 151.88, 139.06, 148.26 and 166.11 MHz after placement, against
125 MHz. Routing did not converge in 73 minutes and was stopped, so there is no routed
figure for them yet.

## Receive MAC placement (307ca24, 06d43e6)

Run 24's seed 1 missed tap_rxc[2] by 0.15 ns on four LUTs from the input register into a
clock enable of the receive MAC:

```
Info:   clk-to-q  0.40  0.40 Source slices[2].tap.rgmii.rx_byte_TRELLIS_FF_Q_1.Q
Info:    routing  3.45  3.84 Net slices[2].tap.rx_byte[0] (2,49) -> (31,49)
Info: 1.12 ns logic, 7.04 ns routing
```

The taps had no region, and seed 1 spread tap 2 over columns 2 to 62 and rows 37 to 80,
with its MAC around column 33 and its FIFO logic around column 36. Taps 2 and 3 also sat
in rows 36 to 48, inside parser 1's band. The logic of the path is short, so the fix is in
the floorplan and the tap RTL is unchanged.

307ca24 held each whole tap in the rows of its pins (30 to 45 or 47 to 60, columns 2 to 36)
and its MAC in columns 2 to 16. Seed 1 of that commit placed at an estimated 99.19 MHz
core_clk and 173.64 MHz tap_rxc[2], but router2's overuse grew from 1,515 wires at pass 20 to
6,864 at pass 44, and we stopped the run. 06d43e6 holds only the MACs and input registers
(`slices[k].tap.mac.` and `slices[k].tap.rgmii.`, about 290 LUT cells each) in columns 2 to
20, rows 35 to 45 for taps 0 and 1 and 47 to 57 for taps 2 and 3, and leaves the rest of
each tap to the placer.

The out-of-context run has no floorplan, so it gives the same figures before and after.
`flow/ooc.sh npb_tap_ooc rtl/tap/ooc.f 166 DIR SEED` on 83763f0 (817 LUT4, 80 CCU2C,
874 TRELLIS_FF, 2 DP16KD):

| Seed | rgmii_rxc | core_clk |
|---|---|---|
| 1 | 190.08 MHz | 173.58 MHz |
| 2 | 192.42 MHz | 169.55 MHz |
| 3 | 207.13 MHz | 166.61 MHz |
| 4 | 204.12 MHz | 165.86 MHz |

Every seed meets 166 MHz on `rgmii_rxc` and 120 MHz on `core_clk`. nextpnr ends seed 4 with
status 1, because `--freq` puts `core_clk` at 166 MHz too. The worst `rgmii_rxc` paths are
in the event crossing's pending amounts (seeds 1, 2 and 4, 4.90 to 5.26 ns) and the byte
count into the accept synchronizer's enable (seed 3, 4.83 ns), none on the MAC's frame
start.

Seed 1 of 06d43e6 in the whole device (`flow/synth.sh` and `flow/pnr.sh 1` on an export of
the commit, which carries the parser changes of d9ce023 and the owner pick of 2daf15c)
placed at an estimated 98.90 MHz core_clk and 157.75 MHz tap_rxc[2]. Router2's overuse fell
to 152 wires at pass 46 and then grew to 14,702 at pass 121, and we stopped it after 66
minutes, so there is no routed figure. Run 24's seed 1 without MAC regions routed in 132
passes. Whether the MAC regions cause the divergence is not known: no seed 1 run of the
RTL changes without them was made. Until that is settled, the MAC regions should not be
taken into a release run.

## Release 2.1 (18ce78a, the tap RTL of 271199a)

The tap registers the received bytes a second time ahead of the MAC (51f82da), so the route
from the input registers at the pins runs from flop to flop. `flow/ooc.sh npb_tap_ooc
rtl/tap/ooc.f 166 DIR SEED` on a clone of 18ce78a, whose tap RTL is that of 271199a, 817
LUT4, 80 CCU2C and 884 FF:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| rgmii_rxc | 199.40 MHz | 190.29 MHz | 196.46 MHz | 204.58 MHz |
| core_clk | 169.15 MHz | 161.03 MHz | 170.33 MHz | 163.43 MHz |

Every seed meets 166 MHz on `rgmii_rxc` and 120 MHz on `core_clk`; nextpnr puts `core_clk` at
166 MHz as well, so seeds 2 and 4 end with status 1. In the full device run 27's seed 1
still missed tap_rxc[1] by 0.85 ns inside tap 1's MAC, spread over 26 columns (runs/pnr).
`bash tests/unit/tap/run.sh` gives `tap: 170 passed, 0 failed`.

## Release 2.2 (6b2f073)

The tap RTL of 6b2f073 is that of 271199a. The same runs on an export of 6b2f073, seeds 1 to 4,
gave rgmii_rxc 199.40, 190.29, 196.46 and 204.58 MHz and core_clk 169.15, 161.03, 170.33 and 163.43 MHz at 166 MHz (core_clk judged at 120 MHz), the figures of release 2.1 to the rounding.

## Release 2.4 (9695fb6)

Release 2.4 sets the clock monitor's `active_in_interval` at the core reset instead of
clearing it. `flow/ooc.sh npb_tap_ooc rtl/tap/ooc.f 166 DIR SEED` on an export of 9695fb6
gave rgmii_rxc 199.40, 190.29, 196.46 and 204.58 MHz and core_clk 169.15, 161.03, 170.33 and
163.43 MHz on seeds 1 to 4, the figures of release 2.2 to the rounding (core_clk judged at
120 MHz, so seeds 2 and 4 again end with status 1 at 166 MHz). `bash tests/unit/tap/run.sh`
gives `tap: 506 passed, 0 failed`.
