# Long runs at the stated rates

The rate runs are release-length Verilator runs of the top-level testbench. The PHY models
and the tool monitors count every frame with its preamble, SFD and 12-byte gap (20 bytes on
top of the frame), so a rate of 1,000 Mb/s is line rate on the wire. Each run's expected file
carries `M` lines that make it fail when a tap or tool falls short of its rate, and every
counter is checked against the model (tests/top/README.rst, Rate lines). Taps must reach
999,800 kb/s, tools the share that the model sends them within the burst tolerance, counted
as sent with the outer tag where the tool is tagged.

Each run is one command from a checkout, with the scenarios written by `npbmodel.long` into
`build/cases_long/`:

| Run | Command | Traffic |
|---|---|---|
| line rate, minimum frames | `bash tests/top/run.sh long line_rate_min` | 64-byte frames back to back on four taps at +100, -100, +60 and -60 ppm, half of them two-fragment datagrams spread over the owners, each tool at 100% of its line rate, 5.4 ms |
| full skew, 530 bytes | `bash tests/top/run.sh long skew_full` | every fragment to owner 0, four later fragments per tap and datagram, the first fragment on the opposite tap two datagrams (44 us) later, taps at line rate, each tool at 100%, 4.4 ms |
| full skew, 198 bytes | `bash tests/top/run.sh long skew_small` | 198-byte fragments to owner 0 beside 96-byte unfragmented frames, first fragments eight datagrams late, 5.9 ms |
| full skew, 64 bytes | `bash tests/top/run.sh long skew_min` | 64-byte fragments to owner 0 (three later and one first of four per datagram) beside 64-byte unfragmented frames, 3.4 ms |
| credits held, then drained | `bash tests/top/run.sh long drain_full` | fifteen 510-byte later fragments per tap take all 240 cells and 15 context credits of every tap at owner 0, three more per tap are refused, then 40 periods of the full-skew pattern at line rate (first fragments one datagram late) |
| cells held (older scenario) | `bash tests/top/run.sh long drain` | the model's `drain` scenario, which fills the cells but no context credit |
| tap clock loss | `bash tests/top/run.sh long tap_loss_rate` | four taps at line rate in 64-byte frames, tap 2 loses RXC for 40 us inside a 1,518-byte first fragment whose later fragments wait at owner 1, probes on tap 2 every 1 us from 2 us after the clock returns |
| line rate, tagged | `bash tests/top/run.sh long line_rate_min_tagged` | 64-byte frames back to back on four taps at +100, -100, +60 and -60 ppm, half of them two-fragment datagrams spread over the owners, three tagged tools at 1.420 Mframes/s each and 28.4% of the frames to disabled tool 3, 5.4 ms |
| full skew, one tool disabled | `bash tests/top/run.sh long skew_full_disabled0` (to `3`) | the traffic of `skew_full`, untagged, with tool 0 (1, 2, 3) disabled in `CONTROL` before the first frame and for the whole run, so a quarter of the datagrams goes to a disabled port |
| full skew, tagged | `bash tests/top/run.sh long skew_full_tagged` | the traffic of `skew_full`, but in every fourth period one of tools 0 to 2 in turn gives its datagram to disabled tool 3, 4.4 ms |
| full skew, 198 bytes, tagged | `bash tests/top/run.sh long skew_small_tagged` | `skew_small` with every twelfth unfragmented frame of tools 0 to 2 sent to disabled tool 3 |
| full skew, 64 bytes, tagged | `bash tests/top/run.sh long skew_min_tagged` | `skew_min` with every fourth unfragmented frame of tools 0 to 2 sent to disabled tool 3 |
| credits held, tagged | `bash tests/top/run.sh long drain_full_tagged` | `drain_full` unchanged, all four tools tagged |
| tap clock loss, tagged | `bash tests/top/run.sh long tap_loss_rate_tagged` | the loss and probes of `tap_loss_rate`, the frames on the pattern of `line_rate_min_tagged`, probes to tool 0 |

`bash tests/top/run.sh long` runs these and the long variants of every other scenario. A rate
run takes 31 to 81 s of wall time at 43 to 84 us of simulated time per second, and each other
long variant 17 to 74 s.

## Tagged rate runs

Every tool port is tagged at reset (`TAG_CONTROL` 0xF0). The untagged runs therefore write
`TAG_CONTROL` 0 (every enable clear, PCP 0) and `COMMIT` before their first frame at 100 us,
at 34 and 46 us (37 us in `line_rate_min`, whose model scenario writes them itself). Their
frames, expected outputs and counters are the same as before. The tagged runs keep the tag
settings at their reset values (TPID 0x8100, PCP 0, VID k + 1 for tap k).

A tagged tool sends every frame four bytes longer, so a minimum frame takes 88 byte times
on its wire against 84 on the tap (specification, Outer tag), and four taps at line rate
offer more than four tagged tools can send. The tagged runs keep every tap at line rate in
good frames, so that the parsers and owners carry the full rate, and send the surplus to
tool 3, which the host disables in `CONTROL` (0x7F) before traffic. The disabled port takes
its frames from the crossbar and writes none of them, and counts each in
`TX_DISABLED_DISCARDS`, which the expected files hold exactly. Errored frames would not do
as a surplus, because the receive MAC drops them before the parser.

The shares are checked by the generator before it writes a run (`share_check` in
`npbmodel.long`). Every frame counts when it ends on its tap, at the tap's own clock, with
its length, 20 byte times and the 4-byte tag where its tool is tagged, and the tool drains
one byte per 8 ns. The largest backlog that this leaves is the largest excess of any window
over its length, and it must stay within the burst tolerance of 4,628 bytes (specification,
Tool share). The load is taken over the whole run, or over the taps' window of the full-skew
runs. Figures of the release-length scenarios, tools 0 to 2 (all four in `drain_full_tagged`):

| Run | Tagged tool share, by construction | Load | Largest backlog, bytes | Frames to tool 3 |
|---|---|---|---|---|
| line_rate_min_tagged | 21 of every 88 frames of each tap, 1.420 Mframes/s | 0.9999 | 235 | 9,200 of 32,384 (28.4%) |
| skew_full_tagged | 11/12 x 554/550 = 92.3% | 0.921 to 0.925 | 734 to 762 | 1,250 of 4,000 |
| skew_small_tagged | 4,872 of 4,880 byte times (99.8%) | 0.9984 | 990 | 4,650 of 16,800 |
| skew_min_tagged | 19 x 88 of 1,680 byte times (99.5%) | 0.9952 | 296 | 5,750 of 20,000 |
| drain_full_tagged | 5 x 554 of 2,750 byte times in the 40 full-skew periods (100.73%) | 0.8168 | 1,330 | none, tool 3 enabled |
| tap_loss_rate_tagged | as line_rate_min_tagged outside the loss | 0.946 to 0.956 | 222 to 249, 3,662 on tool 2 (the 1,518-byte datagram) | 5,457 of 19,206 |

The taps of `line_rate_min_tagged` run at +100, -100, +60 and -60 ppm, and a fast tap gains
on a tool (specification, Tool share). Each tagged tool takes the same 21 of every 88 frames
of every tap, so it is offered 21/88 of the sum of the four tap rates, and the offsets add to
zero. No tool gains on its clock over the run, and what is left is the phase of the taps
against one another, which moves by at most 200 ppm of the run (1.1 us in 5.4 ms), and the
spread of the pattern. Both are in the 235 bytes above.

Where the tagged share would leave the envelope, the runs were changed as follows, and
only there:

* `skew_full_tagged`. Tagged, every tool of `skew_full` would take 5 x 554 byte times a
  period of 2,750, 100.73%, which gains 4,000 byte times in 200 periods. The generator shows
  this traffic with every tool tagged at a load of 1.006 to 1.007 over the taps' window. One
  skip in twelve periods per tool is the least that the model accepts. With one in 15, 18,
  21 or 24 the released fragments wait at the tool longer, and a source's pool at owner 0 is
  full when its next fragment arrives (the model's largest pool use is 238 of 240 cells at
  one in twelve, as in `skew_full`). The first fragments keep their lag of two datagrams,
  so the run stays at the specification's envelope.
* `skew_small_tagged` and `skew_min_tagged`. Tagged, their tools would run at 102.3% and
  104.8%. The smallest whole number of unfragmented frames moved to tool 3 brings them under
  100%. Their fragments and timing are those of the untagged runs.
* `line_rate_min_tagged` and `tap_loss_rate_tagged` need 28.4% of the frames at tool 3, so
  their frames follow an 88-slot pattern per tap (21, 21, 21 and 25 frames), each tap a
  quarter of the pattern ahead of the one before. Each tool's frames on a tap run in fours,
  unfragmented, first fragment, unfragmented, second fragment, as in `line_rate_min`, and
  the datagrams take the owners in turn. `tap_loss_rate_tagged` keeps the loss, the cut
  datagram and the probes of `tap_loss_rate`, and sends the probes to tool 0, which is
  tagged, so that the resume time is measured at an enabled tool.
* `drain_full_tagged` is unchanged. Its 40 full-skew periods gain 800 byte times, and its
  largest backlog stays at 1,330 bytes.

The `M tool` lines count the frames as the model sends them, tag included, so
`line_rate_min_tagged` requires 993,146 kb/s of tools 0 to 2 (`line_rate_min` 993,065) and
`skew_full_tagged` 904,994 to 909,939 kb/s. No `M tool` line is written for the disabled tool.

## Results on the RTL of 393adaa (Release 2.0)

393adaa is the commit of the release run (runs/pnr, run 24). Against 87cc67f it carries the
crossbar's hold on a tool after an owner grant (fa67276, section below), the core_clk changes
of runs 19 to 22, the pair reset's power-up values and a simulation-only change to the event
crossing's check. `TOP_JOBS=4 bash tests/top/run.sh long` ran all 46 long runs from a clean
clone of 393adaa in 589 s. 45 pass and `skew_full_tagged` fails as on fa67276.

| Run | Verdict | Taps, Mb/s | Tools: frames each | Tools, Mb/s on the wire |
|---|---|---|---|---|
| line_rate_min | pass, 64,224 checks | 1,000.000, 999.900, 1,000.000, 999.940 | 8,000 | 999.83 to 999.85 |
| skew_full | pass, 8,224 checks | at least 999.800 from 144 to 4,500 us (`M` lines) | 1,000 | 998.67 to 999.81 |
| skew_small | pass, 24,239 checks | 1,000.000 on all four | 4,200 | 996.54 to 998.66 |
| skew_min | pass, 21,758 checks | 1,000.000 on all four | 4,376, 4,393, 4,385, 4,365 | 871.11 to 875.63 |
| drain_full | pass, 1,835 checks | 810.9 | 200 | 993.83 to 999.69 |
| drain | pass, 875 checks | 463.3 to 471.6 (not a rate run) | 80 | 458.80 to 473.07 |
| tap_loss_rate | pass, 38,636 checks | 1,000.001, 999.900, 968.527, 999.940 | 4,799, 4,799, 4,799, 4,817 | 945.83 to 949.36 |
| line_rate_min_tagged | pass, 46,595 checks | 1,000.000, 999.900, 1,000.000, 999.940 | 7,728 on tools 0 to 2, 68 bytes each | 999.72 to 999.78 |
| skew_full_tagged | **fail**, 45 of 5,697 checks | at least 999.800 from 144 to 4,500 us | 911, 915, 894 | 920.77, 921.27, **900.35** (shares 904.99, 904.99, 909.94) |
| skew_small_tagged | pass, 17,338 checks | 1,000.000 on all four | 4,050 on tools 0 to 2 | 995.00 to 997.08 |
| skew_min_tagged | pass, 14,767 checks | 1,000.000 on all four | 4,114, 4,092, 4,073 | 851.17 to 858.59 |
| drain_full_tagged | pass, 1,835 checks | 810.9 | 200, 534 bytes each | 994.51 to 1,000.00 |
| tap_loss_rate_tagged | pass, 27,738 checks | 1,000.001, 999.900, 968.534, 999.940 | 4,600, 4,582, 4,582 | 945.50 to 949.97 |

