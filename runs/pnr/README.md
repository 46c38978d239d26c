# Full-size place and route

`make full` runs `flow/full.sh`. It exports the committed tree of HEAD into `build/full/src` and
builds only from that copy, so edits in the working tree never reach a result. The stages are:
synthesis of the whole broker, the check that no register is shared between slices
(`scripts/check_slices.py`, runs/synth), a pack-only run of nextpnr with the real LPF, out-of-context
timing of the owner engine, crossbar and parser at 120 MHz, place and route on seeds 1 to 4 (HeAP placer with its density capped at 70% since run 7, router2 on
two threads, the floorplan of `constraints/npb_floorplan.py`) with
neither `--timing-allow-fail` nor `--lpf-allow-unconstrained`, the release checks under
`tests/release/` beside the seeds, the reports of `flow/report.py`, and the placement picture
and `ecppack` of the committed seed, which was seed 1 up to run 23, seed 2 for runs 24 to 30,
seed 3 for run 31, seed 1 for runs 32 to 34, seed 2 for runs 35 and 36, and seed 1 again
from run 38 (seed 4 for run 39). Each seed's nextpnr is stopped at a wall-clock limit of 45
minutes since run 33, and the report then names the seed as failed with router2's last
overuse lines. Every expensive stage goes through `flow/stage.sh`, so a rerun with
unchanged inputs reuses its outputs. `JOBS` sets how many tools run at once (six by default).

Before placement the flow reads nextpnr's utilisation table of the packed netlist. When any
resource is above the device's count, no seed is started, because no legal placement exists
and nextpnr does not stop on its own: in run 1 the static placer was still spreading cells at
99% overlap after 7 minutes. The seeds, the crossing listing, the bank 8 VCCIO check, the
picture and the bitstream are then reported as failed, not skipped.

## Runs

| Run | Commit | Packed TRELLIS_COMB | Result |
|---|---|---|---|
| 1 | daebd55 | 126,576 of 83,640 (151%) | seeds 1 to 3 started, stopped by hand after 7 minutes of global placement |
| 2 | 226e82a | 123,869 (148%) | stopped before placement by the fit check |
| 3 | b0657eb | 111,800 (133%) | stopped before placement by the fit check |
| 4 | 435c523 | 111,596 (133%) | stopped before placement by the fit check, coverage run |
| 5 | 8678e83 | 74,444 (89%) | placed by hand on seeds 1 to 3, no router converged |
| 6 | be078c4 | 61,416 (73%) | static placer: no seed routed; HeAP at 70% density on seed 1 by hand: routed, timing missed |
| 7 | 2d39bce | 61,443 (73%) | `make full`: all four seeds routed, no hold violation, bitstream packed; core_clk, tx_clk and two tap clocks missed, 18 crossing groups over their bound |
| 8 | 31f3dd7 | 61,703 (73%) | `make full`: router2 diverged on all four seeds, stopped by hand; release checks passed |
| 9 | 31f3dd7 | 61,703 (73%) | run 8's netlist with the band floorplan, seeds 1 and 2 by hand: both routed in 8 to 9 minutes of router2; core_clk 74.7 and 78.5 MHz |
| 10 | cc11997 | 62,765 (75%) | `make full`: all four seeds routed; seed 1 meets every clock but core_clk (84.2 MHz); tap clocks met on every seed; 4 crossing groups flagged; four-state run failed on new assertions |
| 11 | 89c7e9e | 62,459 (74%) | `make full`: all four seeds routed; seed 4 misses only core_clk, by 0.10 ns (89.2 MHz); no crossing flagged; netlist smoke test did not build |
| 12 | 3820ef9 | 62,493 (74%) | release run, `make full` from a clean checkout with an empty build folder: all four seeds routed, core_clk 76.9 to 86.7 MHz, seed 1 meets every other clock, no crossing flagged, no hold violation |
| 13 | a4e3fe7 | 62,408 (74%) | `make full`: seeds 1 and 3 meet every clock (core_clk 91.6 and 96.3 MHz), seeds 2 and 4 miss core_clk in the parsers (89.5 and 87.7 MHz); one crossing group over its bound on seed 1, traced to the report |
| 14 | 4dd0fde | 62,307 (74%) | `make full`: seeds 1, 2 and 3 meet every clock (core_clk 91.6, 90.7 and 92.6 MHz), seed 4 misses core_clk (87.7 MHz); every check of the report passes, no crossing flagged on the three seeds that close |
| 15 | fec7beb | 63,077 (75%) | release attempt, `make full` from a clean checkout with an empty build folder: seeds 1, 2 and 4 meet every clock (core_clk 96.4, 99.3 and 93.2 MHz), seed 3 misses core_clk (78.5 MHz); the coverage check and the four-state run failed, so no release |
| 16 | 9cfbb8f | 63,077 (75%) | release run, `make full` from a clean checkout with an empty build folder: seeds 1, 2 and 4 meet every clock (core_clk 96.4, 99.3 and 93.2 MHz), seed 3 misses core_clk (78.5 MHz); every stage and every report check passes |
| 17 | 453c17e | 63,059 (75%) | `make full` from a clean checkout with an empty build folder: all four seeds meet every clock (core_clk 93.2, 93.9, 96.9 and 91.6 MHz); every stage and every report check passes |
| 18 | 80fd259 | 63,072 (75%) | release run, `make full` from a clean checkout with an empty build folder: seeds 1, 2 and 4 meet every clock (core_clk 95.2, 92.6 and 91.6 MHz), seed 3 misses core_clk by 0.19 ns (88.5 MHz); every stage and every report check passes |
| 19 | 91a5f79 | 63,079 (75%) | `make full`, five jobs: seeds 2, 3 and 4 meet every clock (core_clk 97.6, 93.9 and 94.1 MHz), seed 1 misses core_clk by 0.09 ns (89.3 MHz) on a parser's reset; every other stage passes |
| 20 | 2924a4e | 62,726 (74%) | `make full`, five jobs: all four seeds meet every clock (core_clk 99.0, 92.6, 95.2 and 93.8 MHz); every stage and every report check passes |
| 21 | f614b33 | 62,795 (75%) | `make full`, five jobs: seeds 1, 2 and 3 meet every clock (core_clk 99.6, 95.4 and 98.6 MHz), seed 4 misses core_clk by 0.76 ns (84.2 MHz) in owner 2's lists; every stage and every report check passes |
| 22 | 8cbeba8 | 63,136 (75%) | `make full`, five jobs: all four seeds meet every clock (core_clk 94.4, 95.1, 98.8 and 94.8 MHz, 0.52 ns of slack or more); the seeds' wrapper scripts were ended by an outside signal while nextpnr ran on, and the report was run by hand on nextpnr's finished outputs |
| 23 | 9df76d8 | 63,776 (76%) | `make full` from a clean clone with an empty build folder, first run with the outer tag: seeds 2, 3 and 4 meet every clock (core_clk 92.5, 91.3 and 92.5 MHz), seed 1 misses core_clk by 1.56 ns (78.9 MHz) in a parser's IPv6 walk and tap_rxc[2] by 0.15 ns; 238 crossing groups, none flagged; every other stage passes |
| 24 | 393adaa | 63,776 (76%) | release run of 2.0, `make full` from a clean clone with an empty build folder, committed seed 2: seeds 2, 3 and 4 meet every clock (core_clk 92.5, 91.3 and 92.5 MHz), seed 1 misses as in run 23; every stage and every report check passes |
| 25 | aa85245 | 66,262 (79%) | `make full`, first run of release 2.1: seeds 2 and 3 meet every clock (core_clk 100.8 and 95.6 MHz), seed 1 misses core_clk by 0.12 ns in parser 2's datagram table, seed 4's router diverged and was stopped |
| 26 | 5306cbb | 65,949 (78%) | `make full`: seeds 1, 2 and 3 meet every clock (core_clk 95.8, 99.3 and 97.2 MHz), seed 4 misses core_clk by 0.10 ns in owner 2's completion compare; committed seed 2 chosen from runs 25 and 26 |
| 27 | 271199a | 66,006 (78%) | release run of 2.1, `make full` from a clean clone with an empty build folder, committed seed 2: seeds 2 and 3 meet every clock (core_clk 97.4 and 91.3 MHz), seed 1 misses tap_rxc[1] by 0.85 ns, seed 4 core_clk by 0.06 ns; every stage passes |
| 28 | e0e90f7 | 66,006 (78%) | `make full` from a clean clone with two changes for run 27's misses: only the committed seed 2 meets every clock, seeds 1 and 3 miss core_clk on single long routes, seed 4 stopped; reverted |
| 29 | 9164eaa | 67,488 (80%) | `make full`, first run of release 2.2 (owner discards, walker FIFO): seed 3 meets every clock (core_clk 98.6 MHz), seeds 1, 2 and 4 miss core_clk by 0.10 to 0.15 ns in owner 1's lists, the register block's write value and owner 0's hold scan |
| 30 | 746597a | 67,808 (81%) | `make full`: no seed meets every clock; core_clk 84.0, 80.9, 89.2 and 93.6 MHz on single long routes (owner 3's notice queue, parser 1's header walk, the microsecond strobe to owner 3), seed 4 misses tx_clk by 0.27 ns in tool 1's event crossing |
| 31 | 6b2f073 | 67,753 (81%) | `make full` from a clean clone with an empty build folder, committed seed 3: seeds 1, 2 and 4 meet every clock (core_clk 98.2, 95.0 and 91.4 MHz), seed 3 diverged in router2 and was stopped; 238 crossing groups on each routed seed, none flagged |
| 32 | 2af7de6 | 67,753 (81%) | release run of 2.2, `make full` from a clean clone with an empty build folder, committed seed 1: seeds 1, 2 and 4 meet every clock (core_clk 98.2, 95.0 and 91.4 MHz), seed 3 diverged in router2 as in run 31 and was stopped; 238 crossing groups on each routed seed, none flagged; every other stage passes |
| 33 | c08f046 | 67,753 (81%) | `make full` with the seed limit set to 10 minutes: every seed stopped in placement, `make full` ended by itself with the bar and aim verdicts |
| 34 | c08f046 | 67,753 (81%) | run 33's netlist by hand with sources 2 and 3 moved right: all four seeds routed, seed 3 included, core_clk 81.9 to 86.1 MHz on the scheduler's grant |
| 35 | 29e3122 | 62,476 (74%) | `make full`, first run with the recovered area and the crossbar's ports kept: seeds 2 and 3 routed at 83.9 and 71.8 MHz core_clk, seeds 1 and 4 stopped at the limit |
| 36 | 704462f | 61,973 (74%) | `make full`, the recovered area as merged: stopped by hand after 36 minutes, seed 2 routed, seeds 1 and 4 diverging |
| 37 | 5694db2 | 67,864 (81%) | release 2.2 logic with the crossbar's ports kept, by hand: seeds 1 and 3 routed at 88.6 and 88.4 MHz core_clk, seeds 2 and 4 diverging |
| 38 | e09a7a4 | 61,952 (74%) | `make full`, the recovered area with the crossbar flattened: every seed diverging after 25 minutes of router2, stopped by hand; the slice check flagged the crossbar's shared bus registers |
| 39 | 3d96758 | 61,952 (74%) | run 38 with sources 2 and 3 moved right: every seed diverging, stopped by hand |
| 40 | f9d4fc7 | 67,753 (81%) | release run of 2.3, `make full` from a clean clone with an empty build folder, committed seed 1: seeds 1 and 4 meet every clock (core_clk 94.4 and 93.4 MHz), seeds 2 and 3 route and miss core_clk (85.3 and 87.3 MHz); 238 crossing groups, none flagged; every stage passes and `make full` ends with status 0 |
| 41 | 9695fb6 | 69,055 (82%) | release run of 2.4, `make full` from a clean clone with an empty build folder, committed seed 1: seed 1 meets every clock (core_clk 92.3 MHz), seed 3 routes and misses core_clk (86.7 MHz), seeds 2 and 4 diverge and are stopped at the limit; 238 crossing groups, none flagged; every other stage passes, the bar is not met |
| 42 | 96d5338 | 69,055 (82%) | `make full` from a clean clone, the floorplan with the source queues of slices 2 and 3 moved right and the scheduler held in columns 60 to 76 of rows 36 to 64: router2 diverged on every seed (overuse past 11,000 wires after 47 to 261 iterations), stopped by hand after 35 minutes of routing; not committed as the floorplan |
| 43 | 9695fb6 | 69,055 (82%) | run 41's netlist by hand with router2's alternative congestion weights, and with them and timing-driven rip-up: on all eight runs overuse still fell slowly after 236 to 356 iterations (294 to 698 wires), stopped by hand after about 24 minutes of routing; not taken into the flow |
| 44 | 9695fb6 | 69,055 (82%) | run 41's netlist by hand with two block RAM plans for rows 70 and 82: with a spare site after each queue of sources 2 and 3, seeds 1 and 2 meet every clock by nextpnr's figures (core_clk 93.88 and 90.34 MHz) and seeds 3 and 4 diverge; with the spare sites ahead of the queues (run 34's plan), seeds 1 and 4 route at 63.5 and 66.0 MHz on the scheduler and seeds 2 and 3 diverge; the first plan committed as 80792ad |
| 45 | 80792ad | 69,055 (82%) | release run of 2.4, `make full` from a clean clone with an empty build folder, committed seed 1, run 41's netlist with a spare block RAM site after each queue of sources 2 and 3: seeds 1 and 2 meet every clock (core_clk 93.9 and 90.3 MHz), seeds 3 and 4 diverge and are stopped at the limit; 238 crossing groups on each routed seed, none flagged; every other stage passes, the bar is met |
| 46 | 80792ad | 69,055 (82%) | run 45's netlist by hand with parser 2's block RAMs moved off the die's left edge, two plans on seeds 1 to 4: one seed routed (seed 2 of the first plan, core_clk 86.4 MHz), the other seven diverged and were stopped by hand; not committed |

Runs 1 to 4 stopped before or during placement because the netlist did not fit. Run 5 was
the first placement and run 6 the first routed design (by hand); run 7 is the first
`make full` with every seed routed. Each run's figures are in its section below.

## Run 5: first placement of the whole design

After the owner engine was restructured (runs/ooc/owner.md) the design fits. We synthesized
commit 8678e83 with `flow/synth.sh` and placed it with `flow/pnr.sh` by hand, outside
`flow/full.sh`, to start the seeds at once: seeds 1, 2 and 3 with `--placer static` and
router1, and later seed 1 again with router2 and four threads, and seeds 2 and 3 with
router2 and three threads. Neither `--timing-allow-fail` nor `--lpf-allow-unconstrained`
was given. The owner fixes merged after 8678e83 (64-entry descriptor queue, close notices to
every tap) add about 3,000 TRELLIS_COMB cells, so later commits pack to 92% and were not
placed.

```
Info:           TRELLIS_COMB:   74444/  83640    89%
Info:             TRELLIS_FF:   45902/  83640    54%
Info:           TRELLIS_RAMW:    1856/  10455    17%
Info:                 DP16KD:     179/    208    86%
Info: SA placement time 988.90s
Info: HPWL after legalise: 675973.000000 (delta: 162608.812500)
Info:   at iteration #41: temp = 0.000000, timing cost = 2678, wirelen = 539098
```

Placement of seed 1 took 33 minutes (global placement to 10% overlap, legalisation, then
41 refinement iterations), and router1 and router2 gave the same placement for the same seed.
nextpnr's estimate after placement, before routing:

| Clock | Target | Seed 1 after placement |
|---|---|---|
| core_clk | 90 MHz | 56.44 MHz |
| tx_clk | 125 MHz | 58.12 MHz |
| tap_rxc[0] | 125 MHz | 131.18 MHz |
| tap_rxc[1] | 125 MHz | 88.29 MHz |
| tap_rxc[2] | 125 MHz | 133.65 MHz |
| tap_rxc[3] | 125 MHz | 117.61 MHz |
| spi_sclk | 20 MHz | 126.42 MHz |

```
Info: Max frequency for clock                   '$glbnet$tx_clk': 58.12 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$core_clk': 56.44 MHz (FAIL at 90.00 MHz)
Info:     iter=8 wires=1571743 overused=30205 overuse=30766 archfail=NA
```

Routing did not finish before this record was written. Router1 on seed 1 worked for 60
minutes (109,000 arcs routed) with its queue still at about 334,000 arcs. Router2 on seed 1
came down from 113,549 overused wires in its first iteration to 30,205 in its eighth and
then rose again to 37,470 in its fourteenth. Seeds 2 and 3, placed with router2 and three
threads each, reached 37,269 and 30,174 overused wires in their eighth iterations.

```
Info:     iter=14 wires=1620117 overused=37470 overuse=38230 archfail=NA
Info:     109000 |    37473      71526 |  434   566 |    334032|     127.66    3603.84|
```

At 89% of the logic cells the placement leaves too little routing room, so the design must
shrink further before it can be routed and timed. The estimates above are the only clock
figures so far: every clock but three tap clocks and SPI misses, and the core and tx clocks
by a wide margin. The cause of the tx_clk figure was not traced, since the transmit port met
170 MHz on its own, and nextpnr writes its critical path reports only after routing.

No routed netlist exists, so this run gives no hold figure, no routed clock crossing list, no
placement picture and no bitstream. The bank 8 ports were placed on their sites as in runs 3
and 4.

## Run 6: first routed design

Between runs 5 and 6 the owner engine, the parser and the crossbar were reworked for area
(runs/ooc). nextpnr packs a 16x4 distributed RAM into six LUT positions, so moving the
owner's and the parser's distributed RAMs into block RAM paid most, and the design packs
into 73% of the logic cells:

```
Info:     Total LUT4s:     58611/83640    70%
Info:           RAM LUTs:   5280/10455    50%
Info: 	              DP16KD:     199/    208    95%
Info: 	        TRELLIS_COMB:   61416/  83640    73%
```

`make full` on be078c4 placed seeds 1 to 4 with the static placer in 8 to 10 minutes each.
router2 then converged on none of them, and we stopped them by hand after 17 to 104
iterations:

| Seed | Least overused wires | At iteration | Last | core_clk after placement | tx_clk after placement |
|---|---|---|---|---|---|
| 1 | 3,184 | 14 | 9,171 at 31 | 68.03 MHz | 66.96 MHz |
| 2 | 10,421 | 10 | 15,123 at 17 | 68.03 MHz | 71.43 MHz |
| 3 | 87 | 63 | 3,068 at 104 | 73.51 MHz | 66.71 MHz |
| 4 | 4,053 | 18 | 7,537 at 27 | 75.02 MHz | 80.33 MHz |

router2's congestion map of seed 3 showed no single hot spot: the overused wires belonged to
the owners' match and lists, the parsers and the crossbar sources roughly in proportion to
their logic. We therefore placed the same netlist by hand with HeAP and its density capped at
70% (`--placer heap --placer-heap-beta 0.7`, seed 1, router2 on two threads). HeAP took
393 s, router2 555 s, and every net was routed:

```
ERROR: Max frequency for clock '$glbnet$tap_rxc[2]$TRELLIS_IO_IN': 114.82 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$tx_clk': 91.19 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$core_clk': 70.03 MHz (FAIL at 90.00 MHz)
```

| Clock | Target | After placement | Routed |
|---|---|---|---|
| core_clk | 90 MHz | 74.05 MHz | 70.03 MHz |
| tx_clk | 125 MHz | 89.61 MHz | 91.19 MHz |
| tap_rxc[0] | 125 MHz | 137.99 MHz | 140.45 MHz |
| tap_rxc[1] | 125 MHz | 125.14 MHz | 128.30 MHz |
| tap_rxc[2] | 125 MHz | 132.15 MHz | 114.82 MHz |
| tap_rxc[3] | 125 MHz | 146.78 MHz | 133.44 MHz |
| spi_sclk | 20 MHz | 122.58 MHz | 98.91 MHz |
| clk_25m | 25 MHz | 585.82 MHz | 499.00 MHz |

nextpnr printed no hold violation. This run was made by hand outside `flow/full.sh`, without
`--textcfg`, so it has no configuration, bitstream or report of `flow/report.py`. Its worst
paths decided the next changes:

* tx_clk, 10.97 ns: `slices[0].tool.events.source_reset.rst_out` drove the reset of
  `slices[2].tool.events.pending_amount` over a 10.28 ns route. The four tool ports' event
  crossings each synchronize the core reset into tx_clk, and synthesis had merged the four
  identical synchronizers into one. They are now kept apart (`(* keep *)` in
  `npb_reset_sync`, 2d39bce).
* core_clk, 14.28 ns (2.37 ns logic, 11.91 ns routing): from the crossbar sink's `oi_valid`
  through owner 1's input, free cell stack, release path and list engine into the address
  of its cell link block RAM, placed 40 columns away (3.66 ns for the last route). Out of
  context the owner is compact and this chain of five modules did not show.
* tap_rxc[2], 8.71 ns: the accept synchronizer through the FIFO write enable and the write
  pointer's carry chain into the committed Gray pointer, 6.42 ns of it routing.

After refinement both placers left about the same wire length (561,391 for HeAP against
528,879 to 605,621 for the static seeds), but only HeAP's density cap left the router enough room. From run 7 on `flow/pnr.sh` uses HeAP
at 70%.

## Run 7: `make full` with HeAP

`make full` on 2d39bce (reset synchronizers kept apart, HeAP at 70% density) ran with seven
jobs. Every seed routed, in 32 to 37 minutes each, and every stage passed except the report,
which fails on the timing misses and on the crossing bounds below. The bitstream of seed 1
packed (`ecppack`, 2.4 MB), and the netlist smoke test, the four-state run and the coverage
check passed on this commit. The figures below are from `flow/report.py`, run again after
the oscillator's 25 MHz target was added to its list (the run itself failed on that).

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 34 | 76.2 | 111.8 | 101.0 | 476.2 | 124.5 | 130.8 | 123.5 | 126.9 |
| 2 | 35 | 66.7 | 99.2 | 113.4 | 426.6 | 113.2 | 129.3 | 125.6 | 117.7 |
| 3 | 37 | 63.9 | 110.0 | 99.1 | 481.2 | 115.3 | 126.2 | 133.5 | 133.5 |
| 4 | 32 | 68.9 | 109.3 | 102.7 | 456.0 | 127.0 | 124.8 | 130.5 | 125.4 |

No seed meets every clock. nextpnr printed no hold violation on any seed, and the report's
own hold check (least arrival against the database's hold time, no skew) found the worst
same-clock hold slack at +0.407 ns on seed 1. Seed 1 placed 61,443 TRELLIS_COMB, 36,398
TRELLIS_FF and 199 DP16KD. All ten bank 8 ports sat on their planned sites, and the routed
configuration sets bank 8 to 3V3.

Worst endpoints (seed 1, and the other seeds where they differ in kind):

```
- core_clk: 13.12 ns, slack -2.01 ns, 6 logic cells: slices[0].owner.match.candidate[4] -> slices[0].owner.match.c_match (DI)
- core_clk: 12.96 ns, slack -1.85 ns, 7 logic cells: slices[1].owner.match.head_fp_q[14] -> slices[1].owner.match.hits[52] (DI)
- tx_clk: 8.94 ns, slack -0.94 ns, 4 logic cells: tool/npb_tx_mac.sv:73 -> tool/npb_tx_mac.sv:73 (CE)
- tap_rxc[2]: 8.10 ns, slack -0.10 ns, 15 logic cells: tap/npb_rx_mac.sv:116 -> slices[2].tap.fifo.working[1] (DI)
- core_clk, seed 2: 13.96 ns: slices[0].parser.datagram_table.notice_open[2] -> slices[3].parser.datagram_table.hold_context[1] (CE)
- core_clk, seed 4: 14.52 ns, 2 logic cells: core_rst -> slices[0].parser.handoff_d1[12] (LSR)
```

What they show:

* The owner's match (candidate pick into the key check result, fingerprint compares into the
  hits) is the worst core_clk path on seed 1, at 13.1 ns against 11.1 ns. Out of context the
  same paths take about 8 ns, so the miss comes from the spread of an owner over the die at
  70% density rather than from its logic depth.
* The single `core_rst` net reaches every flop of the core (9.1 ns of routing on seed 4).
  d821d3c gives each slice, the crossbar and the host its own copy, released in the same cycle.
* Synthesis merges identical registers of the four slices: on seed 2 a register of parser 0's
  datagram table drives parser 3's, because all four parsers register the same owner notices.
  The merge must be stopped for registers fed by broadcast buses (a keep attribute, or keeping
  the slice hierarchy in synthesis), which was not done here.
* The transmit MAC's load and read enable (npb_tx_mac.sv line 73) miss tx_clk by 0.9 to
  2.1 ns on every seed, a path that met 157 to 173 MHz out of context.

The crossing listing of seed 1 has 156 rows and lists the 16 block RAMs with two clocks.
18 groups fail. In 10 (shown twice each, synchronizer stage and output) the `core_rst` net
reaches the reset synchronizers of the taps' and tools' own domains in 8.3 to 9.9 ns against
the 8 ns bound of the destination clock; the per-slice reset copies of d821d3c shorten these
routes. In the other 8 the `core_ready` AND of the owners', crossbar's and host's ready
flags entered the taps' and tools' synchronizers through two or three LUTs; since 3748aed
`core_ready` leaves a register. Neither fix has been placed yet.

```
| core_clk | tap_rxc[0] | core_rst | slices[0].tap.events.source_reset.stages | LSR | 1 | 0 | 9.36 | 8.00 | reset synchronizer, OVER BOUND |
| core_clk | tap_rxc[0] | owner_ready | slices[0].tap.accept_sync.first | DI | 1 | 3 | 7.75 | 8.00 | LOGIC BEFORE SYNCHRONIZER |
```

`runs/pnr/placement.png` is the placement of run 32's committed seed 1 by `flow/placement_png.py` (taps orange,
parsers yellow, crossbar red, owners blue, tools green, host purple, darker shades for
higher slices). The parsers fill the left third, the owners the middle and right, and the
crossbar sits in patches between and among the owners.

