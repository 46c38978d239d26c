# Out-of-context timing of npb_tool

Run on commit ac2d2a8 with `flow/ooc.sh npb_tool_ooc rtl/tool/ooc.f 130 build/ooc/tool`
(seed 1). The script's `--freq` applies to both clocks, so `tx_clk` (125 MHz in use) and
`core_clk` (90 MHz in use) were both constrained to 130 MHz. `npb_tool_ooc` is `npb_tool`
with `IO_CELLS = 0`: nextpnr places ODDRX1F only next to a pad, so two fabric flops and an
exclusive or stand in for each output cell, and the cells themselves are not timed here.

| Clock | First run | Final run |
|---|---|---|
| core_clk | 94.06 MHz, fail | 135.04 MHz, pass |
| tx_clk | 130.74 MHz, pass | 170.68 MHz, pass |

```
Info: Max frequency for clock 'core_clk': 135.04 MHz (PASS at 130.00 MHz)
Info: Max frequency for clock   'tx_clk': 170.68 MHz (PASS at 130.00 MHz)
```

The first run failed in `core_clk` on a path from the synchronized read pointer through
its Gray decode, the used-word subtraction, the full compare, the frame-kept decision and
the discard accounting arithmetic (10.6 ns). We decode the pointer into a binary register
and register the kept, lost, done and marker strobes before the accounting, which costs
one cycle of latency on the counters only. In `tx_clk` the MAC's read address no longer
has a multiplexer on the start cycle: it follows the release pointer while the MAC is idle
or in the gap.

Worst paths in the final run:

- `core_clk`, 7.40 ns (2.79 logic, 4.61 routing): the FIFO's working pointer increment
  into the Gray-coded committed pointer.
- `tx_clk`, 5.86 ns: the release pointer compare to the MAC's start and read enable.

Utilization of the instance (yosys `stat` after `synth_ecp5`): 634 LUT4, 77 CCU2C,
694 TRELLIS_FF, 2 DP16KD, about 790 LUTs with a CCU2C taken as two. The requirements'
table gives 1,700 LUTs per tool port for the scheduler and the transmit MAC together.

Not checked: other seeds, hold, and the I/O cell timing against the RGMII budget.

## Tool enable bits

The port now discards whole frames while its `CONTROL` enable bit is clear, with one
register for the bit, one flag per frame and one more counter strobe. Runs with the same
command on seeds 1 to 3, before at 3edabb2 and after at bb9a248.

| Seed | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|
| 1 | 135.04 MHz | 124.58 MHz, fail at 130 | 170.68 MHz | 173.10 MHz |
| 2 | 136.31 MHz | 140.43 MHz | 150.99 MHz | 157.85 MHz |
| 3 | 139.43 MHz | 133.28 MHz | 168.95 MHz | 167.08 MHz |

```
ERROR: Max frequency for clock 'core_clk': 124.58 MHz (FAIL at 130.00 MHz)
Info: Max frequency for clock 'core_clk': 140.43 MHz (PASS at 130.00 MHz)
```

The first version also put the discard flag into the FIFO rewind, and seed 1 gave
129.35 MHz on the rewind path. The rewind now ignores the flag, because a discarded frame
writes nothing. The worst `core_clk` path is the same in every run before and after: the
working write pointer through the used-word subtraction, the full compare, four LUT
levels to the write enable, the pointer increment and its Gray code (8.03 ns on seed 1
after, 7.41 ns before). The logic depth is the same, so the spread is placement. All six
runs meet the 120 MHz target out of context. Seed 1 misses the 130 MHz constraint of
this record by 0.3 ns.

Utilization after: 635 LUT4, 77 CCU2C, 697 TRELLIS_FF, 2 DP16KD (before 634, 77, 694, 2).

Not checked: hold, and seeds beyond 3.

## Transmit MAC enables