Tool rates count every byte on the wire with the preamble, SFD and gap, the outer tag
included on a tagged tool, so a tagged tool at 999.7 Mb/s in 64-byte frames sends 1.420
Mframes/s. In `tap_loss_rate` tap 2's clock returned at 1,247.6 us and its first frame left a
tool 102.0 us later, 102.6 us in `tap_loss_rate_tagged` (limit 1 ms). The counters that are
not zero, besides the frame, byte, group and hit counts:

| Run | Counters not zero |
|---|---|
| line_rate_min, skew_full, skew_small | none |
| skew_min | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 803, 13, 776, 803 (parsers 0 to 3), `RESERVE_GRANTS` 17, 5, 23, 30, `RESERVE_USES` 75, `HOLD_EXPIRIES` 37 and `HOLD_EXPIRED_FRAGMENTS` 86 (owner 0) |
| drain | `ADMISSION_DROPS_OWNER0` 18, 10, 14, 17, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 41 (owner 0) |
| drain_full, drain_full_tagged | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 3 per parser, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 60 (owner 0) |
| tap_loss_rate | `RX_CLOCK_LOSSES` 1 and `RX_CUT_FRAMES` 1 (tap 2), `HOLD_EXPIRIES` 1, 2, 1, 1 and `HOLD_EXPIRED_FRAGMENTS` 1, 3, 1, 1 (owners 0 to 3) |
| line_rate_min_tagged | `TX_DISABLED_DISCARDS` 9,200 (tool 3) |
| skew_full_tagged | `ADMISSION_DROPS_OWNER0` 0, 4, 0, 26 (parsers 0 to 3), `TX_DISABLED_DISCARDS` 1,250 (tool 3) |
| skew_small_tagged | `TX_DISABLED_DISCARDS` 4,650 (tool 3) |
| skew_min_tagged | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 817, 11, 808, 818, `RESERVE_GRANTS` 21, 1, 33, 28, `RESERVE_USES` 83, `HOLD_EXPIRIES` 73 and `HOLD_EXPIRED_FRAGMENTS` 173 (owner 0), `TX_DISABLED_DISCARDS` 5,094 (tool 3) |
| tap_loss_rate_tagged | `RX_CLOCK_LOSSES` 1 and `RX_CUT_FRAMES` 1 (tap 2), `HOLD_EXPIRIES` 1, 1 and `HOLD_EXPIRED_FRAGMENTS` 1, 2 (owners 0 and 1), `TX_DISABLED_DISCARDS` 5,456 (tool 3) |

Every counter of every passing run equals the model's figure or lies in its bounds. The
figures of `skew_min` moved against 87cc67f (871 to 876 Mb/s at the tools against 868 to
872) with the crossbar's hold on a tool after an owner grant, within the model's bounds. The
long variants of the other scenarios pass, `review_inorder_full` (review row C1: 500
in-order two-fragment datagrams per tap at full skew, tagged tools at 995.5 to 996.3 Mb/s)
among them. Not run on 393adaa: testbench seeds other than 7.

## Release 2.2: a disabled tool's fragments freed at the owner

Release 2.2 frees a disabled tool's fragments at the owner's list decision instead of
streaming them to a discard grant (specification, Owner engine, Discard at the list
decision). The six full-skew runs were run with the pool probe before the change and after
each step:

    TOP_PLUSARGS=+pool_probe TOP_JOBS=6 bash tests/top/run.sh long skew_full_tagged skew_full \
      skew_full_disabled0 skew_full_disabled1 skew_full_disabled2 skew_full_disabled3

The probe now also prints the lowest pool of every source at every owner over the run
(`probe lowest pools of parser k at owners 0 to 3`). "Before" is the RTL of 271199a with the
testbench of 0b3b3bb, in a clean clone. Admission drops and owner 0's busy share of core
cycles:

| Step | RTL | skew_full_tagged | skew_full | disabled0 | disabled1 | disabled2 | disabled3 |
|---|---|---|---|---|---|---|---|
| before | 271199a | 27, 88.75% | 0, 89.29% | 0, 89.29% | 0, 89.29% | 0, 89.29% | 0, 89.29% |
| A: owner discards, walker at four cycles a cell | b9e6c38 | 2, 67.10% | 0, 89.29% | 0, 71.59% | 0, 71.59% | **1**, 71.59% | 0, 71.58% |
| B: walker at three cycles a cell | ec128ea | 0, 67.14% | 0, 89.29% | 0, 71.59% | 0, 71.59% | **1**, 71.59% | 0, 71.58% |
| C: low tools first at the bus arbiter | d9c73f0 | 0, 67.14% | 0, 89.29% | 0, 71.59% | 0, 71.59% | 0, 71.59% | 0, 71.58% |
| D: the same rule at the tool pick (released) | 746597a | 0, 67.14% | 0, 89.29% | 0, 71.59% | 0, 71.59% | 0, 71.59% | 0, 71.58% |

The lowest pool did not move. In every run of every row, every source's pool at owner 0
reached 2 free cells (238 of 240 in use), parsers 0 and 1 at 171.7 us and parsers 2 and 3
at 259.7 us, with 136 to 204 cells held for their first fragments, and the pools at owners
1 to 3 stayed at 240. The change takes the disabled tool's frames off owner 0's read path
and bus (341,000 beats there in `skew_full`, 273,000 with one tool disabled and 256,000 in
`skew_full_tagged`), but the envelope's low point is set by the held fragments, which it
does not touch.

* A. At the two refusals of `skew_full_tagged` parser 3's pool had 2 and 19 cells free with
  51 cells in the walker's FIFO, three 530-byte fragments of a discarded chain that the
  walker had not reached. The walker read a cell's link and pushed the cell before reading
  the next link, four cycles a cell.
* B. The walker pushes a cell from a one-cell buffer while it reads the next link (owner
  note, Walker), three cycles a cell. `skew_full_tagged` is lossless. `skew_full_disabled2`,
  lossless in 2.1, still refused one fragment at parser 3 (792.180 us):

      probe refusal 1 at 792.180 us: parser 3 pool 2 free, handoff 17 cells, contexts 12; to owner 0, arrived 0, held 153, expiring 0, discarding 0, lists tool 0 0 tool 1 17 tool 2 disabled 0 tool 3 68, streaming 0, freed not back 0

  None of the refused source's cells was with the disabled tool. A trace of owner 0's grants
  (`+grant_trace`) beside 2.1's showed that tool 3's group from tap 1 was spliced at
  788.057 us in both, and offered at 788.6 us, but granted at 789.458 us in 2.1 and 792.802
  us here. Without tool 2's streams, tools 0 and 1 ran 3 to 5 us ahead of 2.1 with full
  transmit FIFOs, and bus 0's round robin served the redirect queue, tool 0 and tool 1
  (at 790.335, 790.347 and 791.202 us) before tool 3, whose FIFO was empty, while the
  second slot stayed closed to tools behind tap 0's waiting redirect frames. The four
  frames of source 3 in tool 3's list held 68 cells meanwhile.
* C. A tool with 128 words or fewer in its transmit FIFO and no frame on its way was served
  at the bus arbiter with the redirect queue ahead of the other tools. All six runs are
  lossless, but the arbiter's extra class cost the crossbar 18 to 25 MHz out of context
  (112.42 to 115.04 MHz on seeds 1 to 4, runs/ooc).
* D. The same priority at the tool pick (crossbar note): a tool that is not low does not
  ask for a bus on which an enabled low tool that may ask has a candidate, and the bus
  arbiter is the plain round robin again. All six runs are lossless with every counter
  exact, and the crossbar meets 131.48 to 142.21 MHz out of context.

Owner 0's busy share with one tool disabled falls from 89.29% to 71.59%, and in
`skew_full_tagged` from 88.75% to 67.14%, as the plan estimated (about 67%). The generator's
pool check counts a discarded frame as held until the walker has freed it, four cycles a
cell and four a frame behind every record ahead, and accepts every rate run with the same
238 cells at most.

## Results on the RTL of 2af7de6 (Release 2.2)

2af7de6 is the commit of the release run (runs/pnr, run 32). `TOP_JOBS=4 bash
tests/top/run.sh long` ran all 58 long runs on it in 724 s, and every one passes with every
counter exact or within the model's bounds, `skew_full_tagged` among them.

| Run | Checks | Tools, Mb/s on the wire | Owner 0's bus |
|---|---|---|---|
| line_rate_min | 64,234 | 999.83 to 999.85 | 28.11% |
| skew_full | 8,234 | 998.66 to 999.79 | 89.29% |
| skew_full_disabled0 to 3 | 6,241 each | the three enabled tools 998.65 to 1,000.00, 1,000 frames freed at owner 0 | 71.58 to 71.59% |
| skew_small | 24,249 | 996.54 to 998.66 | 72.04% |
| skew_min | 21,660 | 865.93 to 870.40 (drops at admission only) | 72.29% |
| drain_full | 1,845 | 993.65 to 998.93 | 67.74% |
| tap_loss_rate | 38,646 | 945.83 to 949.36 | 26.66% |
| line_rate_min_tagged | 46,609 | 999.75 to 999.78 on tools 0 to 2 | 23.65% |
| skew_full_tagged | 5,741 | 921.12 to 925.50 (shares 904.99 to 909.94) | 67.14% |
| skew_small_tagged | 17,348 | 995.18 to 997.26 | 57.70% |
| skew_min_tagged | 14,987 | 862.70 to 882.41 | 59.43% |
| drain_full_tagged | 1,845 | 994.51 to 1,000.00 | 67.74% |
| tap_loss_rate_tagged | 27,752 | 945.50 to 949.97 | 22.44% |

The long variants of the other scenarios pass, `tool_disable_held` (1,064 checks: a tool
disabled with groups held, listed and streaming at an owner, enabled again with datagrams
open), `tool_switch_traffic` and `tool_switch_stalled` among them. Not run on 2af7de6:
testbench seeds other than 7, and the pool probe (its figures above are from 746597a,
whose RTL differs in the microsecond strobe's registers and the reclaim notice's cycle).

## Results on the RTL of 271199a (Release 2.1)

271199a is the commit of the release run of 2.1 (runs/pnr, run 27). Against 393adaa it has
the host-set fragment key, the crossbar's discard grants and the timing changes of runs 25
to 27. `TOP_JOBS=3 bash tests/top/run.sh long` ran all 57 long runs from a clean clone of
271199a in 1,155 s. 56 pass and `skew_full_tagged` fails.

| Run | Verdict | Taps, Mb/s | Tools, Mb/s on the wire | Owner 0's bus |
|---|---|---|---|---|
| line_rate_min | pass, 64,230 checks | 999.900 to 1,000.000 | 999.83 to 999.85 | 28.11% |
| skew_full | pass, 8,230 checks | 990.10 over the run, at least 999.800 from 144 to 4,500 us | 998.66 to 999.79 | 89.29% |
| skew_full_disabled0 to 3 | pass, 6,233 checks each | as `skew_full` | the three enabled tools as in `skew_full`, 1,000 frames discarded at the disabled one | 89.29% |
| skew_small | pass, 24,245 checks | 1,000.000 | 996.54 to 998.66 | |
| skew_min | pass, 21,690 checks | 1,000.000 | 867.04 to 873.83 | |
| drain_full | pass, 1,841 checks | 810.9 | 993.83 to 999.69 | |
| tap_loss_rate | pass, 38,642 checks | 968.527 on tap 2, 999.900 to 1,000.001 on the others | 945.83 to 949.36 | |
| line_rate_min_tagged | pass, 46,601 checks | 999.900 to 1,000.000 | 999.72 to 999.77 on tools 0 to 2 | 25.76% |
| skew_full_tagged | **fail**, 44 of 5,709 checks | as `skew_full` | 924.01, 921.61, **902.49** (shares 904.99, 904.99, 909.94) | 88.75% |
| skew_small_tagged | pass, 17,344 checks | 1,000.000 | 995.12 to 997.17 | |
| skew_min_tagged | pass, 14,839 checks | 1,000.000 | 859.21 to 859.77 | |
| drain_full_tagged | pass, 1,841 checks | 810.9 | 994.51 to 1,000.00 | |
| tap_loss_rate_tagged | pass, 27,744 checks | 968.534 on tap 2 | 945.50 to 949.97 | |