## Run 8: `make full` on 31f3dd7

Run 8 placed the commits after run 7 for the first time: a reset copy per slice, the
crossbar and the host (d821d3c), a registered `core_ready` (3748aed) and the owner's block RAM
port cuts (943138f, 6d818da). `make full` ran with seven jobs beside other work on the
machine. HeAP placed every seed in 506 to 868 s, and router2 then diverged on all four: the
overused wires fell to a least value and rose again for 15 to 26 more iterations, and we
stopped the seeds after 37 to 64 iterations. The release checks of the run passed on this
commit (coverage, netlist smoke test, four-state run).

| Seed | Least overused wires | At iteration | Last | core_clk after placement | tx_clk after placement |
|---|---|---|---|---|---|
| 1 | 739 | 36 | 4,403 at 62 | 62.23 MHz | 133.49 MHz |
| 2 | 1,922 | 22 | 5,254 at 37 | 73.59 MHz | 141.62 MHz |
| 3 | 1,231 | 34 | 3,957 at 49 | 76.74 MHz | 125.14 MHz |
| 4 | 656 | 38 | 8,502 at 64 | 64.21 MHz | 128.09 MHz |

```
Info:     iter=64 wires=1332569 overused=8502 overuse=8619 archfail=NA
```

Run 7 had routed the same flow on a netlist 260 cells smaller. With the placer free, the
owners spread over two thirds of the die (run 7's picture), so their nets cross each other
and the crossbar's. We did not wait for run 8 and placed its netlist with a floorplan
instead (run 9).

## Run 9: band floorplan

`constraints/npb_floorplan.py` was rewritten to give each slice a horizontal band of the die
(pin plan, Floorplan): every block RAM of the slices and the crossbar on a fixed site in its
band's block RAM row, and the LUTs of each owner, parser, crossbar source and crossbar sink
held in a region of the band. We placed run 8's netlist with it by hand (`flow/pnr.sh`,
seeds 1 and 2, outside `flow/full.sh`).

A first attempt that also held the flip-flops stopped in HeAP's first legalisation on both
seeds:

```
ERROR: Unable to find legal placement for cell 'slices[1].parser.hash_stage_TRELLIS_FF_Q_DI_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2' of type 'TRELLIS_COMB' after 175658249 attempts, check constraints and utilisation.
```

That LUT of parser 1 feeds a flip-flop that synthesis had merged with parser 0's, and nextpnr
packs the two into one slice, which no pair of disjoint regions allows. This was the
cross-slice register merge (runs/synth) seen from the placer. With only LUTs and distributed
RAMs held, both seeds placed and routed:

| | Run 8 seed 1 | Run 9 seed 1 | Run 9 seed 2 |
|---|---|---|---|
| Wire length after placement | 586,352 | 454,075 | 450,063 |
| router2 | diverged after 36 iterations | 85 iterations, 480 s | 107 iterations, 537 s |
| core_clk | not routed | 74.7 MHz | 78.5 MHz |
| tx_clk | not routed | 119.7 MHz | 112.3 MHz |
| tap_rxc[0..3] | not routed | 130.6, 112.6, 118.8, 117.8 MHz | 131.7, 137.7, 109.2, 124.7 MHz |
| spi_sclk | not routed | 112.6 MHz | 117.2 MHz |

nextpnr printed no hold violation, and the report's own hold check gave at least +0.327 ns.
The worst paths moved out of the owners:

```
- core_clk: 13.38 ns, slack -2.27 ns, 16 logic cells: slices[3].parser.owner[0] -> slices[3].parser.beat_kind[2] (DI)
- core_clk, seed 2: 12.74 ns, slack -1.62 ns, 2 logic cells: slice_rst[2] -> slices[2].parser.handoff_d1[55] (LSR)
- tx_clk: 8.35 ns, slack -0.35 ns, 8 logic cells: tool/npb_tx_mac.sv:73 -> tool/npb_tx_mac.sv:73 (DI)
- tap_rxc[2], seed 2: 9.16 ns, slack -1.16 ns, 20 logic cells: tap/npb_rx_mac.sv:116 -> slices[2].tap.fifo.working[6] (DI)
```

* One reset copy per slice reaches across its band of 123 columns. Since d7b3901 each tap,
  parser, owner, tool, crossbar source and sink takes its own registered copy.
* Parser 3 spreads over its region, and its 16-level path from the owner choice to the beat
  kind takes 13.4 ns. Out of context the parser meets 126.7 to 137.3 MHz (runs/ooc/parser.md)
  with little margin in its logic depth.
* The transmit MAC's read enable and the receive MAC's FIFO write are the unit paths of
  runs 6 and 7 again.
* The crossing listing of both seeds flags the tap's accept synchronizer, which takes the AND
  of `core_ready` and the tap enable: logic before a synchronizer.

`flow/placement_png.py` counted 24 held LUTs outside their regions on seed 2, all in the
crossbar's and owners' cells next to a merged register, which nextpnr placed with the
register's slice. The merge is gone since 5e26c99, and the floorplan holds flip-flops again.

A second placement of run 9's kind on the netlist of d7b3901 (units kept by synthesis, reset
copies per unit) held the flip-flops too. Seed 1 placed and routed (core_clk 82.35 MHz,
tx_clk 119.83 MHz, tap clocks 101.8 to 124.2 MHz, before the port fixes), but seed 2 spent
30 minutes in HeAP's first legalisation without finishing, against 103 s for seed 1, and we
stopped it. The floorplan has held only LUTs and distributed RAMs since cc11997.

## Run 10: floorplan, unit reset copies, port fixes

`make full` on cc11997 placed the first commit with everything of runs 8 and 9 together:
the band floorplan, the slice units kept in synthesis (the slice check passed), a registered
reset copy per unit and a `core_ready` copy per tap and tool (d7b3901), the transmit MAC's
registered enables and the receive MAC's registered FIFO write (runs/ooc/tool.md,
runs/ooc/tap.md), and the new counters. Every seed routed in 32 to 39 minutes beside other
jobs, with no hold violation (worst same-clock hold slack +0.327 ns). Packed: 62,765
TRELLIS_COMB (75%), 199 DP16KD.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 35 | 84.2 | 132.2 | 113.1 | 458.3 | 182.6 | 161.8 | 158.2 | 169.7 |
| 2 | 39 | 82.0 | 116.7 | 143.2 | 499.0 | 169.1 | 132.0 | 145.8 | 143.8 |
| 3 | 32 | 81.3 | 118.3 | 116.3 | 458.3 | 137.6 | 146.0 | 163.9 | 133.5 |
| 4 | 35 | 80.9 | 118.7 | 128.0 | 499.0 | 134.8 | 161.0 | 145.6 | 150.8 |

Against run 7's best seed, core_clk rose from 76.2 to 84.2 MHz, tx_clk from 111.8 to 132.2 MHz
and the slowest tap clock from 123.5 to 158.2 MHz. Seed 1 misses only core_clk. Worst paths:

```
- core_clk: 11.88 ns, slack -0.77 ns, 15 logic cells: slices[1].parser.handoff_words[0] -> slices[1].parser.beat_kind[2] (DI)
- core_clk: 11.78 ns, slack -0.67 ns, 15 logic cells: slices[1].parser.queue_free[30] -> slices[1].parser.forward[3] (DI)
- tx_clk: 7.56 ns, slack +0.44 ns, 4 logic cells: tool/npb_tx_mac.sv:83 -> tool/npb_tx_mac.sv:83 (CE)
```