In the routed whole design of run 7 the transmit MAC's load and read enable missed
`tx_clk` on every seed (111.8 MHz on the best). Out of context the same unit then still
met 157 to 173 MHz, so we now constrain it at 166 MHz, a third above its 125 MHz, to keep
room for the spread of the placed design. The runs below use
`flow/ooc.sh npb_tool_ooc rtl/tool/ooc.f 166 DIR SEED` on seeds 1 to 4, before at 08af884
and after at 612c450. The script's `--freq` applies to both clocks, so `core_clk` is
constrained at 166 MHz too and judged here against its own target of 120 MHz.

Before the change the worst `tx_clk` path on seeds 3 and 4 ran from the FIFO read pointer
through the frame-waiting compare, the start decision and `rd_en` into the clock enable of
the read address (6.16 and 6.32 ns, seven LUT levels). On seeds 1 and 2 it ran from the
word in hand through the lane multiplexer and the CRC update.

We changed the MAC in two steps:

- 77d4b3c: the fetch and load enables are flops, decided one cycle ahead (preamble cycle 6,
  or data lane 6 of a word without eop), and the compare of the read pointer with the
  published write pointer is registered. The first word is now fetched in the first
  preamble cycle instead of the start cycle and still waits six cycles before it is loaded.
  The RAM enable, the address and the word load come straight from flops. Seeds 3 and 4
  then reached 165.54 and 165.86 MHz, limited by the lane multiplexer and CRC update.
- a24b817: the word in hand shifts down one byte per data cycle, so the byte sent is
  always bits 7:0 and the 8:1 lane multiplexer is gone from the CRC and output paths.

```
Info: Max frequency for clock 'core_clk': 143.82 MHz (FAIL at 166.00 MHz)
Info: Max frequency for clock   'tx_clk': 184.77 MHz (PASS at 166.00 MHz)
```

| Seed | tx_clk before | tx_clk after | core_clk before | core_clk after |
|---|---|---|---|---|
| 1 | 169.64 MHz | 185.25 MHz | 137.68 MHz | 122.96 MHz |
| 2 | 168.18 MHz | 194.55 MHz | 133.92 MHz | 138.08 MHz |
| 3 | 162.36 MHz | 184.77 MHz | 150.63 MHz | 143.82 MHz |
| 4 | 158.23 MHz | 191.57 MHz | 133.96 MHz | 130.28 MHz |

Every seed now meets 166 MHz on `tx_clk` and 120 MHz on `core_clk`. The worst `tx_clk`
path after the change is the FIFO's Gray decode of the synchronized write pointer into
`rd_limit` (5.14 to 5.41 ns), which is shared with the tap. The worst `core_clk` path is
unchanged in kind: the working write pointer through the used-word subtraction and the
full compare into the write enable, the pointer increment and its Gray code (8.13 ns on
seed 1). The logic depth of that path is the same before and after, so the seed 1 figure
moved with placement only, and it keeps 0.2 ns over the 120 MHz target.

Utilization after (yosys `stat`): 643 LUT4, 77 CCU2C, 702 TRELLIS_FF, 2 DP16KD (before 641,
77, 699, 2).

Not checked: hold, and the whole design. The tool unit testbench passed at both commits.

In the whole design (synthesis of d381cdd, `flow/pnr.sh 1` by hand, HeAP at 70% density,
router2 on two threads) nextpnr estimated `tx_clk` at 140.27 MHz after placement, against
125 MHz. Routing did not converge: router2 came down to 566 overused wires at iteration
30, rose again to 4,046 at iteration 61, and we stopped it after 73 minutes on a loaded
machine. So there is no routed `tx_clk` figure for this change yet. The netlist packed
61,859 TRELLIS_COMB (73%), against 61,443 in run 7.

## Registered full flag

In the routed whole design (band floorplan, run 9, seed 1) the worst `core_clk` path was
the transmit FIFO write side, from `slices[0].tool.fifo.rd_seen[0]` to
`slices[0].tool.fifo.working[9]`, 12.14 ns against 11.11 ns. Out of context the same path
held `core_clk` at 122.96 MHz on seed 1. It ran from the synchronized read pointer through
the used-word subtraction, the full compare, the frame-kept decision, the rewind and the
write enable into the pointer increment, the pointer multiplexer and the Gray code.