`skew_full_tagged` refused 3, 1, 0 and 23 later fragments at owner 0 (parsers 0 to 3),
against 0, 4, 0 and 26 on 393adaa, and tool 3 discarded 1,247 frames. In `tap_loss_rate`
tap 2's clock returned at 1,247.6 us and its first frame left a tool 102.0 us later (limit
1 ms). `skew_min` refused 821, 3, 784 and 822 fragments at admission (drops at admission
only, as its envelope allows), and `skew_min_tagged` 787, 45, 784 and 787. Every counter of
every passing run equals the model's figure or lies in its bounds. The long variants of the
fragment key scenarios (`key_commit`, `key_procedure`, `key_reset`), of `tool_switch_traffic`
and `tool_switch_stalled`, and `review_inorder_full` (8,220 checks) pass. The same 57 runs
on e0e90f7, whose two RTL changes were reverted after run 28, gave the same verdicts. Not
run on 271199a: testbench seeds other than 7.

## Discard grants at full skew (release 2.1)

The probe below found the refused source's cells waiting in the disabled tool's lists for
turns on owner 0's bus. Three fixes were built and run, each on the six runs
`skew_full_tagged`, `skew_full` and `skew_full_disabled0` to `3`
(`TOP_JOBS=4 bash tests/top/run.sh long ...`). Admission drops and owner 0's busy share of
core cycles:

| Attempt | Commit | skew_full_tagged | skew_full | disabled0 | disabled1 | disabled2 | disabled3 |
|---|---|---|---|---|---|---|---|
| none (release 2.0) | 393adaa | 30, 88.75% | 0, 89.29% | 0, 89.29% | 0, 89.29% | 0, 89.29% | 0, 89.29% |
| 1: discard grants in the crossbar | d213e9e | 30, 88.75% | 0, 89.29% | 0, 89.29% | 0, 89.29% | 0, 89.29% | 0, 89.29% |
| 2: owner hands a discard to its walker | 41fd348 | 8, 71.24% | 0, 89.29% | **2**, 73.61% | 0, 73.48% | 0, 73.33% | 0, 73.50% |
| 3: best of six changes on 0883759 (E) | not kept | 14 | not run | 9 | 8 | not run | 7 |