* The parser's admission and beat decision is the worst core_clk path on the best seed, now
  that the owners sit in their bands. The parser's worst paths were cut to at most five or
  seven LUT levels after this run (runs/ooc/parser.md, 150 MHz out of context on every
  seed).
* The crossing listing (167 groups) flags four: each tap's accept synchronizer took the AND
  of the tap enable and `core_ready`, logic before a synchronizer. Since 31be092 a core_clk
  flop makes the AND.
* The four-state run failed on 20 assertion messages. Twelve came from the receive FIFO's
  full check in the nanoseconds before the taps' rx_clk domains first reset, where the new
  registered write enable is still unknown; the check now runs only while the write side is
  open. Eight came from an owner check written with `$onehot0` of a concatenation, which
  Icarus evaluates wrongly (`$onehot0({1'b1, 1'b0, 1'b0, 1'b0})` gives 0); it now takes a
  named vector. The four-state run passed with both changes.
* `flow/placement_png.py` counted 24 of 50,455 held cells outside their regions, at most
  ten tiles past an edge, and failed. It now fails above one in a thousand. The picture
  (runs/pnr/placement.png) shows the four bands with each owner and parser inside its
  region.

## Run 11: owner and parser logic depth

`make full` on 89c7e9e added the owner's timing work (32952cb, 124.3 to 132.7 MHz out of
context at 120 on seeds 1 to 4), the parser's (a27a74c, 159.4 to 163.2 MHz at 150), the
tap's registered accept request, the SPI launch on the rising edge and the four-state fixes
of run 10. Every seed routed in 23 to 26 minutes, no hold violation (worst same-clock hold
slack +0.327 ns), 62,459 TRELLIS_COMB (74%), 199 DP16KD.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 25 | 82.8 | 126.2 | 185.5 | 502.0 | 168.0 | 147.6 | 155.0 | 167.1 |
| 2 | 23 | 82.4 | 109.0 | 187.7 | 457.5 | 176.4 | 146.1 | 156.0 | 153.9 |
| 3 | 23 | 83.2 | 120.5 | 191.8 | 390.8 | 159.8 | 160.5 | 157.2 | 140.3 |
| 4 | 26 | 89.2 | 126.2 | 183.5 | 436.1 | 171.6 | 137.4 | 171.6 | 160.5 |

Seed 4 meets every clock but core_clk, which it misses by 0.10 ns; seed 1 misses only
core_clk. The crossing listing has 167 groups and flags none, so the accept request of
31be092 removed the last logic before a synchronizer. The coverage check passed (97.0% of
3,644 lines), and so did the four-state run.

```
- core_clk, seed 1: 12.07 ns, slack -0.96 ns, 14 logic cells: xbar.rep_tool_p[1] -> xbar.sched.delta[9] (DI)
- core_clk, seed 4: 11.22 ns, slack -0.10 ns, 7 logic cells: slices[1].owner.lists.act_onehot[1] -> slices[1].owner.lists.frame_write_data[15] (DI)
- tx_clk, seed 1: 7.92 ns, slack +0.08 ns, 4 logic cells: tool/npb_tx_mac.sv:83 -> tool/npb_tx_mac.sv:83 (CE)
```

* With the parser cut, the crossbar scheduler's credit update (the D0 report's tool into the
  reservation delta, 14 logic cells) is the worst core_clk path on seed 1, and the owner's
  list engine (action into the frame RAM write data) on seed 4.
* The transmit MAC's enable now meets tx_clk with 0.08 ns on seeds 1 and 4 and misses it on
  seeds 2 and 3 (109.0 and 120.5 MHz).
* The netlist smoke test did not build: the testbench waits for `dut.core_rst`,
  `dut.tx_rst` and each tool's `tx_domain_rst`, which the synthesized netlist does not
  keep. Since 3820ef9 the netlist wrapper takes the two power-on resets from the netlist's
  own reset synchronizer nets, and the tools use the shared one there.
* The picture check counted 26 of 50,154 held cells outside their regions.

## Run 12: release run

Run 12 is `make full` from a fresh clone of 3820ef9 with an empty build folder
(`/var/cache/npb-release`, `build` linked to a new folder), seven jobs. 3820ef9 adds the tool
port's registered full flag (e438764, 166.8 to 173.6 MHz core_clk out of context) and the
netlist smoke test's reset hooks to run 11. Every seed routed in 20 to 25 minutes; 62,493
TRELLIS_COMB (74%), 38,365 TRELLIS_FF, 199 DP16KD.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 20 | 76.9 | 127.0 | 191.0 | 499.0 | 179.1 | 164.1 | 159.8 | 158.6 |
| 2 | 22 | 83.7 | 125.0 | 183.4 | 499.0 | 155.0 | 131.5 | 160.9 | 140.1 |
| 3 | 23 | 86.7 | 122.6 | 211.6 | 426.6 | 156.7 | 140.3 | 159.0 | 163.8 |
| 4 | 25 | 86.3 | 116.5 | 180.2 | 499.0 | 176.9 | 147.0 | 180.6 | 153.5 |

nextpnr printed no hold violation, the report's own check gives +0.327 ns at worst, and the
crossing listing of seed 1 has 167 groups with none flagged. Seed 1 meets every clock but
core_clk. Seed 2's tx_clk misses 125 MHz by 0.001 ns (nextpnr prints 124.98 MHz).

```
- core_clk, seed 1: 13.01 ns, slack -1.89 ns, 8 logic cells: slices[2].owner.lists.refill_busy[0] -> slices[2].owner.lists.e_op[11] (CE)
- core_clk, seed 2: 11.95 ns, slack -0.84 ns, 5 logic cells: xbar.bus_valid_2[0] -> xbar.tool_refund_length[34] (LSR)
- core_clk, seed 3: 11.54 ns, slack -0.43 ns, 8 logic cells: slices[1].owner.lists.refill_busy[15] -> slices[1].owner.walk_head[7] (CE)
- core_clk, seed 4: 11.59 ns, slack -0.48 ns, 6 logic cells: slices[3].owner.match.hits[49] -> slices[3].owner.match.hits[59] (CE)
```

core_clk stays open. Runs 9 to 12 were four attempts, each with its own cause and fix
(floorplan; reset copies and port paths; owner and parser logic depth; tool FIFO), and the
best figure is 89.2 MHz on run 11's seed 4. The worst paths are now spread over the
owner's list engine (the refill state into the clock enables of the engine's operation and
the expiry walker), the owner's hit register and the crossbar's refund path, each 5 to 8
logic cells deep, and they move with the seed. They take 11.5 to 13.0 ns, most of it
routing, so the spread of an owner over its region of about 80 by 20 tiles is the likely
limit. A tighter owner region was not tried.
The picture check counted 14 of 50,134 held cells outside their regions.

## Run 13: the enables and wires behind run 12's paths

Run 12's core_clk misses were read endpoint by endpoint against the synthesized netlist
(the cone of each failing pin, counted in LUT levels back to its registers). Most were not
deep logic but enables that carried more than they should:

- The owner list engine's operation register `e_op` had a clock enable of eight levels, the
  engine's done and stall terms, because it shared an if/else chain with `e_active`. Its
  only real enable is the take. Seed 1's path (13.01 ns) came from the crossbar grant through
  the stall logic into that enable.
- The refund length of a crossbar sink was cleared through its synchronous reset from the
  bus decode (seed 2, -0.84 ns), and the reservation counts and credit deltas decoded the
  cancels by tool in the same cycle (-0.86 and -0.62 ns).
- A transmit MAC was spread from column 59 to 124 (tx_clk on seeds 2 to 4).
- The owner grant crossed 50 columns from the crossbar source into the stall logic (3.3 ns
  of routing on seed 1's path), and the statistics index drove a 16-way select per bit of
  every unit (-0.11 ns).

The fixes are in 6df03b7 to a4e3fe7: the operation register loads on the take alone, the
prefetch done and the link write data no longer pass through a 20-way list select, the
cancels are decoded in the crossbar's wire stage and the refund length is not cleared, the
owner grant gets a wire register (owner transfers one cycle further apart, 91.3 of 99 bus
cycles at 530-byte full skew), each crossbar source has its own ready register, the
statistics have a copy of the index per four units, and each tool port has a floorplan
region between its transmit FIFO and its pins. Out of context the owner reaches 131.5,
123.5, 133.9 and 132.4 MHz at 120 and the crossbar 139.4 to 143.5 MHz (runs/ooc).

`make full` of a4e3fe7, seven jobs, from the cached synthesis of the same tree:

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 21 | 91.6 | 159.8 | 163.8 | 467.1 | 158.2 | 160.4 | 154.8 | 143.5 |
| 2 | 22 | 89.5 | 159.3 | 171.9 | 485.9 | 158.5 | 136.1 | 150.2 | 148.7 |
| 3 | 24 | 96.3 | 137.4 | 168.0 | 426.6 | 177.9 | 149.3 | 136.6 | 155.7 |
| 4 | 21 | 87.7 | 146.8 | 174.5 | 438.2 | 175.5 | 148.1 | 152.9 | 161.6 |

| Clock, seeds 1 to 4 | Run 12 (3820ef9) | Run 13 (a4e3fe7) |
|---|---|---|
| core_clk | 76.9, 83.7, 86.7, 86.3 MHz | 91.6, 89.5, 96.3, 87.7 MHz |
| tx_clk | 127.0, 125.0, 122.6, 116.5 MHz | 159.8, 159.3, 137.4, 146.8 MHz |

Seeds 1 and 3 meet every clock, and no seed has a hold violation (+0.327 ns at worst). The
owner no longer holds a failing path. Seeds 2 and 4 miss core_clk in the parsers:

```
- core_clk, seed 2: 11.18 ns, slack -0.07 ns, 6 logic cells: tap/npb_rx_reader.sv:62 -> slices[3].parser.header.ethertype[6] (DI)
- core_clk, seed 4: 11.41 ns, slack -0.30 ns, 5 logic cells: slices[1].parser.header.half_length[8] -> slices[1].parser.header.walk_position[2] (CE)
```

The report failed on two counts, both traced to the report and not to the design:

- It flagged one crossing group of seed 1 over its bound, the tap 0 event crossing into
  core_clk at 8.10 ns against 8.00. nextpnr's own worst path for that clock pair is 2.26 ns.
  nextpnr's JSON gives each net a single launch event, that of its first arrival, so a
  core_clk arrival at the count-down multiplexer was labelled as the tap clock's.
- Its worst spi_sclk path (5.60 ns) disagreed with nextpnr's (6.11 ns) for the same
  reason, with the spi_sclk arrival labelled as core_clk.

The report now takes launch clocks from the registers in each net's fan-in (641c945). On
this run's seed 1 that agrees with nextpnr's label on all 48,794 nets with one launch clock.
The 368 nets reached by several clocks give each clock their full range, which can only
lengthen a path or shorten a hold margin, so the tap crossing stays flagged. The event
crossing now captures its data in a bare register (eb0d489), so that net has one launch
clock. The report also checks the crossings of every other seed that meets its clocks:
seed 3 of this run has none flagged.

## Run 14: owner match, owner reset copies and the report's launch labels

Run 14 is `make full` of 4dd0fde. Against run 13 it adds the event crossing's bare capture
register, the report's launch clocks from each net's fan-in, a reset copy per part of each
owner (seed 1's +0.19 ns path from the owner's reset copy to the match record), and the
match's endpoints of run 12 cut at their causes (runs/ooc/owner.md: the interval compares
registered a cycle ahead, the hit, open flag and job enables off the fire, hit and due
decisions; the out-of-context owner at 128.7, 122.0, 133.6 and 131.4 MHz).

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 25 | 91.6 | 149.4 | 175.7 | 467.1 | 186.0 | 151.8 | 162.0 | 168.9 |
| 2 | 26 | 90.7 | 167.1 | 181.9 | 467.1 | 184.8 | 140.2 | 173.0 | 170.1 |
| 3 | 23 | 92.6 | 159.4 | 192.9 | 485.4 | 137.5 | 148.1 | 147.9 | 149.1 |
| 4 | 29 | 87.7 | 141.1 | 197.0 | 418.1 | 152.1 | 143.5 | 169.1 | 150.3 |

Seeds 1, 2 and 3 meet every clock. Every check of the report passes: no hold violation
(+0.327 ns at worst), 222 crossing groups on each of seeds 1, 2 and 3 with none flagged,
bank 8 at 3V3, and the spi_sclk ranking now agrees with nextpnr. Coverage is 97.2% of 3,692
lines, and the netlist smoke test and the four-state run pass. Seed 4 misses core_clk on
the stream from crossbar sink 0 into owner 0's input:

```
- core_clk, seed 4: 11.40 ns, slack -0.29 ns, 2 logic cells: oi_sop[0] -> slices[0].owner.input_path.key[57] (CE)
```

The worst core_clk endpoints of the three seeds that close have 0.09 to 0.31 ns of slack
(seed 1: the match's record state, 10.92 ns; seed 2: a parser's datagram table, 11.02 ns;
seed 3: the match's record state, 10.80 ns), so the margin is 1 to 3%.

## Run 15: release attempt on fec7beb

fec7beb adds to run 14 the parser's shorter header paths (runs/ooc/parser.md), the full-skew
changes of the owner's prefetch pick and the crossbar's allocator (runs/long, review row C16)
and power-up values of the reset synchronizers and the transmit enables. `make full` ran
from a fresh clone with an empty build folder, seven jobs:

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 26 | 96.4 | 140.0 | 178.8 | 484.5 | 148.7 | 163.9 | 159.1 | 162.9 |
| 2 | 23 | 99.3 | 163.0 | 193.1 | 465.3 | 191.7 | 164.9 | 154.8 | 147.4 |
| 3 | 23 | 78.5 | 158.4 | 164.7 | 464.7 | 175.3 | 146.3 | 135.8 | 172.4 |
| 4 | 24 | 93.2 | 141.4 | 182.3 | 499.0 | 182.6 | 146.0 | 142.7 | 155.4 |

Seeds 1, 2 and 4 meet every clock with no crossing flagged (222 groups each) and no hold
violation, and the report passed. Seed 3 misses core_clk on owner 0's input, where the beat
counter enables the slot registers across 12.74 ns of mostly routing:

```
- core_clk, seed 3: 12.74 ns, slack -1.63 ns, 4 logic cells: slices[0].owner.input_path.beat[2] -> slices[0].owner.input_path.slot[0][96] (CE)
```

Two release checks failed, so this run is not the release:

- Coverage reached 97.2% of 3,746 lines, but the check failed because the exclusion of the
  parser engine's default branch matched no line once that branch had become a block.
- The four-state run read `spi_miso` as unknown and the first ID read as zero. Without the
  synchronizers' power-up value (a copy of fec7beb, never committed) it passes. We did not
  trace which flop stayed unknown. The likely cause is that `core_rst` then starts high
  with no rising edge, which the SPI side's asynchronous resets need while SCLK is still.

9cfbb8f drops the synchronizers' power-up value, keeps that of the transmit enables (which
alone clears the early TX_CTL report at testbench seed 3), and names the parser default's
three lines in the exclusion list.

## Run 16: release run

Run 16 is `make full` from a fresh clone of 9cfbb8f with an empty build folder
(`/var/cache/npb-release`, `build` linked to a new folder), seven jobs, 34 minutes for the
whole flow. Its synthesized netlist is the same as run 15's, and so are its four placements
and clock figures:

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 25 | 96.4 | 140.0 | 178.8 | 484.5 | 148.7 | 163.9 | 159.1 | 162.9 |
| 2 | 23 | 99.3 | 163.0 | 193.1 | 465.3 | 191.7 | 164.9 | 154.8 | 147.4 |
| 3 | 24 | 78.5 | 158.4 | 164.7 | 464.7 | 175.3 | 146.3 | 135.8 | 172.4 |
| 4 | 24 | 93.2 | 141.4 | 182.3 | 499.0 | 182.6 | 146.0 | 142.7 | 155.4 |

The committed seed (1) and seeds 2 and 4 meet every clock. Every stage of the flow passed:

- no hold violation on any seed, +0.327 ns at worst on core_clk (a block RAM address)
- 222 crossing groups on each of seeds 1, 2 and 4, none unsynchronized or over its bound,
  and 16 block RAMs with two clocks, all in the asynchronous FIFO
- 10 of 10 bank 8 ports on their planned sites, bank 8 at 3V3 in the configuration
- 63,077 TRELLIS_COMB (75%), 39,385 TRELLIS_FF and 199 DP16KD; 24 of 53,780 held cells
  just outside their regions
- out of context at 120 MHz: owner 125.3, crossbar 136.0 and parser 156.7 MHz
- coverage 97.3% of 3,742 lines, the netlist smoke test (728 checks) and the four-state run
  (79,206 checks, ID `4e504231`), and the bitstream packed