The full flag is now a flop, set from the used-word count and the write of the cycle
before (511 words with a write, 512 without). It sees the read pointer one cycle later
than the exact compare, so it can only stay set a cycle longer. A word that meets it is
no longer written. Before, the word that found the FIFO full was still written, over the
oldest unsent word, and only the rest of the frame was dropped. The specification
(Tool scheduler and transmit MAC) gives the argument that the crossbar's credit keeps the
FIFO at 504 words or fewer, 7 below the flag, and the port asserts in simulation that no
word of a frame being written meets the flag.

Runs with `flow/ooc.sh npb_tool_ooc rtl/tool/ooc.f 166 DIR SEED`, both clocks constrained
at 166 MHz and `core_clk` judged against 140 MHz. Before is 577a406, step 1 is 259af06
(the registered flag alone) and after is e438764 (the word that meets the flag is not
written).

| Seed | core_clk before | core_clk step 1 | core_clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|---|
| 1 | 122.96 MHz | 168.92 MHz | 173.58 MHz | 185.25 MHz | 183.92 MHz |
| 2 | 138.08 MHz | 167.50 MHz | 166.83 MHz | 194.55 MHz | 196.23 MHz |
| 3 | 143.82 MHz | 159.01 MHz | 167.79 MHz | 184.77 MHz | 178.60 MHz |
| 4 | 130.28 MHz | 168.18 MHz | 168.35 MHz | 191.57 MHz | 195.69 MHz |

```
Info: Max frequency for clock 'core_clk': 173.58 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock   'tx_clk': 183.92 MHz (PASS at 166.00 MHz)
```

Every seed now meets 140 MHz on `core_clk` and 166 MHz on `tx_clk`, and all four pass the
166 MHz constraint on both clocks. The worst `core_clk` path on every seed after the change
runs from the working or the synchronized read pointer through the used-word count into
`tx_free` (5.76 to 5.99 ns), which is registered and feeds only the crossbar. Before, on
seed 1, it was the write pointer path described above (8.13 ns, 2.91 logic and 5.23
routing). The tap shares the FIFO module, which did not change, so its unit was not rerun
out of context.

Utilization after (yosys `stat`): 642 LUT4, 82 CCU2C, 703 TRELLIS_FF, 2 DP16KD (before 643,
77, 702, 2).

A temporary counter of the words in use while the FIFO was open, in a copy of e438764 that
was not committed, gave at most 502 words in the tool unit testbench, whose crossbar model
grants on `tx_free` alone, and at most 396 in the short top-level scenarios
(`review_group_append`). So the assertion is exercised close to the flag only by the unit
testbench, 9 words below it. With a crossbar model that grants 16 words beyond `tx_free`
the unit testbench stops on the assertion, and with the assertion made a warning the
FIFO's own check of a write into a full FIFO stays silent.

Not checked: hold, and the routed whole design. The tool, tap and common unit testbenches
and the short top-level scenarios passed at e438764.

## Outer tag

The port now writes the arrival tap into the first FIFO word, keeps a two-stage `core_clk`
copy of the tag settings, crosses it to `tx_clk` through `npb_word_cross` and inserts the
tag in the transmit MAC. Runs with `flow/ooc.sh npb_tool_ooc rtl/tool/ooc.f 166 DIR SEED`
on seeds 1 to 4, both clocks constrained at 166 MHz, before at e438764 (the previous
section) and after at ed836a7.

The first version (e6c0230, seeds 1 and 2 only, then e7d1ab1 for seeds 3 and 4) missed
166 MHz on `core_clk` twice, both times on logic that the tag does not touch:

```
ERROR: Max frequency for clock 'core_clk': 164.53 MHz (FAIL at 166.00 MHz)   seed 2, e6c0230
ERROR: Max frequency for clock 'core_clk': 161.16 MHz (FAIL at 166.00 MHz)   seed 4, e7d1ab1
```