1. Discard grants (2bcb3a6 to 0d60b25, in the release, run on the merge d213e9e). A
   disabled tool's grant reserves no credit, a queue frame is dropped in one cycle, and an
   owner frame is granted as usual while the source keeps its beats off the bus (273,000
   beats on owner 0's bus instead of 341,000 with tool 3 disabled). The owner still reads a
   discarded frame at one word a cycle, so owner 0 is as busy as before and nothing changes
   at full skew. The
   untagged runs with one tool disabled pass, every counter exact.
2. Walker handover (1dc2f69 to 41fd348, not taken). The owner hands a discarded frame to
   its walker and puts only the descriptor on the bus. Owner 0's bus falls to 71 to 74%
   busy and `skew_full_tagged` refuses 8 fragments, but `skew_full_disabled0` refuses 2 at
   parser 3 with the pool at 238 of 240 cells, the envelope's lowest, and at the eight
   tagged refusals five frames (85 cells) still wait in tool 3's list. The change moves the
   release order at the edge of the envelope, and a run that passed with attempt 1 fails,
   so it is not in the release.
3. Where the discarded frames wait (4b0b707, d400daf, not taken). A cycle count on 0883759
   (attempt 2 with main merged) put the waits of tool 3's frames at owner 0 at 34.0% head
   prefetch, 33.7% both bus slots taken, 22.7% grant queued at the source behind a
   transfer and 5.4% report latency. Six changes were run: prefetch first for a disabled
   tool's lists (A), a 16-entry discard queue before the walker with discards needing only a
   loaded head (B), a discard slot per bus taken first (C), taken only with no grant waiting
   (D), ahead of queue frames but behind owner grants (E), and in grant order (F). B cut the
   prefetch wait from 72,427 to 3,057 cycles, but the drops moved to the enabled tools,
   which run at 92 to 97% of their line rate and never make up a late start. None is
   lossless on any run it was tried on; E was the best.

The release keeps attempt 1, with which every run but `skew_full_tagged` passes. The
lowest figure reached is 8 refused fragments (attempt 2). What limits it is that a
discarded frame still needs owner 0's release output and a bus slot, and the untagged
envelope already leaves the pool at 238 of 240 cells, so a fix must also keep the release
order of the enabled tools. A discard that uses neither the bus nor the owner's release
output was not built.

## Owner 0's pool at full skew with a disabled tool (probe, RTL of 393adaa)

We probed where a source's 240 cells at owner 0 are at the moment of each refusal. The
probe sits in the testbench (tests/top/tb_owner_probe.sv), reads the RTL through
hierarchical references and is switched on by a plusarg:

    TOP_PLUSARGS=+pool_probe TOP_JOBS=3 bash tests/top/run.sh long skew_full_disabled0 \
      skew_full_disabled1 skew_full_disabled2 skew_full_disabled3 skew_full_tagged skew_full

It follows every frame at owner 0 by its head cell, from the owner input through the
holding context or a tool's list and the release stream to its credit return, and at each
refusal prints the refused source's cells by place. The parser's pool must equal the sum,
and after the drain every cell must be back. The RTL was that of 393adaa, the testbench
and generator those of d5ca567. Each run took 73 to 81 s, three at a time.

`skew_full_tagged` refused 30 later fragments (parser 1: 4, parser 3: 26), each a
530-byte fragment of 17 cells, as in the release run. At 29 of them the pool had 2 cells
free (19 at the first, where a credit arrived between the admission's decision and its
count). Nothing was on its way to the owner or freed and not yet counted back:

| Where the refused source's cells were | Cells at the 30 refusals | Most often |
|---|---|---|
| held in holding contexts, waiting for their first fragments | 170 to 187 | 170 (22 times) |
| waiting in disabled tool 3's lists | 34 to 68 | 51 (21 times) |
| waiting in an enabled tool's list | 0 to 17 | 0 and 17 (15 times each) |
| streaming on owner 0's bus | 0 to 17 | 0 (21 times) |
| admitted, on the way to owner 0 | 0 | |
| freed, not yet back at the parser | 0 | |

```
probe refusal 2 at 444.541 us: parser 3 pool 2 free, handoff 17 cells, contexts 12; to owner 0, arrived 0, held 170, expiring 0, lists tool 0 0 tool 1 17 tool 2 0 tool 3 disabled 51, streaming 0, freed not back 0
probe refusal 10 at 1329.023 us: parser 3 pool 2 free, handoff 17 cells, contexts 12; to owner 0, arrived 0, held 187, expiring 0, lists tool 0 0 tool 1 0 tool 2 0 tool 3 disabled 34, streaming 17, freed not back 0
```

The held cells are the envelope itself: ten or eleven later fragments wait two datagrams
for their first fragments, as in `skew_full`, whose lowest pool is also 2 cells (238 of
240, at 171.7 to 272.9 us). What differs is that two to four released fragments of the
refused source, typically three, sit in the disabled tool's lists when the next later
fragment arrives. The disabled port would take them at bus rate, but they reach it only
through owner 0's bus, which serves the releases of all four tools and tap 0's frames and
is busy in 89% of its cycles. Tool 3 takes 1,250 of the 4,000 datagrams in
`skew_full_tagged` against 1,000 in `skew_full`, and its list gets a bus turn like any
other tool's, so its frames wait there for turns. A discard grant frees those 34 to 68
cells where they wait, without a bus turn, and every refused fragment needed 15 more
cells. With tool 3 disabled but taking only its own quarter (`skew_full_disabled3`) the
lowest pools are the same 2 cells as in `skew_full`, and nothing is refused.

Owner 0's bus, counted from the take of a grant to the last beat of its transfer (so the
owner's turnaround is in the figure), over the span from its first to its last transfer:

| Run | Busy cycles | Of core cycles | Releases | Tap 0 frames | Busy cycles per us, mean and peak |
|---|---|---|---|---|---|
| skew_full | 358,000 | 89.29% | 71.83% | 17.46% | 80.4 and 89 |
| skew_full_disabled0 to 3 | 358,000 | 89.29% | 71.83% | 17.46% | 80.4 and 89 |
| skew_full_tagged | 355,840 | 88.75% | 71.29% | 17.46% | 79.9 and 89 |

That is 70 cycles for each of tap 0's 1,000 redirect frames and 72 for each of the 4,000
releases (3,970 in `skew_full_tagged`), close to the 70 and 73 of the Release 2.1 plan.
A disabled port takes its frames at bus rate, so disabling a tool changes nothing on the
bus. Every rate run now prints this line, and `tests/top/run.sh` fails a rate run whose
log lacks it:

    owner 0 bus: busy 355840 of 400954 core cycles, 88.75% (releases 71.29%, tap 0 frames 17.46%) from 109.3 to 4564.3 us, 79.9 busy cycles per us mean, 89 peak at 171 us, 338960 beats

`TOP_JOBS=3 bash tests/top/run.sh long` on 77c61ab (RTL of 393adaa) ran all 52 long runs
in 764 s. 51 pass and `skew_full_tagged` fails as in the release run, and every run
passes the idle transmit credit check. Owner 0's bus in the other rate runs:

| Run | Busy, of core cycles | Releases | Tap 0 frames |
|---|---|---|---|
| line_rate_min, line_rate_min_tagged | 28.11% | 10.75% | 17.36% |
| skew_small, skew_small_tagged | 72.04% | 54.54% | 17.50% |
| skew_min | 72.78% | 57.90% | 14.88% |
| skew_min_tagged | 72.10% | 57.28% | 14.83% |
| drain_full, drain_full_tagged | 67.74% | 53.74% | 14.00% |
| drain | 33.96% | 26.12% | 7.84% |
| tap_loss_rate, tap_loss_rate_tagged | 26.66% | 10.17% | 16.49 and 16.50% |

### One tool disabled at full skew, before the discard grant

`skew_full_disabled0` to `3` (generator of 279b0fe, RTL of 393adaa) are the "before"
figures for the discard grant. The generator refuses such a run when an enabled tool's
backlog leaves the burst tolerance, or when a fragment would not fit its pool with the
cells of the disabled tool's frames counted from their end on the tap to their release
and the release latency, which the reference model leaves out. All four reach 238 cells
by that count, as `skew_full`.

| Run | Verdict | Admission drops | Tools enabled, Mb/s | TX_DISABLED_DISCARDS |
|---|---|---|---|---|
| skew_full_disabled0 | pass, 6,234 checks | 0 | 998.67 to 999.81, each as in `skew_full` | 1,000 (tool 0) |
| skew_full_disabled1 | pass, 6,234 checks | 0 | 998.67 to 999.81, each as in `skew_full` | 1,000 (tool 1) |
| skew_full_disabled2 | pass, 6,234 checks | 0 | 998.67 to 999.81, each as in `skew_full` | 1,000 (tool 2) |
| skew_full_disabled3 | pass, 6,234 checks | 0 | 998.67 to 999.81, each as in `skew_full` | 1,000 (tool 3) |
| skew_full_tagged | **fail**, 45 of 5,704 checks | 0, 4, 0, 26 | 920.77, 921.27, **900.35** | 1,250 (tool 3) |
| skew_full | pass, 8,231 checks | 0 | 998.67 to 999.81 | none |

The probe of the runs above saw no probe error, and every cell was back after the drain.

The new checks were each seen to fail once. Three faults were put together into a copy of
the RTL of 393adaa (never committed), and the copy's testbench had owner 0's bus signal
tied to idle. `TOP_PLUSARGS=+pool_probe bash tests/top/run.sh skew_530 tool_switch_stalled
checker_selftest_rate` then reported each of them:

| Fault planted | Report |
|---|---|
| the scheduler's reservation count starts 4 words high | `tool 0 at idle: 254 words reserved, tx_free 503, expected 250 and 504` (every tool, every run) |
| the tool keeps 9 words of margin out of tx_free instead of 8 | the same line, `tx_free 503` |
| owner credit returns one cell short for source 3 | `frame at cell 86 of source 3 has 17 cells, 16 returned` and `pool probe: 24 errors, parser 3 pool 220, arrived 340, returned 320, credited 320` |
| the tool's disabled-discard strobe tied low (a second copy, run on `tool_switch_traffic` and `tool_switch_stalled`) | `counter 02b2 (tool 1 TX_DISABLED_DISCARDS) reads 0, expected 16 to 56`, `sum is 56, expected 92: +02a0=56 +02b2=0` and `counter 02d2 (tool 2 TX_DISABLED_DISCARDS) reads 0, expected 224` |
| the bus probe's signal tied to idle | `owner 0 bus probe: 0 busy cycles, 260 beats, 0 unknown samples` in the testbench and `FAIL checker_selftest_rate: no owner 0 bus figure in its log` in the summary |

Not probed: other testbench seeds than 7, and the tagged runs other than
`skew_full_tagged`.

## A disabled tool at full skew (fa67276)

fa67276 holds a tool from an owner grant until the source reports the grant's D0 or its
cancel (crossbar note, Arbitration). `TOP_JOBS=4 bash tests/top/run.sh long
skew_full_tagged line_rate_min_tagged skew_full skew_min` ran the four runs in 143 s, and
the untagged variants below were built into a scratch copy of the scenario generator (never
committed) and run on the same RTL with probes added.

| Run | Before (87cc67f) | With the hold |
|---|---|---|
| `skew_full` | pass, 8,224 checks | pass, 8,224 checks, tools at 998.67 to 999.81 Mb/s |
| `skew_full`, tool 3 disabled | drops 2, 0, 0, 44 | pass, 6,227 checks |
| `skew_full`, tool 0 disabled | drops 3, 0, 0, 43 | pass, 6,227 checks |
| `skew_full_tagged` traffic, tags off, tool 3 disabled | drops 4, 8, 0, 41 | drops 0, 4, 0, 26 |
| `skew_full_tagged` | **fail**, drops 4, 8, 0, 41, tool 1 at 877.98 Mb/s | **fail**, 45 mismatches of 5,697, drops 0, 4, 0, 26, tool 2 at 900.35 Mb/s (909.94 required) |
| `line_rate_min_tagged` | pass, 46,595 checks | pass, 46,595 checks, tools at 999.715 to 999.765 Mb/s |
| `skew_min` | pass, 21,700 checks | pass, 21,654 checks |

The drops are `ADMISSION_DROPS_OWNER0` of parsers 0 to 3. In `skew_min` the overload drops
are 807, 14, 788, 806 (808, 21, 785, 808 before), `HOLD_EXPIRIES` 71 (49),
`HOLD_EXPIRED_FRAGMENTS` 170 (117), `RESERVE_GRANTS` 22, 0, 39, 24 and `RESERVE_USES` 85,
and the tools send 866.42 to 871.86 Mb/s (867.74 to 872.18) against 155.43 required.
`skew_small`, `skew_small_tagged`, `skew_min_tagged`, `drain`, `drain_full`,
`drain_full_tagged`, `tap_loss_rate` and `tap_loss_rate_tagged` pass with the check counts of
87cc67f (144 s, four at a time), except `skew_min_tagged` with 14,797 (14,748), drops 808, 19,
793, 807 and tagged tools at 854.92 to 858.39 Mb/s. The short scenarios pass (40 and the
model check, 260 s), as do the crossbar unit tests and the lint.

### What the disabled tool did

Every later fragment of `skew_full` waits at owner 0 for two periods, and a parser's pool
there is down to 2 cells before the third later fragment of each period. With every tool
enabled, the cells of the released group that parser 3 needs come back 0.95 us before that
admission. With tool 3 disabled the same admission finds them still in the list,
44 times in 200 periods, each in a period whose tap 3 datagram goes to tool 1. A probe of the
allocator and the parser pools showed three effects, all from a tool whose credit never runs
out:

* After each grant it asked for its list again within five cycles, before the owner's head
  flag and the source's D0 report had caught up. Behind a group's last frame that grant was
  void. It held the second slot of owner 0's bus for a whole transfer and was cancelled
  only then, 148 times in 1,148 grants, where the enabled tools had none.
* It took its turn in every round of the bus arbiter. In period 10 the group for tool 2
  that carries parser 3's cells then waited three transfers for its grant, where it had
  waited none.
* Its list needed a new head after every grant, and the owner fetches heads only between
  two streamed frames, round robin. The head of that group appeared at 0.386 or 0.387 of
  the period instead of 0.337 to 0.349, in each of the four periods we compared.

The hold removes the void grants, and with them the losses of the untagged runs. Tool 3's
grants still take their turns in the bus round robin and the head fetch, as an enabled tool
with an empty FIFO would.

### What still fails

`skew_full_tagged` sends tool 3 1,250 of owner 0's 4,000 releases, 31%, against 915 to 920
for each tagged tool, more than the quarter that the bus round robin gives it while all four
tools ask, and after each skip two of its groups are open at once.
At a remaining drop (parser 3, period 15) the cells it needs are in tool 3's list. Tool 3 is
held off the bus for 70 cycles because the bus has one transfer running and shows a redirect
frame that owner input 0 has not yet taken, so the second slot is kept for it, and when the
bus comes free tools 1 and 2 win the round robin. We found no arbitration that keeps both
kinds of cells moving:

| Variant, scratch copy only | `skew_full`, tool 3 disabled | `skew_full_tagged` |
|---|---|---|
| the hold (fa67276) | pass | drops 0, 4, 0, 26 |
| without the hold, disabled tool last at every bus and only onto an idle bus | drops 310 in all | drops 289 in all |
| without the hold, disabled tool only onto an idle bus | drops 12, 10, 4, 46 | drops 19, 25, 10, 43 |
| without the hold, disabled port paced as a FIFO drained at 1.44 times line rate | drops 6, 0, 0, 0 | drops 3, 3, 0, 24 |
| the hold, and the disabled tool first at every bus | drops 32, 40, 76, 43 | drops 28, 32, 31, 46 |

Slowing the disabled tool leaves its own sources' cells in the lists, and favouring it delays
the tagged tools' groups. The pool runs at its envelope in all these runs, so any reordering
of owner 0's releases moves the losses rather than removing them. Not run: other seeds, the
other long scenarios and rate runs on fa67276, and a pool estimate in the model that counts
the bus time of a disabled tool's releases.

## Results on the RTL of 87cc67f (outer tag)

87cc67f is the RTL with the outer tag (tool port, tag registers, settings crossing), run
from the merge 953f5a5 with the model and testbench that support the tag. Its successor
73e9853 changes two comments only. `TOP_JOBS=4 bash tests/top/run.sh long` ran the 13 rate
runs and the long variants of 30 other scenarios four at a time in 559 s (99 s of it the
Verilator build). The model check `tb_loop` passed 122 checks. 42 runs pass and
`skew_full_tagged` fails.

The untagged runs keep every figure of the runs on 453c17e and 80fd259 below: the same
verdicts, check counts, frames, bytes, rates, counters and resume time, and every tool
frame without a tag.

| Run | Verdict | Taps: frames, bytes each | Tap rate, Mb/s | Tools 0 to 2: frames, bytes each | Tool rate, Mb/s (required) |
|---|---|---|---|---|---|
| line_rate_min | pass, 64,224 checks | 8,000, 512,000 | 1,000.000, 999.900, 1,000.000, 999.940 | 8,000, 512,000 (tool 3 too) | 999.83 to 999.85 (993.07) |
| skew_full | pass, 8,224 checks | 1,000, 530,000 | 1,000.000, 999.950, 999.999, 999.900 from 144 to 4,500 us | 1,000, 530,000 (tool 3 too) | 998.67 to 999.81 (981.92) |
| line_rate_min_tagged | pass, 46,595 checks | 8,096, 518,144 | 1,000.000, 999.900, 1,000.000, 999.940 | 7,728, 525,504 (68-byte frames) | 999.72 to 999.77 (993.15) |
| skew_full_tagged | **fail**, 73 mismatches of 5,678 | 1,000, 530,000 | 1,000.000, 999.950, 999.999, 999.900 from 144 to 4,500 us | 911, 871, 919 (486,474, 465,114, 490,746) of 915, 915, 920 | 920.95, **877.98**, 924.54 (904.99, 904.99, 909.94) |
| skew_small_tagged | pass, 17,338 checks | 4,200, 648,000 | 1,000.000 on all four | 4,050, 649,800 | 995.12 to 997.10 (268.79) |
| skew_min_tagged | pass, 14,748 checks | 5,000, 320,000 | 1,000.000 on all four | 4,065, 4,105, 4,090 (276,420, 279,140, 278,120) | 848.44 to 857.15 (155.43) |
| drain_full_tagged | pass, 1,835 checks | 218, 115,180 | 810.9 | 200, 106,800 (tool 3 too) | 994.51 to 1,000.00 (728.76) |
| tap_loss_rate_tagged | pass, 27,738 checks | 4,802, 4,801, 4,917 sent, 4,801 (308,782, 307,264, 314,688, 308,718) | 1,000.001, 999.900, 968.534, 999.940 | 4,600, 4,582, 4,582 (312,800, 311,576, 311,576) | 945.48 to 949.97 (935.38) |

The tool figures count the frames as sent, so a tagged minimum frame is 68 bytes and 88
byte times, and the tool rate is wire bytes, tag included, over the tool's own window. The
tagged tools of `line_rate_min_tagged` carry 1.4201 Mframes/s each (7,728 frames of 88 byte
times in 5,441.8 to 5,442.0 us), 99.97% of their line rate. Tool 3 sent no frame in any
tagged run but `drain_full_tagged`, where it is enabled and tagged. The other rate runs
(`skew_small`, `skew_min`, `drain`, `drain_full`, `tap_loss_rate`) give the figures of the
table of 453c17e below. In `tap_loss_rate_tagged` tap 2's clock returned at 1,247.6 us and
its first frame left a tool 102.3 us later (limit 1 ms). 18 of the 116 probes were forwarded
to tool 0, which sent 4,600 frames against the 4,582 of tools 1 and 2.

The drop counters that are not zero in the tagged runs, with the unit in parentheses
(`TX_DISABLED_DISCARDS` is the surplus, exact in every expected file):

| Run | Counters not zero |
|---|---|
| line_rate_min_tagged | `TX_DISABLED_DISCARDS` 9,200 (tool 3) |
| skew_full_tagged | `ADMISSION_DROPS_OWNER0` 4, 8, 0, 41 (parsers 0 to 3), `TX_DISABLED_DISCARDS` 1,246 of 1,250 (tool 3) |
| skew_small_tagged | `TX_DISABLED_DISCARDS` 4,650 (tool 3) |
| skew_min_tagged | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 809, 12, 796, 810 (parsers 0 to 3), `RESERVE_GRANTS` 16, 1, 46, 32, `RESERVE_USES` 95, `HOLD_EXPIRIES` 88 and `HOLD_EXPIRED_FRAGMENTS` 217 (owner 0), `TX_DISABLED_DISCARDS` 5,096 (tool 3) |
| drain_full_tagged | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 3 per parser, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 60 (owner 0) |
| tap_loss_rate_tagged | `RX_CLOCK_LOSSES` 1 and `RX_CUT_FRAMES` 1 (tap 2), `HOLD_EXPIRIES` 1, 1 and `HOLD_EXPIRED_FRAGMENTS` 1, 2 (owners 0 and 1), `TX_DISABLED_DISCARDS` 5,456 (tool 3) |

The long variants of the other scenarios pass with the check counts of the table of
5e82239 below, except `reset_core` with 932 (the model now reads `TAG_TPID` back after the
reset), and `tool_overload` (850), `tag_frames` (341) and `tag_commit` (658), which that
table does not have.

### skew_full_tagged

The run loses 53 fragments at admission to owner 0, 41 of them from parser 3, so tools 0 to
2 miss 4, 44 and 1 frames and disabled tool 3 discards 4 fewer. Tool 1 then falls short of
its required rate:

    MISMATCH skew_full_tagged: expected line 2843: counter 01ea (parser 3 ADMISSION_DROPS_OWNER0) reads 41, expected 0
    MISMATCH skew_full_tagged: expected line 2958: tool 1 at 877975 kb/s, at least 904994 kb/s required

The model finds 238 of 240 cells in use at the worst admission, as in `skew_full`, and no
tool backlog above 3,022 bytes. The loss does not come from the tag. The variants below
were built into a scratch copy (never committed), each from the release-length scenarios,
on the same RTL:

| Traffic | Tags | Disabled tool | Admission drops (parsers 0 to 3) |
|---|---|---|---|
| `skew_full` | off | none | 0, pass |
| `skew_full` | off | 3 | 2, 0, 0, 44 |
| `skew_full` | off | 0 | 3, 0, 0, 43 |
| `skew_full`, first fragments one datagram late (model: 170 cells) | off | 3 | 0, pass |
| `skew_full_tagged` | off | 3 | 4, 8, 0, 41 |
| `skew_full_tagged` | on | 3 | 4, 8, 0, 41 (the run above) |
| `skew_full_tagged`, a skip every second period (tagged tools at 84%) | on | 3 | 4, 8, 1, 42 |
| `skew_full_tagged`, a skip every period (tagged tools at 67%) | on | 3 | 12, 10, 49, 26 |
| `skew_full`, a 64-byte unfragmented frame per tap and period to tool 3 (tagged tools at 97.7%) | on | 3 | 2, 16, 1, 32 |
| the same with a 128-byte frame (95.6%) | on | 3 | 0, 13, 1, 0 |

So the untagged `skew_full` traffic already loses fragments on this RTL when any one tool
is disabled, and more traffic to the disabled tool loses more. A disabled port takes its
frames from the crossbar at once, which should leave fewer cells waiting at owner 0, not
more. The full-skew envelope of the specification counts cells held and waiting for their
tool and has no term for a disabled tool, so the RTL falls short of it by less than one
datagram of lag. A probe of owner 0's credit returns in a scratch build (`skew_full` with
and without tool 3 disabled) shows the disabled tool's fragments returned in bursts at
fixed points of each period and the same least free pool, 2 cells, in both runs, but it
did not show where the extra cells are held. The cause inside the owner and crossbar was
not found. Every way we
found to keep four taps of 530-byte fragments at line rate with tagged tools needs a
disabled tool, because tagged tools can take only 3 x 550/554 + 1 = 3.98 taps even with one
of them untagged, so `skew_full_tagged` stays failing until the owner keeps its margin with
a disabled tool.