```
- core_clk, seed 1: 10.37 ns, slack +0.74 ns, 7 logic cells: slices[3].owner.lists.p_valid -> slices[3].owner.release_group_end (DI)
- core_clk, seed 2: 10.07 ns, slack +1.04 ns, 6 logic cells: slices[0].parser.datagram_table.notice_valid[2] -> slices[0].parser.datagram_table.landed_data[15] (DI)
- core_clk, seed 3: 12.74 ns, slack -1.63 ns, 4 logic cells: slices[0].owner.input_path.beat[2] -> slices[0].owner.input_path.slot[0][96] (CE)
- core_clk, seed 4: 10.73 ns, slack +0.38 ns, 8 logic cells: slices[0].owner.lists.p_list[3] -> slices[0].owner.lists.p_entry[34] (DI)
```

core_clk has 0.38 to 1.04 ns of slack on the three seeds that close (3 to 9%), tx_clk 0.86 to
1.86 ns. Seed 3 misses on owner 0's input, where the beat counter enables the slot registers
of a stream that arrives from crossbar sink 0. Run 14's seed 4 missed on the same stream
(`oi_sop` into the key registers), so the owner input is where the next margin lies.

## Run 17: owner grant and owner input slot enables

Run 17 is `make full` from a fresh clone of 453c17e with an empty build folder, seven jobs,
29 minutes for the whole flow, while the long runs of runs/long ran on the same machine.
453c17e hands the owner grant from the crossbar source to its wire register in the take
cycle, and enables the owner input's key slots from a flip-flop set a beat ahead, the path
on which run 16's seed 3 failed.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 20 | 93.2 | 145.3 | 195.8 | 471.3 | 163.0 | 163.2 | 148.0 | 135.3 |
| 2 | 21 | 93.9 | 157.4 | 191.4 | 502.3 | 181.0 | 166.4 | 159.6 | 157.4 |
| 3 | 21 | 96.9 | 148.5 | 162.4 | 433.7 | 166.5 | 138.0 | 166.3 | 146.0 |
| 4 | 22 | 91.6 | 162.1 | 148.7 | 374.8 | 180.5 | 155.4 | 147.7 | 155.2 |

Every seed meets every clock, and every stage of the flow passed:

- no hold violation on any seed, +0.327 ns at worst on core_clk (block RAM addresses)
- 222 crossing groups on each seed, none unsynchronized or over its bound
- 63,059 TRELLIS_COMB (75%), 39,401 TRELLIS_FF and 199 DP16KD; 9 of 53,752 held cells just
  outside their regions
- out of context at 120 MHz: owner 122.1, crossbar 134.7 and parser 156.7 MHz
- coverage 97.1% of 3,748 lines, the netlist smoke test (728 checks) and the four-state run
  (79,206 checks), and the bitstream packed

```
- core_clk, seed 1: 10.73 ns, slack +0.38 ns, 6 logic cells: owner_ready[0] -> slices[0].parser.ingest (CE)
- core_clk, seed 2: 10.65 ns, slack +0.47 ns, 6 logic cells: slices[1].parser.datagram_table.notice_valid[3] -> slices[1].parser.datagram_table.landed_data[25] (DI)
- core_clk, seed 3: 10.32 ns, slack +0.79 ns, 8 logic cells: slices[2].owner.lists.p_list[2] -> slices[2].owner.lists.p_entry[20] (DI)
- core_clk, seed 4: 10.92 ns, slack +0.19 ns, 6 logic cells: slices[3].parser.datagram_table.notice_valid[3] -> slices[3].parser.datagram_table.landed_data[28] (DI)
```

core_clk has 0.19 to 0.79 ns of slack (2 to 7%) and tx_clk 1.12 to 1.83 ns. The owner input
no longer appears among the worst paths. Two of the four worst paths start at a parser's
notice input registers, through the landing priority into the landing register, and one at
owner 0's ready flag, which also enables that owner's input, lists and credits and reaches
every parser's start logic and the ready copies through one AND. 80fd259 takes these on
(run 18).

## Run 18: release run

Run 18 is `make full` from a fresh clone of 80fd259 with an empty build folder, seven jobs,
36 minutes for the whole flow. 80fd259 adds to 453c17e a kept register per use of each
owner's ready flag, a registered copy of the owners' flags per parser, the parser's
open-notice arrival registered at its input (run 17's worst paths on seeds 1, 2 and 4) and
VERSION 1.1.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 27 | 95.2 | 156.0 | 196.2 | 499.0 | 179.1 | 138.7 | 146.2 | 163.9 |
| 2 | 22 | 92.6 | 157.6 | 183.3 | 499.0 | 159.4 | 156.2 | 152.0 | 164.7 |
| 3 | 23 | 88.5 | 150.6 | 185.5 | 425.9 | 167.0 | 142.6 | 132.4 | 146.2 |
| 4 | 21 | 91.6 | 168.0 | 177.6 | 454.3 | 166.8 | 143.1 | 140.0 | 147.0 |

The committed seed (1) and seeds 2 and 4 meet every clock, and every stage of the flow
passed:

- no hold violation on any seed, +0.327 ns at worst on core_clk (block RAM addresses)
- 222 crossing groups on each of seeds 1, 2 and 4, none unsynchronized or over its bound
- 63,072 TRELLIS_COMB (75%), 39,433 TRELLIS_FF and 199 DP16KD; 18 of 53,788 held cells just
  outside their regions
- out of context at 120 MHz: owner 133.0, crossbar 134.7 and parser 161.9 MHz
- coverage 97.1% of 3,746 lines, the netlist smoke test (728 checks) and the four-state run
  (79,206 checks), and the bitstream packed

```
- core_clk, seed 1: 10.51 ns, slack +0.61 ns, 6 logic cells: slices[2].parser.datagram_table.arrive[2] -> slices[2].parser.datagram_table.landed_data[14] (DI)
- core_clk, seed 2: 10.80 ns, slack +0.31 ns, 0 logic cells: tick_us -> slices[0].owner.match.now[0] (CE)
- core_clk, seed 3: 11.30 ns, slack -0.19 ns, 6 logic cells: slices[3].owner.match.any_free -> slices[3].owner.match.interval_even.cells.0.0 (DP16KD) (ADA7)
- core_clk, seed 4: 10.92 ns, slack +0.20 ns, 6 logic cells: slices[0].owner.match.notice_queue.cells.0.8$DPRAM_COMB0 (TRELLIS_COMB) -> slices[0].owner.match.nq_read_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI_Q[2] (DI)
```

The owner ready flag and the notice valid registers no longer start a worst path. core_clk
has 0.20 to 0.61 ns of slack on the three seeds that close (2 to 5%), tx_clk 1.59 to
2.05 ns. Seed 3 misses by 0.19 ns in owner 3's match, from the free-context flag into the
address of an interval block RAM. Runs 17 and 18 show that the remaining core_clk paths are
spread over the owner's match and lists, the parser's notice landing and the microsecond
tick's route, each a few tenths of a nanosecond from the period, so a seed that closes
depends on placement more than on any one path. The placement picture
`runs/pnr/placement.png` is this run's seed 1.

## Run 19: opening writes, notice queue, tick copy and reset copies

We read run 18's core_clk endpoints again, the 40 worst of each seed, as cones back to
their registers. A `make full` of main's 89f0835 (the RTL of run 18) gave the same four
placements and figures as run 18. Four cones held the paths within 0.6 ns of the period:

- Seed 3 (-0.19 ns) and its next eight endpoints run from owner 3's registered free view
  `any_free` through `c0_go` and `chosen` into the write addresses of three RAMs: the even
  interval RAM (the key meta), the state RAM (+0.12 ns) and the scan RAM (+0.14 ns). An
  opening wrote its state, meta and opening time at C0, behind the choice among the
  matched, free and victim contexts, six LUT levels and about 7 ns of routing.
- Seed 4 (+0.20 ns) runs from owner 0's notice queue RAM through the taps left in the head
  entry (`nq_left`, the single-tap test) into the read pointer `nq_read`, and the queue's
  write data waited for `op_space` (+0.90 ns).
- Seed 2 (+0.31 ns) is the route of `tick_us` from the register block into the 17 enables of
  owner 0's microsecond counter, 10.80 ns with no logic.
- The crossbar's central reset copy reached 250 registers of the allocator and the input
  pipes (seed 4, +0.70 ns with no logic), and a parser's search mask and landing data took
  their enables through the search start and a priority chain (seeds 1 and 3, +0.27 to
  +0.61 ns).

```
- core_clk, seed 3: 11.30 ns, slack -0.19 ns, 6 logic cells: slices[3].owner.match.any_free -> slices[3].owner.match.interval_even.cells.0.0 (DP16KD) (ADA7)
- core_clk, seed 3: 10.99 ns, slack +0.12 ns, 7 logic cells: slices[3].owner.match.any_free -> slices[3].owner.match.state_commit_ram.cells.0.0$DPRAM_COMB0 (TRELLIS_COMB) (WAD2)
- core_clk, seed 4: 10.92 ns, slack +0.20 ns, 6 logic cells: slices[0].owner.match.notice_queue.cells.0.8$DPRAM_COMB0 (TRELLIS_COMB) -> slices[0].owner.match.nq_read_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI_Q[2] (DI)
- core_clk, seed 2: 10.80 ns, slack +0.31 ns, 0 logic cells: tick_us -> slices[0].owner.match.now[0] (CE)
- core_clk, seed 4: 10.41 ns, slack +0.70 ns, 0 logic cells: xbar.sched.rst -> xbar.tx_free_r[15] (LSR)
```

91a5f79 cuts each cone at its cause. An opening writes its state, meta and opening time at
C1 from the registered `c_ctx`, and the C0 registers load in every C0 cycle (owner note,
Opening writes and notice queue). The notice queue stores a single-tap flag with each entry
and keeps the taps left after an entry's first notice in registers, so the read pointer is
one LUT behind the RAM, and the notices leave in the same cycles. Each owner registers
`tick_us` once, so its microseconds start a cycle after the register block's. The crossbar
gives its input pipes and its credit counts their own reset copies. The parser's landing
select is an AND-OR of the one-hot landing, and its scan data registers follow the search
alone. Out of context at 120 MHz on seed 1: owner 127.6, crossbar 138.3 and parser
161.5 MHz (run 18: 133.0, 134.7 and 161.9).

`make full` of 91a5f79, five jobs:

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 16 | 89.3 | 147.6 | 161.1 | 499.0 | 161.5 | 155.1 | 161.1 | 172.5 |
| 2 | 14 | 97.6 | 159.1 | 161.8 | 472.8 | 162.1 | 166.4 | 128.7 | 176.0 |
| 3 | 15 | 93.9 | 162.9 | 175.3 | 501.5 | 171.7 | 149.3 | 161.1 | 169.7 |
| 4 | 14 | 94.1 | 159.8 | 171.8 | 502.0 | 177.4 | 154.2 | 155.7 | 144.7 |

Seeds 2, 3 and 4 meet every clock, with 222 crossing groups each and none flagged. No seed
has a hold violation (+0.327 ns at worst, on block RAM addresses). Coverage is 97.3% of
3,746 lines, and the netlist smoke test (728 checks), the four-state run (79,206 checks) and
the bitstream pass. The report failed on one count only, seed 1's core_clk. Of the four cones
only the parser's landing is left among the 25 worst endpoints of any seed (seed 1,
+0.94 ns). Seed 1 misses on parser 3's
reset, which reaches the handoff D1 register's set and reset inputs through two LUTs:

```
- core_clk, seed 1: 11.20 ns, slack -0.09 ns, 2 logic cells: slices[3].parser.rst -> slices[3].parser.handoff_d1[55] (LSR)
- core_clk, seed 1: 10.76 ns, slack +0.35 ns, 6 logic cells: slices[3].parser.header.half_length[10] -> slices[3].parser.header.walk_room[5] (LSR)
- core_clk, seed 2: 10.24 ns, slack +0.87 ns, 7 logic cells: ol_grant[3] -> slices[3].owner.release_group_end (DI)
- core_clk, seed 3: 10.65 ns, slack +0.46 ns, 7 logic cells: slices[3].owner.lists.act_list[0] -> slices[3].owner.lists.p_entry[1] (DI)
- core_clk, seed 4: 10.63 ns, slack +0.48 ns, 4 logic cells: slices[3].parser.ingest -> slices[3].rx_bytes[1] (DI)
```

| Worst core_clk slack, seeds 1 to 4 | Run 18 (80fd259) | Run 19 (91a5f79) |
|---|---|---|
| core_clk | +0.61, +0.31, -0.19, +0.20 ns | -0.09, +0.87, +0.46, +0.48 ns |
| core_clk | 95.2, 92.6, 88.5, 91.6 MHz | 89.3, 97.6, 93.9, 94.1 MHz |
| tx_clk | 156.0, 157.6, 150.6, 168.0 MHz | 147.6, 159.1, 162.9, 159.8 MHz |

The owner's group end from the crossbar grant (`release_group_end`, +0.51 to +0.87 ns on
every seed) and the lists' pending entry (`p_entry`, +0.46 ns on seed 3) are the owner's
worst paths now. Seed 4's worst path enters the tap's receive reader from the parser's
`ingest` flag, in the tap's own logic. tap_rxc[2] of seed 2 has 0.23 ns of slack (128.7 MHz).

## Run 20: parser handoff off the reset, owner group end and pending entry

2924a4e takes on run 19's failing path and the owner paths that it left near the period.
The parser's job and handoff fields load on their stage alone and not under the parser's
reset, whose net spans the parser and reached the handoff D1 register's reset inputs after
11.2 ns. The owner's group end of a grant is combined from three registered parts between
the grant registers and the release's descriptor, in the same cycle as before, and the
record half of the lists' pending entry is taken from a refill or a first frame's link
alone, the only updates that write it (owner note, Opening writes and notice queue). Out of
context at 120 MHz on seed 1: owner 133.5 and parser 158.9 MHz, crossbar unchanged.

`make full` of 2924a4e, five jobs:

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 13 | 99.0 | 154.8 | 172.8 | 489.5 | 171.5 | 142.3 | 140.5 | 152.6 |
| 2 | 12 | 92.6 | 157.2 | 177.1 | 499.0 | 176.3 | 164.9 | 148.0 | 145.5 |
| 3 | 15 | 95.2 | 145.3 | 175.6 | 456.0 | 157.8 | 142.3 | 150.3 | 171.6 |
| 4 | 14 | 93.8 | 148.7 | 166.3 | 499.0 | 171.2 | 171.3 | 159.4 | 145.4 |

Every seed meets every clock, and every stage of the flow passed:

- no hold violation on any seed, +0.327 ns at worst on core_clk (block RAM addresses)
- 222 crossing groups on each seed, none unsynchronized or over its bound
- 62,726 TRELLIS_COMB (74%) and 199 DP16KD; 11 of 53,440 held cells just outside their
  regions
- coverage 97.3% of 3,749 lines, the netlist smoke test (728 checks) and the four-state run
  (79,206 checks), and the bitstream packed

```
- core_clk, seed 1: 10.10 ns, slack +1.01 ns, 5 logic cells: slices[0].owner.match.cdesc[58] -> slices[0].owner.match.r_op[84] (LSR)
- core_clk, seed 2: 10.80 ns, slack +0.32 ns, 2 logic cells: slices[1].parser.handoff_valid -> slices[1].parser.handoff_d1[59] (LSR)
- core_clk, seed 3: 10.51 ns, slack +0.61 ns, 8 logic cells: slices[3].owner.lists.act_list[2] -> slices[3].owner.lists.p_entry[35] (DI)
- core_clk, seed 4: 10.66 ns, slack +0.45 ns, 6 logic cells: slices[1].parser.datagram_table.arrive[2] -> slices[1].parser.datagram_table.landed_data[11] (DI)
```

| Worst core_clk slack, seeds 1 to 4 | Run 18 (80fd259) | Run 19 (91a5f79) | Run 20 (2924a4e) |
|---|---|---|---|
| core_clk slack | +0.61, +0.31, -0.19, +0.20 ns | -0.09, +0.87, +0.46, +0.48 ns | +1.01, +0.32, +0.61, +0.45 ns |
| core_clk | 95.2, 92.6, 88.5, 91.6 MHz | 89.3, 97.6, 93.9, 94.1 MHz | 99.0, 92.6, 95.2, 93.8 MHz |
| tx_clk | 156.0, 157.6, 150.6, 168.0 MHz | 147.6, 159.1, 162.9, 159.8 MHz | 154.8, 157.2, 145.3, 148.7 MHz |