Seed 2 ran from the FIFO's working pointer through the used-word count and two more carry
chains into `tx_free` (6.08 ns). We now subtract the held words and the margin from the
room first, so the used-word count meets one subtraction (e7d1ab1). Seed 4 ran from the
discard count through its zero test, the decrement and the addition of lost and released
frames back into the count (6.20 ns). The zero test now runs beside the decrement, and the
lost and released frames are summed a cycle earlier, which delays a `TX_RESET_DISCARDS`
strobe by one cycle (ed836a7). Both keep the figures the port reports.

| Seed | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---|---|---|---|
| 1 | 173.58 MHz | 175.62 MHz | 183.92 MHz | 194.93 MHz |
| 2 | 166.83 MHz | 171.50 MHz | 196.23 MHz | 194.02 MHz |
| 3 | 167.79 MHz | 176.68 MHz | 178.60 MHz | 195.12 MHz |
| 4 | 168.35 MHz | 177.02 MHz | 195.69 MHz | 195.69 MHz |

```
Info: Max frequency for clock 'core_clk': 171.50 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock   'tx_clk': 194.02 MHz (PASS at 166.00 MHz)
```

Every seed passes 166 MHz on both clocks. The worst `tx_clk` path on every seed is the
transmit FIFO's RAM output into `next_word` (5.12 to 5.15 ns, 4.1 to 4.3 ns of it the RAM's
clock to output), so the tag insertion is not on it: the tag bytes enter the word in hand
through its load multiplexer, and the byte sent and the CRC still take bits 7:0 of that
word. The worst `core_clk` path is the discard accounting on seeds 2 to 4 (5.65 to 5.83 ns)
and the counter event crossing into `stat_bytes` on seed 1 (5.69 ns).

Utilization after (yosys `stat`): 770 LUT4, 85 CCU2C, 1,143 TRELLIS_FF, 2 DP16KD (before
642, 82, 703, 2). The settings add 68 flip-flops in each of the two copy stages, the held
word, the `tx_clk` capture and the MAC's per-frame copy, and 32 for the tag bytes.

Out of context the settings enter the unit at its ports, so the route from the host block
at the bottom of the die to the copy is not timed here, and neither is the held word's
route to the `tx_clk` capture, which the crossing report of a whole-design run bounds.

Not checked: hold, and the routed whole design. At 87cc67f, which differs from ed836a7 only
in a simulation check, the tool unit testbench (280 checks, built with the tag inputs left
open, so every frame untagged) and the common, tap, parser, owner and xbar unit
testbenches passed.

## Release 2.1 (271199a)

The tool port is unchanged since release 2.0. `flow/ooc.sh npb_tool_ooc rtl/tool/ooc.f 166
DIR SEED` on a clone of 271199a, 770 LUT4, 85 CCU2C and 1,143 FF:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 175.62 MHz | 171.50 MHz | 176.68 MHz | 177.02 MHz |
| tx_clk | 194.93 MHz | 194.02 MHz | 195.12 MHz | 195.69 MHz |

Every seed meets 166 MHz on both clocks.

## Release 2.2 (6b2f073)

The tool RTL of 6b2f073 is that of 271199a. The same runs on an export of 6b2f073, seeds 1 to 4,
gave core_clk 175.62, 171.50, 176.68 and 177.02 MHz and tx_clk 194.93, 194.02, 195.12 and 195.69 MHz at 166 MHz, the figures of release 2.1 to the rounding.

## Release 2.4 (9695fb6)

Release 2.4 moves the tool's abort flag out of the core reset. `flow/ooc.sh npb_tool_ooc
rtl/tool/ooc.f 166 DIR SEED` on an export of 9695fb6:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 176.30 MHz | 178.48 MHz | 168.35 MHz | 186.25 MHz |
| tx_clk | 194.93 MHz | 195.69 MHz | 192.60 MHz | 193.76 MHz |

Every seed meets 166 MHz on both clocks. `bash tests/unit/tool/run.sh` gives
`tool: 3043 passed, 0 failed`.