Not run on this RTL: other testbench seeds than the default (7), the netlist, and run
lengths beyond those stated. The model's pool estimate leaves out the held cells of
fragments that are released to a disabled tool. Counting them in a scratch copy of the
model changed no figure of the tagged runs but `tap_loss_rate_tagged` (50 to 52 cells).

## Results on the RTL of 453c17e

453c17e differs from 9cfbb8f in two places: the crossbar source hands the owner grant to its
wire register in the take cycle instead of registering it first, so back-to-back owner
transfers are a cycle closer (specification, Source bus of the owner's slice), and the owner
input enables its key slots from a flip-flop set a beat ahead, which changes no cycle.
`bash tests/top/run.sh long` ran all 34 long runs three at a time in 550 s, beside a
full-size run on the same machine. All 34 pass, `skew_full` among them. The same command on
80fd259, which registers the owners' ready flags and the parser's notice arrivals apart and
sets VERSION to 1.1, ran in 755 s and gave the same verdicts, check counts, frame counts,
rates and counters, and the same resume time.

| Run | Verdict | Tap rate, Mb/s | Tools: frames each | Tool rate, Mb/s |
|---|---|---|---|---|
| line_rate_min | pass, 64,224 checks | 1,000.000, 999.900, 1,000.000, 999.940 | 8,000 | 999.83 to 999.85 |
| skew_full | pass, 8,224 checks | 1,000.000, 999.950, 999.999, 999.900 from 144 to 4,500 us | 1,000 | 998.67 to 999.81 |
| skew_small | pass, 24,239 checks | 1,000.000 on all four | 4,200 | 996.54 to 998.66 |
| skew_min | pass, 21,700 checks | 1,000.000 on all four | 4,376, 4,353, 4,364, 4,368 | 867.74 to 872.18 |
| drain | pass, 875 checks | 463.3 to 471.6 (not a rate run) | 80 | 458.80 to 473.07 |
| drain_full | pass, 1,835 checks | 810.9 | 200 | 993.83 to 999.69 |
| tap_loss_rate | pass, 38,636 checks | 1,000.001, 999.900, 968.527, 999.940 | 4,799, 4,799, 4,799, 4,817 | 945.83 to 949.34 |

In `tap_loss_rate` tap 2's clock returned at 1,247.6 us and its first frame left a tool
102.0 us later (limit 1 ms). The drop counters that are not zero:

| Run | Counters not zero |
|---|---|
| line_rate_min, skew_full, skew_small | none |
| skew_min | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 808, 21, 785, 808 (parsers 0 to 3), `RESERVE_GRANTS` 21, 0, 30, 37, `RESERVE_USES` 88, `HOLD_EXPIRIES` 49 and `HOLD_EXPIRED_FRAGMENTS` 117 (owner 0) |
| drain | `ADMISSION_DROPS_OWNER0` 18, 10, 14, 17, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 41 (owner 0) |
| drain_full | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 3 per parser, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 60 (owner 0) |
| tap_loss_rate | `RX_CLOCK_LOSSES` 1 and `RX_CUT_FRAMES` 1 (tap 2), `HOLD_EXPIRIES` 1, 2, 1, 1 and `HOLD_EXPIRED_FRAGMENTS` 1, 3, 1, 1 (owners 0 to 3) |

The long variants of the other 27 scenarios pass with the same check counts as in the table
of Results on the RTL of 5e82239 below. The model's figure for `skew_full` is a largest
pool use of 238 of owner 0's 240 cells, so the run passes with under one fragment of cells
to spare.

## Results on the RTL of 9cfbb8f (Release 1.0)

9cfbb8f is the commit of the release run (runs/pnr, run 16). Against d983b4f it carries
main's timing changes (owner, crossbar, parser, event crossing) and the power-up value of the
transmit enables. `bash tests/top/run.sh long` ran the seven rate runs and the long variants
of the 27 other scenarios three at a time in 720 s, and gave the figures below. The same
command on fec7beb, which differs only by the reset synchronizers' power-up value, gave the
same verdicts, frame counts, rates and counters (four at a time, 522 s). 33 runs pass and
`skew_full` loses one fragment, as on the merged RTL of f5efbd7 below.

| Run | Verdict | Tap rate, Mb/s | Tools: frames each | Tool rate, Mb/s |
|---|---|---|---|---|
| line_rate_min | pass, 64,224 checks | 1,000.000, 999.900, 1,000.000, 999.940 | 8,000 | 999.81 to 999.85 |
| skew_full | **fail**, 8 mismatches of 8,223 | 1,000.000, 999.950, 999.999, 999.900 from 144 to 4,500 us | 1,000, 1,000, 999, 1,000 | 998.31 to 999.65 |
| skew_small | pass, 24,239 checks | 1,000.000 on all four | 4,200 | 996.52 to 998.65 |
| skew_min | pass, 21,292 checks | 1,000.000 on all four | 4,279, 4,250, 4,263, 4,261 | 847.44 to 852.61 |
| drain | pass, 875 checks | 463.3 to 471.6 (not a rate run) | 80 | 458.80 to 473.07 |
| drain_full | pass, 1,835 checks | 810.9 | 200 | 993.40 to 999.57 |
| tap_loss_rate | pass, 38,636 checks | 1,000.001, 999.900, 968.527, 999.940 | 4,799, 4,799, 4,799, 4,817 | 945.82 to 949.33 |

In `tap_loss_rate` tap 2's clock returned at 1,247.6 us and its first frame left a tool
102.1 us later (limit 1 ms). The drop counters that are not zero:

| Run | Counters not zero |
|---|---|
| line_rate_min, skew_small | none |
| skew_full | `ADMISSION_DROPS_OWNER0` 1 (parser 1) |
| skew_min | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 899, 29, 884, 900 (parsers 0 to 3), `RESERVE_GRANTS` 39, 2, 29, 32, `RESERVE_USES`, `HOLD_EXPIRIES` 102 and `HOLD_EXPIRED_FRAGMENTS` 235 (owner 0) |
| drain | `ADMISSION_DROPS_OWNER0` 18, 10, 14, 17, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 41 (owner 0) |
| drain_full | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 3 per parser, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 60 (owner 0) |
| tap_loss_rate | `RX_CLOCK_LOSSES` 1 and `RX_CUT_FRAMES` 1 (tap 2), `HOLD_EXPIRIES` 1, 2, 1, 1 and `HOLD_EXPIRED_FRAGMENTS` 1, 3, 1, 1 (owners 0 to 3) |

The `skew_full` mismatches are the one refused fragment and the counts that follow it:

    MISMATCH skew_full: tool 2: expected line 200 (530 bytes, chains 95,96) never received
    MISMATCH skew_full: expected line 4063: counter 01aa (parser 1 ADMISSION_DROPS_OWNER0) reads 1, expected 0

The extra start lag of the merged RTL comes from the owner grant's wire register (2215edb),
which puts one more cycle between back-to-back owner transfers on the owner's bus. With that
register taken out of a copy of fec7beb (never committed), `skew_full` passes with all 8,224
checks. The register stays, because on run 14 the owner list engine's paths from it have
only 1.4 to 3.0 ns of slack at 90 MHz, and the route it replaces is about 3.3 ns. A second
attempt to win the cycle back, taking the next owner grant in the cycle of the previous
frame's `eop` instead of a cycle later, failed the crossbar unit testbench's full-skew cases
(owner release lists grew to 7 and 90 entries) and was dropped. `bash tests/top/run.sh short`
passes on 9cfbb8f with the default seed (33 scenarios and the model check).

## Rate runs on the RTL of d983b4f

d983b4f changes the owner's head prefetch and the crossbar's allocator (see Full skew at the
envelope below). `bash tests/top/run.sh long skew_full line_rate_min skew_small skew_min
drain_full drain tap_loss_rate` ran the seven rate runs three at a time in 253 s (48 s of it
the scenario generation), with the scenarios of the model of f6fad7c. The long variants of
the 27 other scenarios, run the same way by name, pass in 386 s with the same check counts
as on 5e82239, and `bash tests/top/run.sh short` passes 33 scenarios and the model check.
All seven rate runs pass:

| Run | Verdict | Tap rate, Mb/s | Tools: frames each | Tool rate, Mb/s (required) |
|---|---|---|---|---|
| line_rate_min | pass, 64,224 checks | 1,000.000, 999.900, 1,000.000, 999.940 | 8,000 | 999.83 to 999.85 (993.07) |
| skew_full | pass, 8,224 checks | 1,000.000, 999.950, 999.999, 999.900 from 144 to 4,500 us | 1,000 | 998.67 to 999.81 (981.92) |
| skew_small | pass, 24,239 checks | 1,000.000 on all four | 4,200 | 996.54 to 998.66 (283.45) |
| skew_min | pass, 21,605 checks | 1,000.000 on all four | 4,325, 4,320, 4,349, 4,372 | 860.94 to 872.17 (197.82) |
| drain | pass, 875 checks | 463.3 to 471.6 (not a rate run) | 80 | 458.80 to 473.06 (343.10) |
| drain_full | pass, 1,835 checks | 810.9 | 200 | 993.82 to 999.68 (723.49) |
| tap_loss_rate | pass, 38,636 checks | 1,000.001, 999.900, 968.527, 999.940 | 4,799, 4,799, 4,799, 4,817 | 945.82 to 949.34 (935.33) |

The drop counters that are not zero:

| Run | Counters not zero |
|---|---|
| skew_full, line_rate_min, skew_small | none |
| skew_min | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 806, 46, 791, 805 (parsers 0 to 3), `RESERVE_GRANTS` 20, 4, 39, 34, `HOLD_EXPIRIES` 79 and `HOLD_EXPIRED_FRAGMENTS` 186 (owner 0) |
| drain | `ADMISSION_DROPS_OWNER0` 18, 10, 14, 17, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 41 (owner 0) |
| drain_full | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 3 per parser, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 60 (owner 0) |
| tap_loss_rate | `RX_CLOCK_LOSSES` 1 and `RX_CUT_FRAMES` 1 (tap 2), `HOLD_EXPIRIES` 1, 2, 1, 1 and `HOLD_EXPIRED_FRAGMENTS` 1, 3, 1, 1 (owners 0 to 3) |

In `skew_min` the admission drops moved from parser 0 alone (2,127 on 5e82239) to all four
parsers, because the owner's own slice now gets about the others' share of the owner input.
The model bounds these counters, and every frame and every other counter is exact.

## Results on the RTL of 5e82239

The RTL is that of 5e82239 (unchanged since 6656764), and the scenarios were written by the
model of b8015bf. `bash tests/top/run.sh long` ran the seven rate runs and the long variants
of the 27 other scenarios, three at a time, in 687 s (205 s of it the Verilator build). The
model check `tb_loop` passed 107 checks. 33 runs pass and `skew_full` fails.

| Run | Verdict | Taps: frames, bytes each | Tap rate, Mb/s | Tools: frames, bytes | Tool rate, Mb/s (required) |
|---|---|---|---|---|---|
| line_rate_min | pass, 64,224 checks | 8,000, 512,000 | 1,000.000, 999.900, 1,000.000, 999.940 | 8,000, 512,000 each | 999.82 to 999.85 (993.07) |
| skew_full | **fail**, 102 mismatches of 8,135 | 1,000, 530,000 | 1,000.000, 999.950, 999.999, 999.900 from 144 to 4,500 us | 1,000, 996, 915, 1,000 (530,000, 527,880, 484,950, 530,000) | 997.03, 994.86, **915.78**, 996.84 (981.92) |
| skew_small | pass, 24,239 checks | 4,200, 648,000 | 1,000.000 on all four | 4,200, 648,000 each | 996.75 to 998.93 (283.45) |
| skew_min | pass, 21,468 checks | 5,000, 320,000 | 1,000.000 on all four | 4,326, 4,289, 4,327, 4,287 (276,864, 274,496, 276,928, 274,368) | 856.60 to 865.22 (197.82) |
| drain | pass, 875 checks | 105, 57,334 | 463.3 to 471.6 (not a rate run) | 80, 44,000 each | 458.80 to 473.06 (343.10) |
| drain_full | pass, 1,835 checks | 218, 115,180 | 810.9 over the run, which pauses 200 us for the hold timeout | 200, 106,000 each | 983.94 to 992.24 (723.49) |
| tap_loss_rate | pass, 38,636 checks | 4,801, 4,800, 4,916 sent, 4,801 (308,718, 307,200, 314,624, 308,718) | 1,000.001, 999.900, 968.527, 999.940 | 4,799, 4,799, 4,799, 4,817 (307,136 each, 308,288) | 945.82 to 949.34 (935.33) |

Tap rates are wire bytes over the window from the first preamble to the end of the last gap,
timed at the tap's own RXC, so the tap at -100 ppm reads 999.900. Over the whole of
`skew_full` the taps read 990.1 Mb/s, because the first two periods carry no first
fragments. Tool windows start at the first frame out, so a tool's figure is a little below
its share when its first frame leaves late. The required tool rate is the `M` line of the
run, the wire bytes that the model sends the tool over the taps' window widened by the burst
tolerance.

Every counter of the drop points table of the specification was read in every one of the 34
runs, `RX_RESET_DROPS` and `UNCOVERED_FRAGMENTS` now included, and the expected files name
each of them. The counters not zero in the rate runs, with the unit in parentheses, are
below. Every other drop counter read zero.

| Run | Counters not zero |
|---|---|
| line_rate_min | none |
| skew_full | `ADMISSION_DROPS_OWNER0` 89 (parser 1: 10, parser 2: 79), all for cells (`CONTEXT_REFUSALS` 0) |
| skew_small | none |
| skew_min | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 2,127, `RESERVE_GRANTS` 210 (all parser 0), `RESERVE_USES` 210, `HOLD_EXPIRIES` 399 and `HOLD_EXPIRED_FRAGMENTS` 644 (owner 0) |
| drain | `ADMISSION_DROPS_OWNER0` 59 (18, 10, 14, 17), `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 41 (owner 0) |
| drain_full | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 3 per parser, `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 60 (owner 0) |
| tap_loss_rate | `RX_CLOCK_LOSSES` 1 and `RX_CUT_FRAMES` 1 (tap 2), `HOLD_EXPIRIES` 5 and `HOLD_EXPIRED_FRAGMENTS` 6 (owners 0 to 3) |

The `skew_full` failure is the one described below. Its 89 admission drops are later
fragments (no context expired), and the frames missing at the tools are 85 on tool 2 and
4 on tool 1. Tool 2 then falls short of its required rate, and `FRAGMENTS`,
`FRAGMENTS_IN`, `FRAGMENTS_RELEASED`, `TX_FRAMES`, `TX_BYTES` and `TX_OWNER_FRAMES` miss by
the same frames. The mismatches in the log read:

    MISMATCH skew_full: expected line 4063: counter 01aa (parser 1 ADMISSION_DROPS_OWNER0) reads 10, expected 0
    MISMATCH skew_full: expected line 4078: counter 01ca (parser 2 ADMISSION_DROPS_OWNER0) reads 79, expected 0
    MISMATCH skew_full: expected line 4201: tool 2 at 915783 kb/s, at least 981923 kb/s required

`skew_min`, which failed on the RTL of 08af884 with 145 receive FIFO drops on tap 0, now
passes. Tap 0 drops nothing at its receive FIFO, and parser 0 refuses 2,127 fragments where it
refused 1,931 before. The RTL changed between the two runs in the parsers, the owners' match
and lists, the receive MACs and the per-port reset copies of the crossbar, and which change
moved the result was not looked for.

In `tap_loss_rate` tap 2's clock returned at 1,247.6 us and its first frame left a tool 102.0
us later, against the requirements' 1 ms. Taps 0, 1 and 3 stayed at line rate through the
loss. The two fragments held for the cut first fragment expired at owner 1, and four later
fragments whose contexts had closed while tap 2 was silent opened contexts and expired, as
the model predicts. Of 116 probe frames sent from 2 us after the clock's return, 18 were
forwarded (tool 3 sent 4,817 frames against 4,799), and no probe was counted as cut or as a
receive FIFO drop.

The other 27 long variants pass:

| Run | Checks | Counters not zero |
|---|---|---|
| collisions | 1,336 | `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 24 (owner 1) |
| commit | 600 | none |
| flags | 1,336 | `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 5 per owner |
| flow_order | 3,816 | none |
| ipv6_chain_first | 234 | none |
| ipv6_chains | 816 | none |
| mac_errors | 1,816 | `RX_FCS_ERRORS` 50, `RX_RUNTS` 25 and `RX_GIANTS` 25 per tap |
| queue_full | 336 | `RELEASE_QUEUE_DROPS` 1 and `UNCOVERED_FRAGMENTS` 2 (parser 0) |
| reorder_taps | 1,944 | none |
| reserve_first | 230 | `RESERVE_GRANTS` and `RESERVE_USES` 1, `HOLD_EXPIRIES` 1 and `HOLD_EXPIRED_FRAGMENTS` 67 (owner 2) |
| reset_core | 931 | `RX_FIFO_DROPS` 2 per tap |
| reset_rx | 899 | `RX_FIFO_DROPS` 1 and `RX_CUT_FRAMES` 1 (tap 1) |
| reset_rx_fifo | 249 | `RX_RESET_DROPS` 1 (tap 0), `RX_CUT_FRAMES` 1 (tap 3) |
| reset_spi | 1,096 | none |
| reset_tx | 919 | `TX_RESET_DISCARDS` 3 (tool 1: 1, tool 2: 2) |
| review_context_credit | 691 | `ADMISSION_DROPS_OWNER0` and `CONTEXT_REFUSALS` 5 per parser, `RESERVE_GRANTS` 1 per parser |
| review_core_reset_tx | 266 | `TX_ABORTS` 1 per tool |
| review_group_append | 238 | none |
| review_ipv6_next_header | 248 | none |
| review_reclaim_long | 574 | none |
| review_table_eviction | 304 | none |
| skew_530 | 4,216 | none |
| table_collision | 232 | none |
| tap_disable | 276 | `RX_FCS_ERRORS` 1 and `RX_FIFO_DROPS` 6 (tap 1), `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 1 (owner 1) |
| tap_loss | 1,162 | `RX_CLOCK_LOSSES` 1 and `RX_CUT_FRAMES` 1 (tap 2), `HOLD_EXPIRIES` 1 and `HOLD_EXPIRED_FRAGMENTS` 2 (owner 1) |
| timeout_clamp | 235 | `HOLD_EXPIRIES` and `HOLD_EXPIRED_FRAGMENTS` 1 (owner 1) |
| tool_disable | 1,636 | `TX_DISABLED_DISCARDS` 248 (tool 2) |

## Two rate runs that no longer generated

After the tighter model was merged, `skew_full` stopped with `two requests for the reserve of
owner 0` and `tap_loss_rate` with an assertion in the probe code. Both are fixed in the model
of b8015bf, and no expectation that the specification fixes was eased.

In `skew_full` every source has 13 fragments, 221 cells, at owner 0 when its first fragment
comes (held, or released and still waiting for their tool), 238 with the first fragment,
the specification's envelope. The model also asks whether released cells that left
up to 20 us later than its line-rate estimate would push a first fragment onto the reserve.
With such a delay all four sources would ask at once, every period, and the model gave up
because the reserve serves one fragment at a time. Those requests exist only if the device is
slower than the estimate by which the envelope is judged. Inside the envelope the
specification sends each first fragment from the pool, so the model now gives up only when a
first fragment surely needs the reserve and meets another request. Otherwise it keeps every
frame and every drop counter exact, with `RESERVE_GRANTS` and `RESERVE_USES` as bounds (0 to
198 per parser). The expected frames, rate lines and drop counters are exactly those that the
model of 867cae3, from before the merge, wrote for this run, which bounded the reserve
counters by 800.

In `tap_loss_rate` the probes on tap 2 make that tap's `RX_FRAMES`, `FRAMES_IN` and the probe
tool's counts bounds, because a probe that starts while the receive MAC is still in reset
never enters. The merged model adds two sums for a tap whose crossing resets, and the probe
code assumed there were none. The receive FIFO balance (`RX_FRAMES` = `FRAMES_IN` +
`RX_RESET_DROPS`) stays exact whatever becomes of a probe, so it is kept. The count of the
frames offered to the tap does not, so it is left out for the probed tap only. The model now
keeps exactly the sums that read the same for every outcome of a probe (never entering, cut,
dropped at the receive FIFO, received), and it bounds `RX_FIFO_DROPS` of the tap by one,
for a probe that starts after the MAC's release and before the crossing reopens, which the
specification counts there (the model of 867cae3 expected zero). Every other line of the
expected file is the same as that model's, besides the new counters. The other
scenarios' expected files did not change (`npbmodel.gen` rewrote `tests/cases/` without a
difference), and the long files of `line_rate_min`, `skew_small`, `skew_min`, `drain` and
`drain_full` are the same as those that the model of 5e82239 writes.

## Full skew at the envelope

`skew_full` sends every tap at line rate, all in 530-byte fragments to owner 0, with each
first fragment on the opposite tap two datagrams after its later fragments. Each tool gets
one group of five frames per 22 us period, exactly its line rate, and owner 0 releases all
four groups of a period on its own source bus. The model puts a source's held and waiting
cells at 238 of 240, the specification's envelope (14 x 17 cells), and counts a released
fragment's cells until its line-rate departure plus 2 us. Up to f6fad7c the run dropped 89
later fragments at admission (results above). It passes on the RTL of d983b4f, and on that
RTL merged with the later main (f5efbd7) it loses one fragment.

### Where the groups were serialized

A probe bound into the testbench (built into its own folder, not committed) printed, for
owner 0, the D1 of every first fragment at the owner input, every change of
`ol_head_valid`, every owner grant, every D0 at a tool input, every rise of TX_EN and the
operations pushed into the list engine. Each group was followed from the end of its first
fragment on the tap (the stimulus time, corrected for the tap's ppm) to the start of its
first frame on the tool. In steady state every tool is busy all the time, so a group that
starts late in the first periods sets a lag that every later group of that tool keeps. Two
causes made the groups of one period start far apart:

* The owner's head prefetch reads the link RAM and four buffer words, so it runs only
  between two streamed frames, one list per gap, and it picked the lowest list that needed
  one. Every granted list needs a new prefetch for its next head, so the lists of tools 0
  to 2 were prefetched again and again while a group for tool 3 waited. In one period the
  splice of a tool 3 group was pushed at 195.17 us and its list was offered at 200.68 us,
  after lists 1, 7 and 13 had each been prefetched twice.
* The owner input reserves only a bus with a free slot. Owner 0's bus streams the releases
  for all four tools, and two of them filled both slots almost all the time, so whenever
  the owner input came free it served the other slices, which also kept it by taking a
  second frame behind each one. Tap 0's first fragments reached owner 0 up to 14.8 us after
  their end on the tap, against 5.1 us at most for taps 1 to 3, and tap 0's later fragments
  went up to 9 us without a turn.

The group whose first fragment came on tap 0 was granted last in every period, and the flows
rotate over the tools, so tools 2, 3, 0 and 1 in turn met such a group in periods 2 to 5
and kept the lag it set (tool starts 11.8, 15.2, 10.5 and 11.6 us after the first
fragment). Tap 0's first fragments came later still in periods 6 to 9 (11.7 to 15.1 us at
the owner input), so the lags rose again to 17.4 to 18.3 us and then stayed. Groups whose
first fragment came on tap 0 hold parser 2's later fragments, which is why parser 2 lost the
most.

Once a list was offered, the lag did not grow. Over the whole run a tool stood idle beyond
its inter-frame gap while owner 0 offered a frame for it for only 2.6, 7.9, 145 and 2.6 us
(tools 0 to 3, the 145 us on tool 2 around its lost frames), and a granted frame's D0
reached its tool input within 0.1 us. In the cycles in which a tool had
an offered list and no reservation, owner 0's bus had both slots taken in 88 to 93% of
them, and the tool's credit was short in 1 to 54%, where its FIFO already held the backlog.
So the groups were serialized before they were offered, in the owner input and the
prefetch, and not in the tool credit, `tx_free` or the tool pick.

### Fix

The RTL of d983b4f changes the owner's lists and the crossbar's allocator:

* The prefetch pick is round robin, the lowest needing list above the one accepted last,
  else the lowest. The needs above the last list are registered like the needs themselves.
* A tool takes a bus only while the bus has no transfer outstanding, or one and no
  redirect frame at the head of its redirect queue.
* An owner input with a frame running takes a second frame from the same bus only while no
  other bus shows a redirect frame for it.
* When an owner input takes a bus other than the first one in its turn that showed a frame
  for it, its round-robin pointer is set just ahead of the passed bus.

The crossbar terms are formed at the availability and pick steps from registered counts and
heads, so the grant decision is unchanged. Each of the four changes is needed
(combinations below). Without the round-robin prefetch the three crossbar rules leave
`skew_full` failing. The prefetch with the second-slot rule makes `skew_full` pass, but then
`skew_min` overflows tap 0's receive FIFO, and only the last two rules together cure that
without losing `skew_full` again.

### Before and after

`bash tests/top/run.sh long skew_full`, with the probe build in a separate folder (same
RTL):

| RTL | Admission drops at owner 0 (parsers 0 to 3) | Tools 0 to 3, Mb/s (981.92 required) | Verdict |
|---|---|---|---|
| f6fad7c | 0, 10, 79, 0 | 997.03, 994.86, **915.78**, 996.84 | fail, 102 mismatches |
| d983b4f | 0, 0, 0, 0 | 998.88, 999.63, 999.81, 998.67 | pass, 8,224 checks |

The latest start of a group on its tool in each period, and the spread of the four groups'
first grants, in us after the first fragment ends on its tap:

| Period | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 20 to 200 |
|---|---|---|---|---|---|---|---|---|---|
| f6fad7c, latest start | 11.8 | 15.2 | 15.2 | 15.3 | 17.4 | 18.3 | 18.3 | 18.3 | 17.8 to 18.8 |
| f6fad7c, grant spread | 7.5 | 10.7 | 5.8 | 6.6 | 12.3 | 13.1 | 13.1 | 13.3 | 4.0 to 13.3 |
| d983b4f, latest start | 9.4 | 9.4 | 9.3 | 9.5 | 9.6 | 9.8 | 10.0 | 9.9 | 9.7 to 10.6 |
| d983b4f, grant spread | 5.1 | 5.1 | 5.1 | 5.1 | 5.1 | 5.1 | 5.1 | 5.0 | 4.8 to 5.7 |

From period 20 to the end, every group now starts on its tool 9.7 to 10.6 us after its
first fragment ends on the tap (4.6 to 18.8 us before), and tap 0's first fragments reach
the owner 2.2 to 5.6 us after their end (2.3 to 14.8 us before). The groups of period 2
start 4.3 to 9.4 us after their first fragments, because the four groups share one bus and
their first grants are 5 us apart. From period 4 on every tool keeps the lag of its latest
start so far, 8.5 to 9.4 us. Tools stand idle beyond their gap with a frame offered for 1.8
to 2.6 us in the whole run, and their credit never blocked an offered list. Owner 0's bus
has a transfer outstanding in 79.2% of the cycles from 2 to 5 ms, against 77.3% before.

`skew_min` (64-byte fragments, owner input over 100% loaded) is where the owner input rules
matter. The parser of the owner's own slice waits while four of its first fragments are
outstanding, and its first fragments wait in its redirect queue behind its later ones:

| RTL | Owner input frames per slice, 0 to 3 | First fragment, admission to owner input, mean | Parser 0 waiting for an open notice | Tap 0 receive FIFO drops | Admission drops, parsers 0 to 3 |
|---|---|---|---|---|---|
| f6fad7c | 1,873, 4,000, 4,000, 4,000 | 19.0 us | 14,832 cycles | 0 | 2,127, 0, 0, 0 |
| second rule and prefetch only | 1,980, 4,000, 4,000, 4,000 | 20.1 us | 73,436 cycles | 234 | 1,830, 0, 0, 0 |
| d983b4f | 3,194, 3,954, 3,209, 3,195 | 15.9 us | 9,606 cycles | 0 | 806, 46, 791, 805 |

The drops below 512 bytes are allowed at admission, and the model bounds them.

### After merging main (f5efbd7)

Main moved on to 4dd0fde while this work ran (per-part reset copies of the owner, match and
list engine changes for timing, crossbar wire-stage decodes), and f5efbd7 merges it. On the
merged RTL `bash tests/top/run.sh short` passes 33 scenarios and the model check, and six of
the seven rate runs pass, but `skew_full` loses one fragment:

    MISMATCH skew_full: expected line 4063: counter 01aa (parser 1 ADMISSION_DROPS_OWNER0) reads 1, expected 0
    MISMATCH skew_full: tool 2: expected line 200 (530 bytes, chains 95,96) never received

| RTL | Admission drops (parsers 0 to 3) | Tools 0 to 3, Mb/s | Tool start after the first fragment, periods 20 to 200 |
|---|---|---|---|
| 4dd0fde (main) | 0, 9, 92, 2 | 973.46, 973.83, **947.02**, 996.71 | 5.8 to 19.3 us |
| f5efbd7 (merged) | 0, 1, 0, 0 | 998.89, 999.65, 998.84, 998.31 | 9.7 to 12.2 us |

The same rules hold the groups 5 us apart on the merged RTL too, but every group starts up
to 1.6 us later than on d983b4f, and at 238 of 240 cells one fragment of parser 1 no longer
fits. `skew_min` passes there (21,210 checks). The margin of the fix is therefore a
fraction of one fragment's cells, and `skew_full` stays a known issue on the merged RTL
until the remaining start lag (about 9.5 us, the four groups of a period sharing one bus) is
cut or the envelope counts it. Which of main's changes added the 1.6 us was not looked for.

### Combinations tried

Each was built with the probe and run on both scenarios. Only the last was kept. The first
two rows were committed on the branch (57509a0, 4b24cbc) and reverted when `skew_min`
failed.

| Prefetch | Crossbar rules | skew_full admission drops | skew_min tap 0 receive FIFO drops |
|---|---|---|---|
| round robin | none | 90 (parser 2) | 70 |
| round robin | second slot | 0, pass | 234 |
| round robin | second slot, redirect frame first at its bus | 0, pass | 142 |
| round robin | second slot, no chaining | 0, pass | 14 |
| round robin | second slot, no chaining, redirect frame first at its bus | 0, pass | 26 |
| lowest first | second slot, no chaining | 109 (10, 8, 46, 45) | 13 |
| lowest first | no chaining | 84 (0, 7, 75, 2) | 52 |
| lowest first | second slot, no chaining, kept turn | 122 (21, 28, 37, 36) | 0, pass |
| round robin | second slot, kept turn | 1 (parser 0) | 0, pass |
| round robin | no chaining, kept turn | 81 (parser 2) | 0, pass |
| round robin | second slot, no chaining, kept turn (d983b4f) | 0, pass | 0, pass |

"Second slot" is the tool rule above, "no chaining" the owner input's second frame rule,
"kept turn" the round-robin pointer rule. "Redirect frame first at its bus" gave the bus's
redirect queue priority over the tools at the grant.

### Earlier attempts

On the RTL of 08af884 the run dropped 94 fragments (parsers 1 to 3: 16, 76, 2), and a probe
then read owner 0's source bus busy in 86.08% of the cycles and parser 2 keeping 34 cells
more than the model at the peak.

Six allocator changes were tried in simulation then, each on top of the one before it (the fifth
instead of the two before it, the sixth alone on the allocator as built). None was committed.
They change who loses but not the loss:

| Allocator | skew_full admission drops (parsers 0 to 3) | skew_full, first fragment one datagram late | skew_min receive FIFO drops |
|---|---|---|---|
| as built (08af884) | 94 (0, 16, 76, 2) | pass | 145 (tap 0) |
| redirect queue first on its bus | 70 (0, 13, 56, 1) | pass, parser 2 still 36 cells free | 136 (tap 0) |
| and a tool takes a bus's second transfer only when no redirect frame waits | 110 (8, 7, 50, 45) | pass | 0, run passes |
| and the owner's own slice first at the owner input unless served last | 108 (49, 49, 0, 10) | pass | 40 (tap 0), parser 3 refuses 63 |
| and the owner input waits while that slice's head waits for its bus | 112 (36, 40, 1, 35) | pass | 1,000 (tap 3) |
| instead of the last two, the slice keeps its round-robin turn while its head waits for its bus | 97 (30, 4, 45, 18) | pass | 209 (tap 0) |
| alone: an owner input takes a second frame from its bus only while no other slice has a redirect frame for it | 90 (0, 7, 82, 1) | pass | 83 (tap 0) |

None of them changed the prefetch order, and without the round-robin prefetch the
allocator rules leave `skew_full` failing (combinations above), which is why these changes
moved the loss between parsers without removing it.

## Full skew in minimum frames on the RTL of 08af884

This run passes on the RTL of 5e82239 (see the results above). On the RTL of 08af884 it lost
unfragmented frames, as follows. `skew_min` sends 64-byte frames back to back on all four taps, four of every five of them
fragments to owner 0, first fragments six datagrams late. The requirements allow drops at
redirect admission below 512 bytes, but unfragmented traffic must keep its rate. Tap 0,
the owner's own slice, drops 145 frames at its receive FIFO, 27 of them unfragmented:

    counter 010a (rx 0 RX_FIFO_DROPS) = 145
    counter 0182 (parser 0 UNFRAGMENTED) = 973
    counter 019a (parser 0 CONTEXT_REFUSALS) = 1931

Parsers 1 to 3 refuse nothing. The probe of that run, from 150 us to 3.4 ms:

    probe: source bus 0 busy 49.19%, owner input 0 46.12%
    probe: bus 0 beats to owner input 0: 6.44% of cycles
    probe: bus 1 beats to owner input 0: 13.23% of cycles
    probe2: parser 0 of 292477 cycles: ... first fragment waits for an open notice 13.0%, ... waits for a reserve answer 1.6%

Neither the owner input nor the owner's bus is saturated, yet the owner's own slice gets half
the owner input of each other slice. With the tool-slot change of the table above in place,
a third probe counted the owner input's picks:

    probe3: owner input 0, bus 0: head for it 86.4% of cycles, of those bus free 75.5% and input open 12.3%; available 8.2%, picked 1.4%
    probe3: owner input 0, bus 1: head for it 53.4% of cycles, of those bus free 100.0% and input open 14.8%; available 7.9%, picked 2.6%

The slice's redirect head is available about as often as the others, but its bus, which also
carries the owner's releases to all four tools, is not free on a quarter of the cycles when
its turn comes, so the round robin passes it by. Its fragments then hold all 15 context
credits in flight, its later fragments are refused, its first fragments take the reserve or
wait for open notices, and its parser falls behind its tap until the receive FIFO overflows.
The cause is in the crossbar's owner input arbitration on the owner's own slice. Of the
changes tried, the tool-slot rule made this run pass, but the slice's share of the owner
input stayed at 6.6% of cycles, so the margin is small, and it made `skew_full` worse. Giving
the slice priority raised its share to 12.7% but starved slice 3 (6.6%), because the round
robin then restarted above the owner's slice after every priority grant. Keeping the slice's
turn while its bus is busy left its share at 6.3%, so the turn is not where it loses. A remote
slice, whose bus is free, can take a second reservation of the owner input behind its first
frame, which the owner's slice, whose bus is busy with releases, rarely can. Allowing that
second frame only while no other slice waits raised the slice's share to 8.0% of cycles
against 12.2% for the others, and its receive FIFO still dropped 83 frames, because its parser
then waited for open notices on 22.6% of cycles: its first fragments queue behind its own
later fragments on the slow path. The two effects feed each other, and a fix needs the owner
input to serve the owner's slice at the others' rate with its bus busy, which was not found.

## Checks seen to fail

Each new check of the testbench was run once against a planted fault. Six faults were put
together into a copy of the RTL of 08af884 (never committed), built into its own folder, and
`line_rate_min` (short) was run on it. Every check reported its fault, 27 mismatches in all:

| Fault planted | Report |
|---|---|
| `spi_miso` driven from the shift register while CS_N is high | `MISO is 1 while CS_N is high at 1.0 ns` |
| `phy_reset_n` bits rotated by one | `phy_reset_n is 0101 after writing 5 to PHY_RESET at 358401.0 ns, expected 1010` |
| MDIO write data bit 0 forced low | `MDIO write of a5c3 to PHY 1 register 9 left a5c2 in the PHY` |
| link-down event of the receive MAC tied off | `counter 0112 (rx 0 RX_LINK_DOWNS) reads 0, the PHY model sent 1 link-down transitions` |
| every kept frame also counted as a disabled discard | `counter 0292 (tool 0 TX_DISABLED_DISCARDS) reads 64, expected 0` |
| TX_EN set during the tx_clk reset | `tool 0: TX_CTL high at 118.0 ns, during the tx_clk reset` |

The rate lines are shown failing by the committed scenario `checker_selftest_rate` of the CI
list (a tap, a tool and a resume time that the traffic of `flags` cannot meet), and the tap
and tool wire counts and the link drop of the PHY model by `tb_loop.sv`.

The model tests of the two generation fixes (tests/model/test_long.py) were each seen to
fail once. Keeping every sum in the probe code failed the two probe tests, letting two
requests that exist only from the late estimate make a run ambiguous again failed the
`skew_full` test, and letting no pair of requests do so failed the test that two sure
reserve requests stay ambiguous.

## Not run

* The full broker placed and routed with the changes of d983b4f. Only the owner and the
  crossbar were timed out of context (runs/ooc).
* Which change of main between f6fad7c and 4dd0fde delays the groups on the merged RTL.
* The long variants of the 27 other scenarios on the merged RTL.
* Run lengths beyond those stated. Other testbench seeds were run only for `skew_full` and
  `skew_min` on the RTL of d983b4f. With `TOP_SEED=1` both pass. With `TOP_SEED=3` they and
  `skew_small` pass every check but one, `tool 2: TX_CTL high at 110.0 ns, during the
  tx_clk reset`, which a build of the RTL of f6fad7c also reports for `skew_small` at that
  seed. It comes from the power-on state that the seed draws, not from the traffic, and its
  cause was not looked for. The margins of `skew_full` and `skew_min` in traffic other than
  the committed scenarios are not known.
* The cause of the change in `skew_min` between the RTL of 08af884 and that of 5e82239.
* The earlier allocator changes above on the RTL of 5e82239.

## Release 2.3 (f9d4fc7)

The release RTL is that of release 2.2 with the VERSION of 2.3. `bash tests/top/run.sh long`
on a clean clone of f9d4fc7 (three jobs): 58 scenarios and the model check, 0 failed, 1,152
s. Owner 0's bus is 89.29% busy in `skew_full`, 71.58 to 71.59% with one tool disabled and
67.14% in `skew_full_tagged`, as on 2af7de6. The six full-skew runs with the pool probe
(`TOP_PLUSARGS=+pool_probe`, 129 s) refuse no fragment, and every source's lowest pool is
the same as in release 2.2:

| Run | Lowest pool at owner 0, parsers 0 to 3 | Owners 1 to 3 | Refusals |
|---|---|---|---|
| `skew_full` | 2, 2, 2, 2 | 240 | 0 |
| `skew_full_disabled0` to `3` | 2, 2, 2, 2 | 240 | 0 |
| `skew_full_tagged` | 2, 2, 2, 2 | 240 | 0 |

```
probe lowest pool at 171.708 us: parser 0 pool 2 free, handoff 17 cells, contexts 12; to owner 17, arrived 0, held 136, expiring 0, discarding 68, ...
probe lowest pools of parser 0 at owners 0 to 3: 2 240 240 240
```

The short list also passed at testbench seeds 1, 3 and 4 on a clone of f9d4fc7 (and at seed 7
in CI). The recovered RTL of 704462f passed the short list at seeds 1, 3 and 4 as well, but
was not released and had no long run.

## Release 2.4 (9695fb6)

`bash tests/top/run.sh long` on a clean clone of 9695fb6 (six jobs) failed one scenario of
62: the long variant of `review_collision_skew` (393 passed, 38 failed). After its expiry
each tap sends 13 first fragments back to back to owner 0, faster than the owner returns
their open notices, and each parser now drops its later first fragments at admission while
four are outstanding (`FIRST_FRAGMENTS` 44 of 52 at owner 0), where release 2.3 waited.
The model held them exact because it takes a notice to return within 2 us outside a lossy
window. The scenario now names that phase as one of slow notices (810e9f0), so from the
fifth first fragment of a tap on its datagrams are optional; its first four datagrams a tap
stay exact. The same run on a clean clone of bbf0ec6, whose RTL is that of 9695fb6: 62
scenarios and the model check, 0 failed, 684 s. Owner 0's bus is 89.29% busy in
`skew_full`, 71.58 to 71.59% with one tool disabled and 67.14% in `skew_full_tagged`, as in
release 2.3. The six full-skew runs with the pool probe (129 s) refuse no fragment, and
every source's lowest pool is again 2 cells at owner 0 and 240 at the other owners.

The new `skew_small_mixed` (full skew, two-fragment datagrams of 64 to 214-byte frames with
the first fragment first, one slot in ten an unfragmented 64 to 103-byte frame) failed on
release 2.3 with 42, 28, 40 and 45 `RX_FIFO_DROPS` on taps 0 to 3, 9 unfragmented frames
lost and `UNFRAGMENTED` 23 to 25 of 26. On 9695fb6 it passes:

```
counter 010a (rx 0 RX_FIFO_DROPS) = 0          (taps 1 to 3 also 0)
counter 0182 (parser 0 UNFRAGMENTED) = 26      (parsers 1 to 3 also 26)
counter 018a (parser 0 ADMISSION_DROPS_OWNER0) = 104   (parsers 1 to 3: 109, 164, 93)
rate tap 0: 494 frames, 36470 bytes, 46350 wire bytes from 100.0 to 470.8 us, 1000.000 Mb/s
owner 0 bus: busy 22058 of 34058 core cycles, 64.77%
```

Of the admission drops, 78, 78, 141 and 48 are also `CONTEXT_REFUSALS`; the counters do not
tell how many of the rest are first fragments dropped on four outstanding and how many are
later fragments dropped for cells. The short list passed at testbench seeds 1, 3 and 4 on
a clone of 810e9f0, whose RTL is that of 9695fb6 (51 scenarios and checker self-tests,
each 0 failed).