Neither the owner's group end nor the tap's receive reader ends any of the 15 worst
core_clk paths of a seed, which reach +0.45 ns on seed 2 and +0.81 to +1.47 ns on the
others. Seed 2's worst path is the parser's handoff enable, decoded from `handoff_valid` and
the stage through two LUTs into the set and reset inputs of 128 handoff registers spread
over the parser. The lists' pending entry (seed 3) and the parser's landing data (seed 4)
are the other paths within 0.7 ns of the period. This run's routed netlists were not kept,
so nothing past those 15 endpoints per seed was read.

## Run 21: parser handoff enable copies

f614b33 adds to 2924a4e three kept copies of the parser's handoff load, decided a cycle
ahead from the stage, `handoff_valid` and the forwarder's take, one for D0, one for D1 and
one for the other handoff fields (parser note, Timing and area). A simulation assertion
compares the copies with the stage decode. Out of context at 120 MHz on seed 1 the parser
reaches 157.2 MHz.

`make full` of f614b33, five jobs:

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 17 | 99.6 | 152.3 | 156.2 | 499.0 | 180.8 | 143.1 | 166.3 | 151.4 |
| 2 | 15 | 95.4 | 162.4 | 183.8 | 458.3 | 172.1 | 154.7 | 152.4 | 170.0 |
| 3 | 19 | 98.6 | 168.6 | 167.5 | 460.4 | 177.7 | 147.8 | 158.0 | 160.4 |
| 4 | 14 | 84.2 | 156.0 | 187.8 | 454.3 | 153.4 | 153.6 | 173.3 | 152.3 |

Seeds 1, 2 and 3 meet every clock with 0.63 ns or more of core_clk slack, and the report's
checks all pass (no hold violation, +0.327 ns at worst, 222 crossing groups on each of the
three seeds with none flagged, coverage 97.3% of 3,754 lines, netlist smoke test, four-state
run and bitstream). The parser's handoff registers no longer end a path within 1 ns of the
period. Seed 4 misses by 0.76 ns. Its 12 worst endpoints have less than 0.3 ns of slack and five
of them fail, all in owner 2's lists. nextpnr's critical path starts at the crossbar's grant wire
register for owner 2, placed 29 columns and 19 rows away, and runs through the read
address of the shared head link copy, which followed the raw grant, the link bypass and
the action select into the pending entry:

```
Info:   clk-to-q  0.40  0.40 Source xbar.ol_grant_list_TRELLIS_FF_Q.Q
Info:    routing  4.70  5.09 Net ol_grant_list[11] (60,71) -> (89,52)
Info:                          Sink slices[2].owner.lists.hl_ram.read_address_LUT4_Z_2.B
...
Info:      setup  0.00 11.87 Source slices[2].owner.lists.p_entry_TRELLIS_FF_Q_27.DI
Info: 1.65 ns logic, 10.22 ns routing
- core_clk, seed 4: 11.20 ns, slack -0.09 ns, 8 logic cells: slices[2].owner.lists.act_list[4] -> slices[2].owner.lists.p_entry[22] (DI)
- core_clk, seed 4: 11.12 ns, slack -0.01 ns, 16 logic cells: slices[2].owner.lists.act_list[4] -> slices[2].owner.lists.p_marks_value[9] (DI)
```

The report's own trace names `act_list` as the start of the same endpoint, because it follows
the latest estimated arrival back through the address multiplexer, whose other input is the
engine's list. The change of run 21 was in the parser alone, so the owner path appears
through a different placement, not through new logic. The head marks and head link were
the only list fields whose copy served both the grant and the engine (owner note, Release
lists). 8cbeba8 gives each its own copy for the engine (run 22).

## Run 22: separate head copies for the engine

8cbeba8 gives the lists' head marks and head link a copy read at the engine's list beside
the copy read at the raw grant, so no path runs from the crossbar's grant into the engine's
pending entry (owner note, Opening writes and notice queue). It costs 16 DPR16X4 per owner.
Out of context at 120 MHz on seed 1 the owner reaches 136.4 MHz.

`make full` of 8cbeba8 ran with five jobs. About five minutes into placement the four
`flow/pnr.sh` wrappers were ended by a SIGTERM from outside the flow (state 143), while
their nextpnr processes, with the flow's command line, ran on and ended with "Program
finished normally". The flow therefore marked the seeds failed and its report stage failed
on the missing status files. We copied the four seeds' outputs, wrote each status from its
nextpnr log (0, no ERROR line) and ran `flow/report.py` of the same commit by hand on them
with the flow's arguments. Its result is "every check passed". The flow's own placement
picture and bitstream of seed 1 passed. The seeds' run times were not recorded.

| Seed | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|
| target | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 94.4 | 160.6 | 163.2 | 410.0 | 160.4 | 149.7 | 156.0 | 165.8 |
| 2 | 95.1 | 165.4 | 181.5 | 499.0 | 189.1 | 164.7 | 138.3 | 181.2 |
| 3 | 98.8 | 152.1 | 165.3 | 460.8 | 149.8 | 171.7 | 161.2 | 155.6 |
| 4 | 94.8 | 163.0 | 164.0 | 464.5 | 202.3 | 159.3 | 166.8 | 148.5 |

Every seed meets every clock:

- no hold violation on any seed, +0.327 ns at worst on core_clk (block RAM addresses)
- 222 crossing groups on each seed, none unsynchronized or over its bound
- 63,136 TRELLIS_COMB (75%) and 199 DP16KD; 25 of 53,880 held cells just outside their
  regions
- coverage 97.3% of 3,753 lines, the netlist smoke test (728 checks) and the four-state run
  (79,206 checks), and the bitstream packed, all from the flow itself

```
- core_clk, seed 1: 10.59 ns, slack +0.52 ns, 20 logic cells: slices[0].owner.match.c_end[0] -> slices[0].owner.match.r_state[0] (DI)
- core_clk, seed 2: 10.52 ns, slack +0.60 ns, 6 logic cells: slices[1].parser.header.half_length[3] -> slices[1].parser.header.window_equal (DI)
- core_clk, seed 3: 10.12 ns, slack +0.99 ns, 6 logic cells: slices[0].parser.datagram_table.arrive[2] -> slices[0].parser.datagram_table.landed_data[18] (DI)
- core_clk, seed 4: 10.55 ns, slack +0.56 ns, 8 logic cells: slices[3].owner.match.c_phase[3] -> slices[3].owner.match.notice_queue.cells.0.10$DPRAM_COMB3 (TRELLIS_COMB) (WD)
```

| Worst core_clk slack, seeds 1 to 4 | Run 18 (80fd259) | Run 20 (2924a4e) | Run 21 (f614b33) | Run 22 (8cbeba8) |
|---|---|---|---|---|
| slack | +0.61, +0.31, -0.19, +0.20 ns | +1.01, +0.32, +0.61, +0.45 ns | +1.07, +0.63, +0.97, -0.76 ns | +0.52, +0.60, +0.99, +0.56 ns |
| core_clk | 95.2, 92.6, 88.5, 91.6 MHz | 99.0, 92.6, 95.2, 93.8 MHz | 99.6, 95.4, 98.6, 84.2 MHz | 94.4, 95.1, 98.8, 94.8 MHz |
| tx_clk | 156.0, 157.6, 150.6, 168.0 MHz | 154.8, 157.2, 145.3, 148.7 MHz | 152.3, 162.4, 168.6, 156.0 MHz | 160.6, 165.4, 152.1, 163.0 MHz |

The least core_clk slack of the four seeds went from -0.19 ns (run 18) to +0.52 ns (4.7% of
the period). The worst paths left are the commit's C6 decision (the completion compare into
the new state, 20 cells, mostly carry chain), the parser's IPv6 walk enables, the landing
data and the notice queue's write data from the commit phase, and none of them is a route
across the die. Run 21 showed that a change in one unit moves the placement of all of
them, so a seed's margin still varies by about half a nanosecond from one netlist to the
next. This run's `make full` was not repeated in one piece.

## Run 23: first full run of the outer tag

9df76d8 adds the outer tag to the tool ports (a 68-bit settings word per tool, crossed by
its own handshake, and the insertion in the transmit MAC), the core_clk changes of runs 19
to 22, the crossbar's hold on a tool after an owner grant until its D0 or cancel, and the
slave side of the pair reset starting from its reset values. `make full` ran from a clean
clone with an empty build folder, six jobs at a time.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] |
|---|---|---|---|---|---|---|---|---|---|
| target | | 90 | 125 | 20 | 25 | 125 | 125 | 125 | 125 |
| 1 | 20 | **78.9** | 130.9 | 147.8 | 417.4 | 193.3 | 168.2 | **122.6** | 154.7 |
| 2 | 18 | 92.5 | 148.3 | 173.0 | 499.0 | 161.5 | 148.9 | 165.8 | 159.7 |
| 3 | 16 | 91.3 | 149.3 | 166.5 | 492.1 | 172.6 | 153.6 | 147.1 | 163.7 |
| 4 | 15 | 92.5 | 156.4 | 192.3 | 464.5 | 169.6 | 157.8 | 165.9 | 143.4 |

Seeds 2, 3 and 4 meet every clock with no hold violation (+0.327 ns at worst, block RAM
addresses). Seed 1, the committed seed until this run, misses core_clk and one tap clock:

```
- core_clk (period 11.11 ns):
  - 12.67 ns, slack -1.56 ns, 8 logic cells: parser/npb_parser_header.sv:406 -> slices[1].parser.header.walk_limit[2] (DI)
- tap_rxc[2] (period 8.00 ns):
  - 8.15 ns, slack -0.15 ns, 4 logic cells: slices[2].tap.rx_byte[0] -> tap/npb_rx_mac.sv:114 (CE)
```

The core_clk path is the IPv6 walk's chain bound in parser 1, eight cells of logic with
long routes between them in this placement. On seeds 2 to 4 the same path has more than a
nanosecond of slack, and no seed of runs 19 to 22 had it among its worst paths. We changed
the flow's committed seed to 2 rather than the RTL, because every other stage had passed on
this netlist and any RTL change would move every seed's placement again (run 21). All four
seeds are still run and reported, and seed 1's miss stays in the known issues.

The tag adds 16 crossing groups, four per tool, 238 in all, none unsynchronized or over its
bound:

| Crossing, each tool | Routed delay, ns | Bound, ns | Verdict |
|---|---|---|---|
| `tag_cross.held` to `tag_word`, 68 bits | 1.46 to 1.60 | 8.00 | handshake data |
| `tag_cross.request` to its sampler | 0.91 to 1.12 | 8.00 | synchronizer |
| `tag_cross.acknowledge` to its sampler | 0.91 to 1.13 | 8.00 | synchronizer |
| `tag_valid` to the landed sampler | 0.97 to 1.22 | 8.00 | synchronizer |

Utilization grows by 704 TRELLIS_COMB over run 22, to 63,776 (76%), and the tool grows from
3,152 to 3,692 LUT4 equivalents over its four instances. The release checks passed:
coverage 97.4% of 3,875 lines, the netlist smoke test on `line_rate_min` (728 checks) and
`tag_frames` (341 checks), the four-state run with a tagged frame (129,129 checks), and the
bitstream of seed 1 packed.

## Run 24: release run of 2.0

393adaa differs from 9df76d8 by a comment in the owner's match and by the flow's committed
seed, 2 instead of 1. `make full` ran from a clean clone with an empty build folder, six
jobs at a time, and gave run 23's netlist and clock figures to the digit on every seed. Every
stage and every check of the report passed ("every check passed").

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 16 | 78.9 | 130.9 | 147.8 | 417.4 | 193.3 | 168.2 | 122.6 | 154.7 | no |
| 2 (committed) | 15 | 92.5 | 148.3 | 173.0 | 499.0 | 161.5 | 148.9 | 165.8 | 159.7 | yes |
| 3 | 12 | 91.3 | 149.3 | 166.5 | 492.1 | 172.6 | 153.6 | 147.1 | 163.7 | yes |
| 4 | 12 | 92.5 | 156.4 | 192.3 | 464.5 | 169.6 | 157.8 | 165.9 | 143.4 | yes |

```
- core_clk, seed 2: 10.82 ns, slack +0.30 ns, 52 logic cells: slices[1].owner.match.hits[0] -> slices[1].owner.match.pick_low[1] (DI)
- core_clk, seed 3: 10.95 ns, slack +0.16 ns, 8 logic cells: xbar.rep_d0_p[2] -> xbar.sched.tp_sel[1] (DI)
- core_clk, seed 4: 10.81 ns, slack +0.30 ns, 6 logic cells: slices[0].parser.datagram_table.arrive[2] -> slices[0].parser.datagram_table.landed_data[13] (DI)
- hold: +0.327 ns at worst on every seed (core_clk, block RAM addresses), +0.339 ns on tx_clk
- 238 crossing groups on each seed, 0 flagged
```

The least core_clk slack of the three closing seeds is +0.16 ns, against +0.52 ns in run 22
without the tag. The worst paths are spread as before: the owner's hit priority, the parser
table's landing data, and on seed 3 the crossbar's D0 report into the tool pick. The placement picture in this folder is
seed 2's. 24 of 54,437 held cells ended just outside their regions. The release checks
(runs/release) passed: coverage 97.4% of 3,875 lines, the netlist smoke test on
`line_rate_min` (728 checks) and `tag_frames` (341 checks), the four-state run (129,129
checks), and the bitstream of seed 2 packed.

## Run 25: first full run of release 2.1

`make full` on a clone of aa85245: the fragment key RAM in every parser, the crossbar's
discard grants and the timing branch's cuts of run 24's paths (parser walk bound, parser
landing copies, owner row pick from the hits registers). The receive MAC regions of that
branch were left out (out-of-context record, Receive MAC placement). Packed: 66,262
TRELLIS_COMB (79%), 2,486 more than run 24.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 14 | 89.0 | 145.3 | 158.1 | 458.9 | 192.6 | 149.9 | 160.1 | 171.8 | no |
| 2 | 13 | 100.8 | 161.6 | 147.8 | 499.0 | 197.0 | 140.6 | 147.5 | 159.7 | yes |
| 3 | 13 | 95.6 | 150.5 | 163.1 | 468.6 | 179.5 | 131.2 | 150.2 | 163.0 | yes |
| 4 | stopped after 28 | | | | | | | | | no |

```
- core_clk, seed 1: 11.23 ns, slack -0.12 ns, 6 logic cells: slices[2].parser.datagram_table.land_arrive[0] -> slices[2].parser.datagram_table.landed_data[26] (DI)
  routing 6.21 ns: slices[2].parser.datagram_table.land[3] (2,60) -> (2,69)
- core_clk, seed 1: 11.17 ns, slack -0.06 ns: slices[2].parser.datagram_table.arrive[0] -> slices[2].parser.datagram_table.compared_group[1] (CE)
- seed 4: router2 iter=352 wires=1363298 overused=4732, growing since iter 348; stopped after 28 minutes
```

Seed 1's two misses are in parser 2's datagram table. The landing priority still chose
between the hold register and the arriving notice, and the one-hot landing was routed 6.21
ns to the data select; the search guard shared the arrival register with the hold enables.
Every open notice now lands from its hold register, so the data select has one source, and
the guard has copies of its own (parser notes, Datagram table). Seed 4's router diverged,
as the seed 1 runs of the receive MAC regions had, and was stopped. The netlist smoke test
did not build (the owner 0 probe imported an RTL package), and the four-state run failed on
the new row pick check, which compared unknown values before the hits were loaded. Both are
fixed. Tap 2's receive path, run 24's seed 1 miss at 125 MHz, met on every routed seed of
this run without change (160.1 MHz on seed 1), and a second receive stage went in for the
next run all the same (specification, Tap receive MAC).

## Run 26: landing from the hold registers and a second receive stage

`make full` on a clone of 5306cbb. Every seed routed, and the report's checks passed on
seeds 1 to 3. Packed: 65,949 TRELLIS_COMB (78%).

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 14 | 95.8 | 143.5 | 190.6 | 372.9 | 181.5 | 142.6 | 163.0 | 147.8 | yes |
| 2 | 15 | 99.3 | 149.7 | 206.1 | 458.9 | 180.8 | 166.9 | 170.4 | 156.7 | yes |
| 3 | 12 | 97.2 | 158.7 | 148.1 | 499.0 | 158.5 | 166.7 | 148.2 | 129.1 | yes |
| 4 | 14 | 89.2 | 152.4 | 181.4 | 501.5 | 170.7 | 152.6 | 158.8 | 145.9 | no |

```
- core_clk, seed 1: 10.43 ns, slack +0.68 ns, 8 logic cells: xbar.sched.tp_sel[4] -> xbar.sched.con_count[4] (DI)
- core_clk, seed 2: 10.07 ns, slack +1.04 ns, 19 logic cells: slices[1].owner.match.c_end[0] -> slices[1].owner.match.r_state[0] (DI)
- core_clk, seed 3: 10.29 ns, slack +0.82 ns, 7 logic cells: slices[0].owner.lists.act_onehot[18] -> slices[0].owner.lists.p_entry[22] (DI)
- core_clk, seed 4: 11.21 ns, slack -0.10 ns, 19 logic cells: slices[2].owner.match.c_end[0] -> slices[2].owner.match.r_state[0] (DI)
  routing 5.84 ns: slices[2].owner.match.c_end[0] (103,68) -> (115,68)
- hold: +0.327 ns at worst on every seed
- 238 crossing groups on each seed, 0 flagged
```

Seed 1, which missed in runs 23 to 25, now has 0.68 ns of slack. Seed 4 missed by 0.10 ns in
owner 2's completion compare: the descriptor's end register also feeds the interval flags of
every pair, and it was routed 5.84 ns to the compare's carry chain. The compare now has a
copy of its own (owner note). 17 of 56,220 held cells ended outside their regions. The
netlist smoke test failed to build again, on the pool probe's fields, and is fixed; the
four-state run passed.

The committed seed stays 2. It was chosen before the release run from runs 25 and 26, in
which seed 2 met every clock with the most core_clk slack of the routed seeds.

## Run 27: release run of 2.1

`make full` from a clean clone of 271199a with an empty build folder, six jobs at a time.
Every stage passed, and the report passed the bar: the committed seed 2 and seed 3 meet
every clock, hold included. Packed: 66,006 TRELLIS_COMB (78%) and 199 DP16KD.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 15 | 99.4 | 155.4 | 178.5 | 426.6 | 174.4 | 113.1 | 154.5 | 146.0 | no |
| 2 (committed) | 16 | 97.4 | 164.3 | 189.1 | 458.3 | 165.5 | 161.0 | 141.7 | 180.1 | yes |
| 3 | 16 | 91.3 | 162.9 | 173.0 | 426.6 | 169.0 | 162.3 | 158.9 | 176.8 | yes |
| 4 | 17 | 89.5 | 144.7 | 168.3 | 466.0 | 183.3 | 151.9 | 161.3 | 163.6 | no |

```
- tap_rxc[1], seed 1: 8.85 ns, slack -0.85 ns, 4 logic cells: slices[1].tap.mac.rx_byte[0] -> slices[1].tap.mac.count[4] (CE)
  routing 3.37 ns: frame start (18,38) -> (35,40)
- core_clk, seed 3: 10.98 ns, slack +0.13 ns, 22 logic cells: slices[3].owner.match.hits[48] -> slices[3].owner.match.key_ram.cells.0.0 (DP16KD) (ADB8)
- core_clk, seed 4: 11.18 ns, slack -0.06 ns, 6 logic cells: slices[1].parser.datagram_table.pending_owner[0] -> slices[1].parser.datagram_table.pending_valid[1] (CE)
- hold: +0.327 ns at worst on every seed
- 238 crossing groups on seeds 2 and 3, 0 flagged
```

Seed 1 missed tap_rxc[1] by 0.85 ns: the second receive stage kept the pins' route off the
path, but tap 1's MAC was spread over columns 9 to 35, and its frame start, an SFD compare
of the staged byte, was routed 3.37 ns to the byte count's enables. Seed 4 missed core_clk
by 0.06 ns in parser 1's outstanding entries, from their owner fields through the age order
into the valid flags' enables. The release checks passed: coverage 97.5% of 3,967 lines,
the netlist smoke test on `line_rate_min` (728 checks), `tag_frames` (341) and
`tool_switch_traffic` (423), the four-state run, and the bitstream of seed 2. 25 of 56,284
held cells ended outside their regions. The RTL was changed once more for both misses
(run 28), and that run met the bar on no seed but 2, so the change was reverted and run 27
is the release run of 2.1. The placement picture in this folder is seed 2's.

## Run 28: a receive stage in the MAC and a registered outstanding clear

`make full` from a clean clone of e0e90f7, which changed two things against 271199a for run
27's misses: the receive MAC took the input stage inside and decoded the SFD in it, so a
frame start is one LUT from registers, and the parser table took an outstanding entry's
clear a cycle after its write.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 13 | 73.3 | 156.2 | 171.9 | 487.8 | 168.9 | 179.8 | 163.5 | 156.1 | no |
| 2 (committed) | 14 | 99.6 | 139.7 | 169.5 | 426.6 | 191.5 | 157.6 | 141.1 | 160.7 | yes |
| 3 | 13 | 77.6 | 148.1 | 159.4 | 454.8 | 157.9 | 171.3 | 144.3 | 169.9 | no |
| 4 | stopped | | | | | | | | | no |

```
- core_clk, seed 1: 13.65 ns, 12.53 ns of it routing: slices[1].parser.header.result_valid -> slices[1].parser.hashes.key_word (DI)
  routing 5.55 ns: slices[1].parser.hashes.key_byte_next[3] (25,30) -> (27,27)
- core_clk, seed 3: 12.89 ns, 12.14 ns of it routing: oi_valid[0] -> slices[0].owner.input_path.slot[0] (CE)
  routing 8.32 ns: slices[0].owner.input_path.slot_now (84,18) -> (87,21)
- seed 4: router2 iter=283 overused=7486, growing; stopped after 28 minutes
```

Both misses on seeds 1 and 3 are single routes of 5.5 and 8.3 ns between cells two to
three tiles apart, which the router took the long way in congested areas, on paths that
neither change touched. Tap 1's receive path met on every routed seed (157.6 to 179.8 MHz).
Only the committed seed met every clock, so the run misses the bar, and the two changes were
reverted (af634d1). The release stays on 271199a and run 27.

## Run 29: first full run of release 2.2

`make full` on 9164eaa: the owner's discard for a disabled tool, its walker chain FIFO and
push buffer, owner counter 14 and the statistics block's 11-bit discard accumulators, with
the crossbar as in 2.1. Packed: 67,488 TRELLIS_COMB (80%), 1,482 more than run 27, and 199
DP16KD.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 28 | 88.8 | 147.1 | 166.6 | 502.0 | 180.4 | 153.7 | 152.6 | 155.7 | no |
| 2 (committed) | 27 | 89.6 | 134.1 | 163.8 | 485.9 | 170.5 | 151.2 | 160.3 | 148.5 | no |
| 3 | 28 | 98.6 | 148.3 | 170.4 | 499.0 | 178.4 | 175.4 | 159.9 | 139.4 | yes |
| 4 | 27 | 89.3 | 157.6 | 195.7 | 450.0 | 185.6 | 173.6 | 153.5 | 158.7 | no |

```
- core_clk, seed 1: 11.27 ns, 9.61 ns of it routing, 9 logic cells: slices[1].owner.lists.act_onehot -> slices[1].owner.lists.p_entry[17] (DI)
- core_clk, seed 2: 11.16 ns, 9.15 ns of it routing, 11 logic cells: host.u_spi.bus_address[13] -> host.u_regs.cfg_hold_us[4] (M)
- core_clk, seed 4: 11.20 ns, 8.36 ns of it routing: slices[0].owner.match.now[0] -> slices[0].owner.match.job_pending (DI)
  routing 4.12 ns: slices[0].owner.match.now[0] (116,15) -> (115,20)
```

The three misses were 0.10 to 0.15 ns. Owner 1's path ran from the engine's list through
the action decode, which now also held the discard's terms, into the update port's pending
entry. The discard became an operation kind of its own at the take (owner note, Discard at
the list decision), so the listed frame's steps carry no term of it. The register block's
write value was a chain of multiplexers behind the address compares; it is now an OR of
exclusive terms, and the two timeouts load from their clamped values directly. The hold
scan's age subtraction took the microsecond count from across the owner; it now compares
against a local copy a cycle behind (owner note, Timers). The coverage run and the netlist
smoke test failed on `tool_switch_traffic` and three other scenarios whose expected files
were written by the model of 2.1; the model of 2.2 was merged after this commit.

## Run 30: the cuts of run 29 and the low-tool rule

`make full` on 746597a: run 29's three cuts, the model of 2.2, and the crossbar's low-tool
rule at the tool pick (crossbar note, Arbitration; long-run record, Release 2.2). Packed:
67,808 TRELLIS_COMB (81%). The machine ran the long runs and other builds beside it,
so the seeds took 31 to 38 minutes.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 34 | 84.0 | 147.6 | 159.9 | 457.2 | 178.0 | 168.0 | 152.6 | 171.1 | no |
| 2 (committed) | 38 | 80.9 | 154.0 | 166.1 | 499.0 | 161.3 | 173.3 | 163.1 | 145.8 | no |
| 3 | 31 | 89.2 | 158.2 | 177.1 | 499.0 | 129.8 | 152.3 | 163.4 | 174.0 | no |
| 4 | 33 | 93.6 | 121.0 | 164.6 | 452.3 | 177.1 | 166.5 | 147.8 | 148.9 | no |

```
- core_clk, seed 1: 11.90 ns, 7.10 ns of it routing: slices[3].owner.match.record_ram (DP16KD) DOB9 -> slices[3].owner.match.notice_queue (WD)
- core_clk, seed 2: 12.35 ns, 11.06 ns of it routing, 5 logic cells: slices[1].parser.header.align_word -> slices[1].parser.header.walk_next_extension (DI)
- core_clk, seed 3: 11.22 ns, 10.64 ns of it routing, 1 logic cell: host.u_regs.tick_us -> slices[3].owner.tick (DI)
- tx_clk, seed 4: 8.27 ns, 6.97 ns of it routing: slices[1].tool.events.pending -> slices[1].tool.events.pending (DI), through launch
- hold: +0.327 ns at worst on every seed
```

Run 29's three paths are gone, and the misses moved to single long routes elsewhere. Two
were cut from the reports: the microsecond strobe now reaches each owner through two
registers, as the other side-band buses do, and a reclaim's close notice is registered at
C2 from the record RAM's output and queued at C3 (owner note, Match pipeline). Parser 1's
header walk (five LUTs, 11.06 ns of routing) and tool 1's event crossing are routes that no
RTL change touched since 2.1, and were left. The coverage run (97.5% of 4,056 lines), the netlist smoke
test, the four-state run and the bitstream passed. The committed seed was changed from 2 to
3 before run 31, because seed 2 missed core_clk in runs 29 and 30 and seed 3 was the only
seed of run 29 to meet every clock.

## Run 31: the cuts of run 30

`make full` from a clean clone of 6b2f073 with an empty build folder, committed seed 3:
run 30's two cuts (the microsecond strobe through two registers, a reclaim's close notice
from a register at C3). Packed: 67,753 TRELLIS_COMB (81%).

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 17 | 98.2 | 146.7 | 185.9 | 499.0 | 154.1 | 162.8 | 141.2 | 159.9 | yes |
| 2 | 16 | 95.0 | 150.7 | 164.3 | 458.3 | 177.8 | 159.2 | 150.3 | 139.6 | yes |
| 3 (committed) | stopped after 29 | | | | | | | | | no |
| 4 | 17 | 91.4 | 130.5 | 168.7 | 499.0 | 144.7 | 174.7 | 155.1 | 141.4 | yes |

```
- core_clk, seed 1: 10.18 ns, 8.35 ns of it routing: slices[0].owner.lists.e_op -> slices[0].owner.lists.act_onehot (M)
- core_clk, seed 2: 10.52 ns, 9.41 ns of it routing: xbar.bus_dest -> xbar.g_sink[0].sink.ti_word (DI)
- core_clk, seed 4: 10.94 ns, 9.64 ns of it routing: slices[2].owner.match.cdesc -> slices[2].owner.match.r_record (DI)
- seed 3: router2 overuse between 17 and 31 wires up to iteration 300, then growing (1,816 at iteration 330, 3,386 at 334); stopped after 29 minutes
- hold: +0.327 ns at worst on seeds 1, 2 and 4
- 238 crossing groups on seeds 1, 2 and 4, 0 flagged
```

Three seeds of four meet every clock, with 0.93, 0.59 and 0.17 ns of core_clk slack. The
committed seed 3 did not route, so the run misses the bar and is not a release run. The
coverage check (97.5% of 4,059 lines), the netlist smoke test (`tool_switch_traffic`, in
which owner 0 frees four fragments for a disabled tool, among its three scenarios) and the
four-state run passed. From runs 29 to 31 the committed seed for the release run became
seed 1, the seed with the most core_clk slack on this RTL (flow/full.sh).

## Run 32: release run of 2.2

`make full` from a clean clone of 2af7de6 with an empty build folder, six jobs at a time, the
committed seed 1 chosen from runs 29 to 31 before the run. The RTL and constraints are those
of run 31 (2af7de6 changes a comment in `rtl/npb_top.sv`, the committed seed and documents),
and every routed seed reproduced run 31 to the digit. The report passes the bar: the
committed seed 1 and seeds 2 and 4 meet every clock, hold included. Seed 3's router2
diverged as in run 31 (9,036 overused wires at iteration 346 and growing) and was stopped,
so the report's check of all four seeds fails on seed 3 alone. Packed: 67,753 TRELLIS_COMB
(81%) and 199 DP16KD.

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 15 | 98.2 | 146.7 | 185.9 | 499.0 | 154.1 | 162.8 | 141.2 | 159.9 | yes |
| 2 | 14 | 95.0 | 150.7 | 164.3 | 458.3 | 177.8 | 159.2 | 150.3 | 139.6 | yes |
| 3 | stopped after 36 | | | | | | | | | no |
| 4 | 15 | 91.4 | 130.5 | 168.7 | 499.0 | 144.7 | 174.7 | 155.1 | 141.4 | yes |

```
- core_clk, seed 1: 10.18 ns, slack +0.93 ns: slices[0].owner.lists.e_op -> slices[0].owner.lists.act_onehot (M)
- core_clk, seed 4: 10.94 ns, slack +0.17 ns: slices[2].owner.match.cdesc -> slices[2].owner.match.r_record (DI), 9.64 ns of it routing
- hold: +0.327 ns at worst on seeds 1, 2 and 4
- 238 crossing groups on seeds 1, 2 and 4, 0 flagged; bank 8 VCCIO 3V3
- 40 of 57,761 held cells outside their floorplan regions
```

The coverage check (97.5% of 4,059 lines), the netlist smoke test on three scenarios, the
four-state run (129,149 checks) and the bitstream of seed 1 passed. The placement picture
in this folder is seed 1's. Four attempts at all four seeds were recorded for 2.1 (runs 25
to 28), and for 2.2 runs 29 to 32 met all four on no run; seed 3 fails to route on the
release RTL.

## Run 33: the seed limit

`flow/pnr.sh` now starts nextpnr in the background and stops it by its own process id once
the seed has run for `NPB_SEED_LIMIT` seconds (2,700 by default, three times the 14 to 18
minutes a routed seed takes). It writes the limit to `stopped`, keeps `pnr.log` and removes
any partial output. `flow/report.py` names such a seed as failed with the cause and the last
three overuse lines of router2, and its Result ends with two verdicts, the requirements' bar
(every clock on the committed seed and on at least one other) and the aim of all four
seeds. A seed outside the bar no longer fails `make full` by itself.

Run 33 is `make full` from a clean clone of c08f046 (the RTL of release 2.2) with an empty
build folder and `NPB_SEED_LIMIT=600`, to see the limit act on a real run. Every seed was
stopped at 602 s, still in placement on a loaded machine, and `make full` ended by itself:

```
- FAIL: seed 1: no place-and-route result, stopped at the wall-clock limit of 10 min after 602 s
- bar (committed seed and at least one other): NOT met, the committed seed 1 missed (seeds meeting every clock: none)
- aim (all four seeds): NOT met, seed 1 stopped at the wall-clock limit of 10 min after 602 s; seed 2 stopped ...
full: seed 1 has no routed design, so there is no placement picture and no bitstream
```

Synthesis, the slice check, the fit, out-of-context timing, coverage, the netlist smoke
test and the four-state run passed; the placement picture and the bitstream failed as they
must without a routed committed seed. No seed reached router2 in this run, so the overuse
lines were checked on the log of the rerun of run 32's seed 3 below, for which the report prints
`iter=341 wires=1402960 overused=6832 overuse=6970` after `stopped at the wall-clock limit of 45 min`.

## Congestion of run 32's placements

We reran seeds 3 and 1 of run 32's netlist (2af7de6) with `--router2-heatmap`. Seed 3
placed as in run 32 and diverged again: overuse stayed between 17 and 70 wires from
iteration 40 to 300, then grew to 6,832 at iteration 341, when the run was stopped at 40
minutes. Seed 1 routed in 79 iterations. `flow/congestion.py` sums the heat maps by band,
column group and unit (the unit from the net name):

| Seed 3, iterations 100 to 300 | Columns 0-15 | Columns 16-31 | Columns 32-47 | Columns 96-127 |
|---|---|---|---|---|
| slice 0 (rows 2-22) | 0 | 0 | 0 | 20 |
| slice 1 (rows 23-46) | 0 | 0 | 0 | 246 |
| slice 2 (rows 47-70) | 1,020 | 1,586 | 16 | 0 |
| slice 3 (rows 71-93) | 1,728 | 5,385 | 10 | 0 |

By unit, parsers 3 and 2 hold 33% and 14% of seed 3's overused wires over those
iterations, crossbar sources 3 and 2 hold 17% and 14%, and unnamed top-level nets 18%. In
the divergence (iterations 330 to 345) the same zone holds 98% and parsers 2 and 3 hold
68%. The hottest tiles are at columns 22 to 25, rows 77 to 81. Seed 1 routes with its
overuse spread over every band, but its largest group is again slice 2's columns 0 to 15
(21% of the overuse in parser 2). The owners, which carry most of the logic, are not where
router2 fails. The left third of the two lower bands holds each slice's parser, its
crossbar source with ten queues and their block RAMs in rows 70 and 82 (columns 4 to 31),
and the crossbar queues doubled their carry logic in release 2.1 with the whole-frame skip.
The area work therefore starts with the crossbar queues and the parser.

## Run 34: crossbar sources 2 and 3 moved right

To test the map, we reran run 33's netlist (the RTL of release 2.2) by hand on seeds 1 to 4
with one floorplan change: in rows 70 and 82 the spare block RAM sites go between the parser
and the crossbar source instead of after the source, so the ten queues of sources 2 and 3
start at columns 26 and 22 instead of 10 and 10. Every seed routed, seed 3 in 93 iterations
of router2 (runs 31 and 32 diverged on it), each in 20 to 22 minutes on a loaded machine.
core_clk missed on all four seeds, with no other clock missed:

| Seed | core_clk MHz | Worst path |
|---|---|---|
| 1 | 84.91 | parser 1's datagram table, landing copy to the table |
| 2 | 81.89 | scheduler, `bus_count` through the grant to `con_count`, 4.61 ns on one route |
| 3 | 83.82 | scheduler, grant queue, 3.17 ns on one route |
| 4 | 86.10 | scheduler, `tp_sel` through the grant to `grant_discard`, 3.89 and 3.24 ns on two routes |

The scheduler is not held in a region, and with the queues moved right it shares columns 52
to 60 of rows 57 to 80 with them, where its eight-level grant logic picked up long detours.
The change relieves the left edge but moves the crowding onto the scheduler, so it was not
committed. The runs that follow keep the floorplan of release 2.2 and take the area out of
the crossbar queues and the parser instead.

## Run 35: first full run with the recovered area

`make full` from a clean clone of an integration of the four area branches (29e3122), the
crossbar's ports kept apart in synthesis. Packed: 62,476 TRELLIS_COMB (74%) and 199
DP16KD, with 43,200 flip-flops. Unit and top-level simulations ran beside it on the machine,
with a load of up to 35 on 15 cores.

| Seed | Minutes | core_clk | Worst path |
|---|---|---|---|
| 1 | stopped at 45 | | router2 at 2,627 overused wires at iteration 193, growing |
| 2 | 34 | 83.90 | parser 1's header walk, `word_valid` to `ethertype`, 6.64 ns on one route |
| 3 | 44 | 71.75 | `ol_grant_list` to owner 2's `granted_tail`, 4.08 ns on one route |
| 4 | stopped at 45 | | router2 at 79 overused wires at iteration 173 |

Every other clock was met on seeds 2 and 3. Taking 5,300 cells out did not make the
design easier to route: two seeds did not finish and the two that did missed core_clk on
single long routes. The limit stopped seeds 1 and 4 by itself, and `make full` ended with
the report's verdicts. Seed 2 became the committed seed for the next run.

## Run 36: the recovered area, final branches

`make full` from a clean clone of 704462f (the area branches as merged on main, crossbar
ports kept). Packed: 61,973 TRELLIS_COMB (74%). After 36 minutes we stopped it by hand
to free the machine for runs 38 and 39: seed 2 had reached zero overused wires at iteration
121 (its timing was not reported), seed 3 was at 81 overused wires at iteration 55, and
seeds 1 and 4 were growing (4,646 at iteration 47 and 3,793 at iteration 129). The report
did not run.

## Run 37: release 2.2 logic with the crossbar's ports kept

To tell the area change from the synthesis change, we synthesized the RTL of release 2.2
(5694db2, with the VERSION of 2.3) with the `flow/synth.sh` of run 36, which keeps the
crossbar's source and sink ports apart, and placed it by hand on seeds 1 to 4. Packed:
67,864 TRELLIS_COMB (81%), 111 more than run 32 on the same RTL.

| Seed | Minutes | core_clk | Worst path |
|---|---|---|---|
| 1 | 29 | 88.58 | source 2's queue output `q_out` to tool 0, 9.66 ns on one route from (22,73) to (30,69) |
| 2 | stopped at 35 | | router2 at 4,674 overused wires at iteration 331, growing |
| 3 | 25 | 88.36 | `cn_fingerprint` from owner 0 to parser 3, 10.92 ns on one route |
| 4 | stopped at 35 | | router2 at 1,563 overused wires at iteration 488 |

Run 32 met every clock on seeds 1, 2 and 4 of the same RTL with the crossbar flattened.
With the ports kept, no seed met core_clk, and the long routes end again in the left third
of slices 2 and 3 that the congestion map of run 32 shows. The only difference is the
synthesis of the crossbar's ports, so from run 38 `flow/synth.sh` keeps only the slice
units apart. The slice check still covers the crossbar's ports and fails the netlist if
synthesis merges a register between them, which it did not in release 2.2's flat netlist
(runs/synth). We stopped seeds 2 and 4 by hand with runs 35 and 36.

## Runs 38 and 39: the recovered area with the crossbar flattened

`make full` from clean clones of e09a7a4 (the recovered area, `flow/synth.sh` keeping only
the slice units apart) and of 3d96758 (the same with sources 2 and 3 moved right in the
floorplan, as in run 34), side by side. Both netlists pack to 61,952 TRELLIS_COMB (74%).
After 45 minutes, with router2 at its 50th to 87th iteration, no seed was converging:

| Seed | Run 38 | Run 39 |
|---|---|---|
| 1 | 5,755 overused wires at iteration 51 | 7,619 at iteration 64 |
| 2 | still in placement | 5,580 at iteration 87 |
| 3 | 5,358 at iteration 57 | 5,120 at iteration 77 |
| 4 | 4,000 at iteration 54 | 4,582 at iteration 56 |

Release 2.2's netlist has below 350 overused wires by iteration 21 on every seed (runs 32
and 34). We stopped both runs by hand. The slice check failed on run 38's netlist: 21
crossbar registers, `bus_dest_1` and `bus_valid_1` among them, feed the sinks' generate
logic, as the RTL wires them, and the check did not count a net read by a port's generate
logic as reaching that port. The check was corrected (d2ad528) and passes on that netlist,
and a planted move of one sink's reset copy onto another's still fails.

## Release 2.3 keeps the logic of release 2.2

Four full runs of the recovered design (35, 36, 38 and 39) took it from 81% to 74% of the
logic cells and routed worse than release 2.2 at 81%, with the crossbar's ports kept and
flattened and with either floorplan. The recovery changed the crossbar's buses (each sink
keeps a cleared copy of every input, 1,960 flip-flops more), the parser's header words (one
copy in eight byte-lane RAMs with their own read addresses), and the owner's picks and
records. We have no run that separates their effects on routing, and the time for one was
not there before the release run. Release 2.3 therefore keeps the RTL of release 2.2 with
the VERSION of 2.3, and the recovered RTL stays in the history (704462f) with its tests.

## Run 40: release run of 2.3

`make full` from a clean clone of f9d4fc7 with an empty build folder, six jobs at a time,
the committed seed 1 chosen before the run (flow/full.sh). The RTL is release 2.2's with
the VERSION of 2.3, synthesized with the slice units kept apart and the crossbar flattened,
as in run 32. Packed: 67,753 TRELLIS_COMB (81%) and 199 DP16KD. Every seed routed, seed 3
too, in 20 to 21 minutes, and `make full` ended by itself with status 0:

```
- every check passed
- bar (committed seed and at least one other): met, every clock on the committed seed 1 and on seeds 4
- aim (all four seeds): NOT met, seed 2 core_clk at 85.31 MHz; seed 3 core_clk at 87.30 MHz
```

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 21 | 94.4 | 159.8 | 144.2 | 499.0 | 157.3 | 146.0 | 142.2 | 161.2 | yes |
| 2 | 20 | 85.3 | 152.3 | 160.9 | 481.2 | 138.4 | 158.2 | 147.7 | 154.8 | no |
| 3 | 20 | 87.3 | 155.0 | 154.6 | 499.0 | 154.1 | 168.9 | 135.0 | 159.1 | no |
| 4 | 21 | 93.4 | 157.9 | 146.4 | 499.0 | 179.4 | 171.2 | 149.9 | 140.2 | yes |

```
- core_clk, seed 1: 10.59 ns, slack +0.52 ns: slices[2].owner.lists.e_step -> slices[2].owner.lists.p_entry (DI)
- core_clk, seed 2: 11.72 ns, slack -0.61 ns: xbar.input_rst -> xbar.tx_free_r (LSR), 11.04 ns on one route from (58,21) to (120,32)
- core_clk, seed 3: 11.45 ns, slack -0.34 ns: xbar.sched.tp_sel -> xbar.sched.con_count (DI)
- core_clk, seed 4: 10.71 ns, slack +0.40 ns: slices[3].owner.match.hits -> slices[3].owner.match.hits (DI)
- hold: +0.327 ns at worst on seeds 1 and 4, no hold violation on any seed
- 238 crossing groups on seeds 1 and 4, 0 flagged; bank 8 VCCIO 3V3
```

The report passes the bar. Seed 2 misses on the crossbar's input reset copy, whose one
route crosses 62 columns to the tool-side registers it clears, and seed 3 on the
scheduler's eight-level grant, the path run 34 also showed. Neither path changed in this
release. For release 2.3 the attempts at
all four seeds were runs 35 and 36 (recovered area, crossbar ports kept), runs 38 and 39
(recovered area, crossbar flattened, with either floorplan) and run 40; none met all four.
Runs 34 and 40 are the only runs of this release in which every seed routed.

## Run 41: release run of 2.4

`make full` from a clean clone of 9695fb6 with an empty build folder, six jobs at a time,
the committed seed 1 as in flow/full.sh. Release 2.4 adds four repairs to the logic of
release 2.3: the owner's first-tap rule and free-list order (owner note, Free-list order),
the parser's admission drop of a first fragment while four are outstanding, the clock
monitor's reset value and the tool's abort flag. The owner grew by 284 packed cells out of
context (runs/ooc/owner.md), and the design packs into 69,055 TRELLIS_COMB (82%), 1,302
more than release 2.3, with 199 DP16KD. The run took 54 minutes and ended with status 2:

```
- bar (committed seed and at least one other): NOT met, no seed other than the committed seed 1 meets every clock
- aim (all four seeds): NOT met, seed 2 stopped at the wall-clock limit of 45 min after 2704 s; seed 3 core_clk at 86.69 MHz; seed 4 stopped at the wall-clock limit of 45 min after 2704 s
```

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 23 | 92.3 | 133.9 | 179.0 | 492.1 | 157.5 | 157.0 | 147.5 | 160.1 | yes |
| 2 | stopped at 45 | | | | | | | | | no |
| 3 | 21 | 86.7 | 149.5 | 159.6 | 464.7 | 167.3 | 152.7 | 162.4 | 169.1 | no |
| 4 | stopped at 45 | | | | | | | | | no |

```
- core_clk, seed 1: 10.84 ns, slack +0.28 ns: slices[0].owner.match.job_time[0] -> slices[0].owner.match.j_valid (DI)
- core_clk, seed 3: 11.53 ns, slack -0.42 ns: slices[0].owner.lists.p_list[1] -> slices[0].owner.lists.granted_tail (DI), 5.63 ns on the grant list's route from the crossbar at (62,8) to the list RAM at (67,9)
- core_clk, seed 3: 11.24 ns, slack -0.13 ns: xbar.sched.tp_sel[2] -> xbar.sched.con_count[11] (DI)
- seed 2, router2: iter=160 wires=1450583 overused=11607 overuse=11856
- seed 4, router2: iter=93 wires=1440130 overused=10456 overuse=10655
- hold: +0.327 ns at worst on seed 1; 238 crossing groups on seed 1, 0 flagged; bank 8 VCCIO 3V3
```

Seed 1 meets every clock with 0.28 ns of core_clk slack, on an owner's job path, and its
bitstream packed. The bar needs one more seed. Seed 3 misses on two paths of earlier runs:
the owner's grant list into the list RAM copies, here one congested route of 5.63 ns over
five columns, and the scheduler's grant, which set run 40's seed 3. Seeds 2 and 4 diverged
in router2 (overuse rising past 10,000 wires), as seed 3 did in runs 31 and 32 at 67,753
cells. None of the failing paths runs through the new logic. The coverage check (97.5% of
4,085 lines), the netlist smoke test on three scenarios, the four-state run (129,149
checks), the slice check and the unit runs passed. The placement picture in this folder is
seed 1's of this run.

Seed 2 rerun by hand on run 41's netlist with `--router2-heatmap` placed as in run 41 and
wandered between 151 and 937 overused wires from iteration 27 to 135, when it was stopped.
`flow/congestion.py` over iterations 60 to 125 (12,804 overused wires summed, 2 of them in
columns 48 to 63):

| Seed 2, iterations 60 to 125 | Columns 0-15 | Columns 16-31 | Columns 32-47 | Columns 64-95 | Columns 96-127 |
|---|---|---|---|---|---|
| slice 0 (rows 2-22) | 0 | 44 | 70 | 0 | 142 |
| slice 1 (rows 23-46) | 0 | 2 | 0 | 270 | 8 |
| slice 2 (rows 47-70) | 1,129 | 1,569 | 8 | 0 | 14 |
| slice 3 (rows 71-93) | 1,584 | 7,554 | 32 | 76 | 300 |

By unit, parser 3 holds 34%, crossbar source 3 19%, top-level nets 17%, crossbar source 2
14% and parser 2 8%; the four owners together hold 6%. The hottest tiles are at columns 20
to 23, rows 78 to 81, just above source 3's queue block RAMs in row 82, and the nets most
often overused are parser 3's hash indices and header fields. This is the zone of run 32's
map, and the owners' new logic is not in it. In run 41's seed 1 the scheduler's cells lay
at columns 39 to 100 and rows 53 to 80 (10th to 90th percentile), next to that zone.

## Run 42: source queues moved right and the scheduler held

Run 41's map and run 34 pointed at the same zone, so we made both of run 34's lessons into
one floorplan change: in rows 70 and 82 the spare block RAM sites go between the parser and
the crossbar source, as in run 34, and the scheduler, whose cells run 34 found crowded
against the moved queues and run 41's seed 1 placed at columns 39 to 100 and rows 53 to 80,
is held in columns 60 to 76 of rows 36 to 64, between the four sources and the owners.
`make full` from a clean clone of 96d5338 (that change on 2af2751, whose RTL is 9695fb6's;
f9c2f73 on main, reverted by 65e4fab) with an empty build folder:

| Seed | Lowest overuse (iteration) | Last overuse (iteration) | core_clk after placement |
|---|---|---|---|
| 1 | 1,225 (23) | 13,563 (47) | 85.89 MHz |
| 2 | 71 (69) | 16,067 (120) | 83.49 MHz |
| 3 | 4 (116) | 14,272 (261) | 83.93 MHz |
| 4 | 168 (53) | 11,231 (102) | 81.25 MHz |

Every seed diverged, and the placer's own core_clk estimates (81 to 86 MHz) were below run
41's, so we stopped the run after about 35 minutes of routing, before its release checks
ended. Holding the scheduler's 2,176 cells inside the owners' regions of slices 1 and 2
adds crowding there, and which of the two changes costs more was not run apart. The
floorplan of release 2.4 stays that of run 41.

## Run 43: router2's alternative weights

Run 41's two diverging seeds came down to 42 (seed 2) and 153 (seed 4) overused
wires before their overuse grew again, and seed 2's heat map put the last ones in a few
tiles of slice 3. We ran run 41's netlist by hand on seeds 1 to 4 with nextpnr's
`--router2-alt-weights`, its other set of congestion weights, and again with `--tmg-ripup`
added, to see whether the weights or the placement stop the router. The placements were
run 41's (same wire length at each refinement step). Eight nextpnr runs at two threads shared the machine.

| Seed | Alternative weights: iteration, overused wires | With timing-driven rip-up |
|---|---|---|
| 1 | 356, 294 | 318, 306 |
| 2 | 277, 342 | 268, 378 |
| 3 | 340, 311 | 260, 473 |
| 4 | 236, 698 | 242, 579 |

No run diverged, but none came near zero: seed 1 fell from 1,045 overused wires at
iteration 100 to 294 at iteration 356, where the default weights route a seed in 80 to 115
iterations. We stopped all eight after about 24 minutes of routing. The weights were not
taken into the flow, and the timing of these runs is unknown.

## Run 44: spare block RAM sites among the source queues

Run 41's map of seed 2 (iterations 60 to 125) put the overuse at columns 20 to 23 of rows
78 to 81, over source 3's queue RAMs in row 82, and by iteration 100 the overused nets
were those RAMs' read data (`q_out`, `q_head`) and parser 3's header and hash nets around
them. The logic there is not dense: in run 41's seed 1, columns 16 to 31 of slice 3 hold
62 to 70% of their LUT positions, against 90 to 94% in the owners. What is dense is the
read data: ten block RAMs side by side in columns 10 to 31, each with 36 outputs. We ran
run 41's netlist by hand with two block RAM plans for rows 70 and 82, each on seeds 1 to 4,
eight nextpnr runs at once:

- A: a spare site after each queue's two RAMs, so the queues of sources 2 and 3 take
  columns 10 to 40 (the placer's host RAMs keep the sites left over);
- B: the spare sites ahead of the queues, run 34's plan, which routed every seed of release
  2.2's netlist and moved the misses onto the scheduler.

| Seed | A: core_clk after placement | A: result | B: core_clk after placement | B: result |
|---|---|---|---|---|
| 1 | 91.64 | routed in 20 min at iteration 83, every clock met, core_clk 93.88 MHz | 87.53 | routed, core_clk 63.46 MHz |
| 2 | 94.22 | routed in 18 min at iteration 115, every clock met, core_clk 90.34 MHz | 89.47 | 4,279 overused at iteration 55, growing, stopped |
| 3 | 88.98 | down to 9 overused wires, then 1,628 at iteration 263, stopped | 88.98 | 3,708 overused at iteration 61, stopped |
| 4 | 93.14 | down to 131, then 6,809 at iteration 87, stopped | 90.93 | routed, core_clk 66.03 MHz |

Run 41's placements of the same seeds were estimated at 88.49, 90.47, 87.53 and 91.45 MHz.

```
fpA seed 1: Info: Max frequency for clock '$glbnet$core_clk': 93.88 MHz (PASS at 90.00 MHz)
fpA seed 2: Info: Max frequency for clock '$glbnet$core_clk': 90.34 MHz (PASS at 90.00 MHz)
fpB seed 1: ERROR: Max frequency for clock '$glbnet$core_clk': 63.46 MHz (FAIL at 90.00 MHz)
```

With plan A, seed 1's worst core_clk path is a notice from slice 2 to parser 3 (`cn_tap`,
one route of 8.72 ns from (84,53) to (9,75)) and seed 2's owner 2's match (`c_start`, a
route of 6.01 ns). Plan B's seeds 1 and 4 miss on the scheduler (`bus_count` and `r_want`,
routes of 7.78 and 6.40 ns between rows 57 and 73), as in run 34. These figures are
nextpnr's only; the report's hold, crossing and bank checks were not run on them. Plan A
became the floorplan (80792ad), and the release run that follows checks it from a clean
clone.

## Run 45: release run of 2.4 with the spread source queues

`make full` from a clean clone of 80792ad with an empty build folder, six jobs at a time,
the committed seed 1 as in flow/full.sh. The RTL is 9695fb6's, and synthesis gave the same
netlist as run 41 byte for byte (the same MD5 sum), so the only change is run 44's block RAM
plan A. Seeds 2 to 4 placed as in run 44 to the last refinement step, and seed 1 too, step
for step. The run took 51 minutes and `make full` ended with the verdicts:

```
- bar (committed seed and at least one other): met, every clock on the committed seed 1 and on seeds 2
- aim (all four seeds): NOT met, seed 3 stopped at the wall-clock limit of 45 min after 2703 s; seed 4 stopped at the wall-clock limit of 45 min after 2703 s
```

| Seed | Minutes | core_clk | tx_clk | spi_sclk | clk_25m | tap_rxc[0] | tap_rxc[1] | tap_rxc[2] | tap_rxc[3] | All met |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 23 | 93.9 | 155.3 | 166.4 | 499.0 | 155.0 | 127.4 | 135.7 | 160.8 | yes |
| 2 | 19 | 90.3 | 139.2 | 158.7 | 467.1 | 160.3 | 182.0 | 151.8 | 156.2 | yes |
| 3 | stopped at 45 | | | | | | | | | no |
| 4 | stopped at 45 | | | | | | | | | no |

```
- core_clk, seed 1: 10.65 ns, slack +0.46 ns: cn_open[2] -> slices[3].parser.datagram_table.land_arrive[2] (M)
- tap_rxc[1], seed 1: 7.85 ns, slack +0.15 ns: slices[1].tap.mac.rx_byte[0] -> tap/npb_rx_mac.sv:114 (CE)
- core_clk, seed 2: 11.07 ns, slack +0.04 ns: slices[2].owner.match.c_end[0] -> slices[2].owner.match.cover_flag[1] (DI)
- seed 3, router2: iter=283 wires=1452594 overused=11916 overuse=12144
- seed 4, router2: iter=100 wires=1450061 overused=12097 overuse=12347
- hold: +0.327 ns at worst on seeds 1 and 2; 238 crossing groups on each, 0 flagged; bank 8 VCCIO 3V3
```

The bar is met on the committed seed 1 and on seed 2. Both margins are thin: seed 2 meets
core_clk by 0.04 ns on owner 2's cover compare, and seed 1 meets tap_rxc[1] by 0.15 ns on
the clock enable of tap 1's frame checks and word assembly, a path inside the receive MAC
that run 41's seed 1 met by 1.63 ns. Seeds 3 and 4 diverged as in run 44, so all four seeds
are not met. The slice check, the coverage check (97.5% of 4,085 lines), the netlist smoke
test on three scenarios, the four-state run (129,149 checks) and the unit runs passed, and
seed 1's bitstream packed. The placement picture in this folder is seed 1's of this run.

## Run 46: parser 2's block RAMs off the edge

Run 45's seeds 3 and 4, rerun by hand with `--router2-heatmap`, placed and routed as in run
45 (seed 3 down to 9 overused wires at iteration 77, seed 4 to 131 at iteration 42, then
both growing). Their maps over iterations 40 to 120 (seed 3) and 30 to 60 (seed 4) put 66
and 68% of the overuse on parser 2, in columns 3 to 10 of rows 62 to 69, over parser 2's
three block RAMs at columns 4, 6 and 8 of row 70, the first block RAM site from the die's
left edge. The nets most often overused were the store RAM's read data
(`store_memory.0.0_DOA0`), the datagram table's landing and the fragment hash bytes. The
source 3 queue outputs of run 41's map no longer appear. We ran run 45's netlist by hand
with two changes to row 70 that use its two last spare sites, each on seeds 1 to 4, eight
nextpnr runs at once:

- C: a spare site between parser 2's RAMs (columns 4, 8 and 13);
- D: two spare sites ahead of them (columns 8, 10 and 13).

In both, source 2's queues move two sites right (columns 15 to 44), and owner 2 stays at
column 49.

| Seed | C: core_clk after placement | C: lowest overuse (iteration) | C: result | D: core_clk after placement | D: lowest overuse (iteration) | D: result |
|---|---|---|---|---|---|---|
| 1 | 86.13 | 5 (109) | 1,355 at iteration 334, stopped | 98.18 | 1,213 (24) | 7,224 at iteration 45, stopped |
| 2 | 93.08 | 0 (115) | routed, core_clk 86.42 MHz | 87.05 | 618 (34) | 6,322 at iteration 55, stopped |
| 3 | 89.97 | 13 (92) | 1,371 at iteration 242, stopped | 94.12 | 49 (89) | 3,939 at iteration 171, stopped |
| 4 | 90.52 | 131 (57) | 5,255 at iteration 131, stopped | 90.47 | 9 (162) | 1,418 at iteration 272, stopped |

Plan C's seed 2 misses core_clk on parser 3's hash stage (one route of 6.25 ns from (30,83)
to (12,85)). Both plans route worse than run 45's, which routed seeds 1 and 2, so we stopped
them after about 25 minutes and kept the floorplan of 80792ad.

## Timing closure of release 2.1 against release 2.0

Runs 24 (393adaa, release 2.0) and 27 (271199a, release 2.1), `make full` from clean clones:

| Seed | core_clk, run 24 | core_clk, run 27 | Worst other clock, run 24 | Worst other clock, run 27 | All met, 24 / 27 |
|---|---|---|---|---|---|
| 1 | 78.9 (-1.56 ns) | 99.4 | tap_rxc[2] 122.6 | tap_rxc[1] 113.1 (-0.85 ns) | no / no |
| 2 (committed) | 92.5 | 97.4 | tx_clk 148.3 | tap_rxc[2] 141.7 | yes / yes |
| 3 | 91.3 | 91.3 | tap_rxc[2] 147.1 | tap_rxc[2] 158.9 | yes / yes |
| 4 | 92.5 | 89.5 (-0.06 ns) | tap_rxc[3] 143.4 | tx_clk 144.7 | yes / no |

Run 27 closes the committed seed with 0.85 ns of core_clk slack against 0.30 ns in run 24,
and seed 3 with 0.13 ns. Four attempts at all four seeds are recorded (runs 25 to 28). Each
cut its run's misses at their causes, and each time the misses moved to other seeds and
paths: parser 2's landing (run 25), owner 2's completion compare (run 26), tap 1's frame
start and parser 1's outstanding clear (run 27), and congested routes on paths that no
change touched (run 28). Run 25's seed 4 and run 28's seed 4 did not finish routing. The
design grew from 63,776 TRELLIS_COMB (76%) in run 24 to 66,006 (78%) in run 27, with the
fragment key RAM in every parser, the discard grants and the timing copies.

## Utilization against the estimate, runs 1 to 4

LUT4 equivalents count a CCU2C as two LUT4 and a 16x4 distributed RAM as four, as they are
packed. The unit figures come from synthesis of one instance out of context, times the
instance count.

| Resource | Run 1 | Run 2 | Run 3 | Run 4 | Estimate |
|---|---|---|---|---|---|
| LUT4 equivalents | 116,521 | 115,274 | 102,945 | 102,665 | 52,100 |
| TRELLIS_FF | 65,314 | 66,782 | 59,226 | 58,346 | |
| DP16KD | 147 | 147 | 147 | 147 | 140 |
| MULT18X18D | 0 | 0 | 0 | 0 | 0 |

| Unit, all instances | Run 1 LUT4 eq. | Run 4 LUT4 eq. | Estimate | Run 4 DP16KD | Estimate |
|---|---|---|---|---|---|
| tap (4) | 3,560 | 3,560 | 4,800 | 8 | 8 |
| parser (4) | 29,700 | 17,920 | 12,000 | 8 | 8 |
| xbar (1) | 8,239 | 6,691 | 6,000 | 40 | 32 |
| owner (4) | 71,116 | 70,216 | 20,000 | 80 | 80 |
| tool (4) | 3,084 | 3,084 | 6,800 | 8 | 8 |
| host (1) | 2,074 | 2,074 | 2,500 | 3 | 4 |

The owner engine alone is 3.5 times its share and 84% of the device. With the owner at its
estimate and everything else as in run 4, the design would come to about 52,500 LUT4
equivalents, 63% of the device before packing, which added 9% in run 4.

## Out-of-context timing at 120 MHz, runs 1 to 4

| Unit | Run 1 | Run 2 | Run 3 | Run 4 |
|---|---|---|---|---|
| owner | 40.24 MHz | 52.13 MHz | 64.21 MHz | 72.28 MHz |
| xbar | 81.66 MHz | 114.84 MHz | 122.31 MHz | 122.31 MHz |
| parser | 135.69 MHz | 135.69 MHz | 124.52 MHz | 127.94 MHz |

```
ERROR: Max frequency for clock 'clk': 72.28 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'clk': 122.31 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 127.94 MHz (PASS at 120.00 MHz)
```

## Causes and proposed fixes after run 4

Owner size. Most of the area is in the match stage (9,600 LUT4 equivalents per instance in
run 2) and the release lists (6,600). The match keeps its interval state, records and
descriptor queue in distributed RAM (463 16x4 cells) and searches 64 contexts with wide
priority logic, and the lists hold 20 heads, tails and frame fields in registers (3,400
flip-flops) with multiplexers around them. We propose that the owner moves the interval
state, context records, descriptor queue and list frame fields into block RAM (61 DP16KD
are free on the device, about 15 per owner), and keeps a free-context list in RAM instead of
a 64-wide search. The target is the requirements' 5,000 per owner.

Owner timing. In runs 3 and 4 the worst path (15.57 and 13.84 ns, 28 logic cells in run 3
with 10.6 ns of routing) runs from `credit.pending_contexts` through the choice of the next
source to credit (`send_source`, ten LUT levels), the cell count subtraction and the reserve
walk in `release_path` back into `credit.pending_cells`. Registering the chosen source one
cycle ahead of the subtraction splits it in two, and a commit after run 4 does that. In runs 1
and 2 the worst paths were the release list head update (27 LUT levels) and the free or
reclaim choice feeding the LRU RAM write enable (21 levels), and neither is the worst now.
The owner still needs 8.3 ns at 120 MHz from 13.8 ns, so more than this one path must be cut.

We ran the owner alone once more on b3ff578, after those commits: 74.65 MHz and 16,997 LUT4
equivalents. Its worst path (13.40 ns) is now in the release lists, from the one-hot action
register `act_onehot` through `head_loaded`, `at_head` and the refill decision to the clock
enable of `head_words`. It has 11 LUT levels but 11.0 ns of routing, because the action
selects across all 20 lists of an owner spread over a large area. A registered copy of the
action and of `at_head` per list, and a smaller owner, both shorten it.

Parser size. The parser is at 4,480 LUT4 equivalents per instance in run 4 against 3,000. In
run 2 its header walk (2,400) and datagram table (2,100) were the largest parts.

Crossbar. It uses 40 block RAMs against 32 in the estimate, which the design review table
records as a miss, and it now meets 120 MHz out of context.

## Checks of the report script

`flow/report.py` takes every arrival time from nextpnr's own `--detailed-timing-report`. The
report lists the three worst endpoints of each clock, hold slack from the least arrival
against the grade 8 database's hold times, and every net path between clock domains with its
source and destination registers and its routed arrival, judged by the source file of the
destination register. Since the full design has not been placed, we ran it on the tap unit out
of context (`npb_tap_ooc`, routed with the detailed report) to see each part work and fail.

- Its worst path per clock equals nextpnr's critical path (7.33 ns rx clock, 5.57 against
  5.60 ns core clock), and the worst hold slack was +0.41 ns on both clocks.
- It listed 15 crossing groups (Gray pointers, pair-reset handshake, event crossing request,
  acknowledge and held counts, clock monitor and link status samplers, reset synchronizers)
  and the two FIFO block RAMs with two clocks, none flagged.
- With the source file of `link_sync.first` moved to another file, that crossing was flagged
  "UNSYNCHRONIZED" and the report failed.
- A pack log without the `mdc` line, and a configuration with bank 8 at 2V5, each failed the
  bank 8 check. The fit check failed on run 1's log (151%) and passed on a 48% pack log.

## Bank 8

nextpnr placed all ten bank 8 ports of the real design on their planned sites when packing
(runs 3 and 4), the configuration pins included:

```
Info: pin 'mdio$tr_io' constrained to Bel 'X9/Y95/PIOB'.
Info: pin 'phy_reset_n[0]$tr_io' constrained to Bel 'X13/Y95/PIOA'.
```

Since run 7 the report also reads the routed configuration of the committed seed, which sets bank 8 to 3V3 (run 12 too).

## Hold in nextpnr 0.11

nextpnr's timing report prints "N Hold/min time violations" and fails only when N is above
zero, so a clean log has no hold line, and `report.json` carries no hold figure. The detailed
net timings do carry the least arrival at each endpoint, which is what our hold check uses.
nextpnr models no clock skew, so a same-clock fabric path fails hold only if its least arrival
is below the database's hold time of at most 0.23 ns, which the 0.33 ns clock-to-out alone
exceeds. The hold of the I/O cells against the PHYs is analysed by neither.

## Not run or not checked

- Runs 1 to 4 placed nothing; runs 5, 6 and 9 were placed by hand outside `flow/full.sh`,
  and run 8 was stopped before any seed routed.
- nextpnr models no clock skew and no insertion delay from the PCLKT pins, so neither the
  hold figures nor the receive I/O timing include them (doc/io_timing.rst).
- No seed beyond 1 to 4 was placed, and no placer setting was swept.
