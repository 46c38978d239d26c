# nanning-npb

Production image of a four-slice, fragment-aware packet broker for the Lattice
LFE5U-85F-8BG381 (ECP5-85, speed grade 8). Four RGMII tap ports receive the members of an
aggregated uplink, four RGMII tool ports feed intrusion-detection sensors, and every flow
leaves exactly one tool in arrival order. Fragments are redirected over a two-class credit
crossbar to an owner slice that holds them until the first fragment names the flow. Each
tool port can add an outer 802.1Q tag that names the tap on which the frame arrived. A host
sets the hash key, tool map, tag settings and timeouts over SPI. All RTL is SystemVerilog.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL: `npb_top.sv`, clocks, and one folder per unit (`tap`, `parser`, `xbar`, `owner`, `tool`, `host`, `common`) |
| `constraints/npb.lpf` | pins, I/O standards and clocks of the 59 top-level ports |
| `constraints/npb_floorplan.py` | floorplan for nextpnr's `--pre-place`: block RAM sites and logic regions per slice band |
| `doc/` | specification, interface note, pin plan, unit notes, verification plan, design review table, protocol models |
| `model/` | bit-exact reference model in Python (`npbmodel`): packet builder, Toeplitz hashes, parser, reference broker, scenario generator, release-length rate runs |
| `models/` | Murphi protocol models, checked with Rumur by `make model` |
| `tests/cases/` | scenarios written by the model (stimulus and expected results), planted-bug table inputs |
| `tests/top/` | self-checking top-level testbench (Verilator) |
| `tests/unit/` | unit testbenches |
| `tests/model/`, `tests/pins/`, `tests/flow/` | tests of the model, the pin checker and the slice check |
| `tests/release/` | line coverage, netlist smoke test and four-state run of the full-size flow |
| `tests/mutants/table.csv` | planted-bug table |
| `flow/`, `scripts/` | synthesis, packing, out-of-context timing, place and route, reports; pin, slice and planted-bug checks |
| `runs/` | run records with report excerpts |

## Build and test

The machine needs Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11 with ecppack and the
Trellis database, Verilator 5.046, Icarus Verilog 13 and Python 3 with pytest and numpy.
`.ci/run` installs the Debian packages and checks that the tools are present.

The test command, run by CI:

    make -j4 --output-sync=target test

It lints the RTL (Verilator `-Wall`, Yosys `read_slang`, Icarus), checks the pin plan
against the Trellis database, runs the model's tests, the unit testbenches and the short
top-level scenarios, synthesizes the whole design with `synth_ecp5` and checks that no
register is shared between slices (`scripts/check_slices.py`), packs it for the LFE5U-85F in
CABGA381, checks that every engineering note parses, and runs the planted-bug check. On a
clean clone of 1b5753f with an empty HOME, `bash .ci/run` took 854 s.

Outside CI:

| Command | Does |
|---|---|
| `make full` | full-size run from committed files: synthesis, unit timing out of context, place and route on four seeds, timing, crossing and utilization reports, coverage, netlist smoke test, four-state run, bitstream |
| `make model` | Rumur runs of both protocol models (Debian package `rumur`) |
| `bash tests/top/run.sh long` | every long scenario, the rate runs included |
| `bash tests/top/run.sh long line_rate_min` | four taps at line rate in 64-byte frames, owners spread, drifting clocks |
| `bash tests/top/run.sh long skew_full` | full skew at line rate, 530-byte fragments, first fragments at the envelope |
| `bash tests/top/run.sh long skew_small` | full skew, 198-byte fragments beside unfragmented frames |
| `bash tests/top/run.sh long skew_min` | full skew in 64-byte fragments beside unfragmented frames |
| `bash tests/top/run.sh long skew_small_mixed` | full skew in two-fragment datagrams of 64- to 214-byte frames, first fragments first, one slot in ten unfragmented, no receive FIFO drop |
| `bash tests/top/run.sh long drain_full` | every cell and context credit held, then full skew, must drain |
| `bash tests/top/run.sh long tap_loss_rate` | a tap loses RXC in mid-datagram, the others at line rate, resume time measured |
| `bash tests/top/run.sh long line_rate_min_tagged` | four taps at line rate in 64-byte frames, three tagged tools at their full tagged share, the surplus (28.4%) to a disabled tool |
| `bash tests/top/run.sh long skew_full_disabled0` (to `3`) | `skew_full` untagged with one of tools 0 to 3 disabled for the whole run |
| `bash tests/top/run.sh long skew_full_tagged` | full skew at line rate with tagged tools, the surplus to a disabled tool |
| `bash tests/top/run.sh long skew_small_tagged` | `skew_small` with tagged tools |
| `bash tests/top/run.sh long skew_min_tagged` | `skew_min` with tagged tools |
| `bash tests/top/run.sh long drain_full_tagged` | `drain_full` with every tool tagged |
| `bash tests/top/run.sh long tap_loss_rate_tagged` | `tap_loss_rate` with tagged tools |
| `TOP_PLUSARGS=+pool_probe bash tests/top/run.sh long skew_full_tagged` | the same with the probe that reports where owner 0's cells are at each refusal |
| `PYTHONPATH=model python3 -m npbmodel.gen` | regenerate the committed scenarios |
| `NPB_SEED_LIMIT=600 make full` | the same with each seed's nextpnr stopped after 600 s instead of 2,700 |
| `python3 flow/breakdown.py owner` | per-module utilization of one unit (owner, parser, xbar, tool, tap, host) |
| `python3 flow/congestion.py PREFIX FIRST LAST` | router2 heat maps of `--router2-heatmap PREFIX` summed by band, column group and unit |

`build/` holds every output and is not committed. The design packs into 69,055
TRELLIS_COMB (82%) and 199 DP16KD (runs 41 and 45).

## Status

Release 2.4 is the RTL of 9695fb6, with the VERSION register at 0x00020004, and the
constraints of 80792ad, whose floorplan puts a spare block RAM site after each queue of
crossbar sources 2 and 3. It repairs four faults of release 2.3:

- The owner kept a datagram's groups and its free-list frames apart, so a later fragment
  could leave ahead of earlier fragments of its datagram from the same tap. After the
  release only the first fragment's tap now starts groups, and a group's head frame waits
  while its context has a free-list frame not yet granted, so every frame of a datagram
  leaves the owner in the order the owner took it.
- A parser held a first fragment while four of its first fragments awaited their open
  notices, which at full skew with small fragments stalled the slice and overflowed the
  receive FIFO. Such a first fragment is now dropped at admission and counted there.
- A `tick_us` strobe in the first cycles after a core reset declared a false tap clock loss.
- A frame cut by a core reset that ended while the reset was held was not counted in
  `TX_ABORTS`.

Each fault has a test that failed on release 2.3 and passes on 2.4 (doc/design_review.rst,
rows H1 to H4). The commits after 9695fb6 change only the reference model, the protocol
model, the floorplan (80792ad) and the records. No ECO was made; the release run is a new
layout, and no ECO script or patch exists.

Its release run, `make full` from a clean clone of 80792ad with an empty build folder
(runs/pnr, run 45), meets every clock, hold included, on the committed seed 1 and on seed 2,
which is the requirements' bar, with every crossing listed, synchronized and under its bound
on both. Seeds 3 and 4 diverged in router2 and were stopped at the limit, so all four seeds
are not met (known issues, item 1). The same run passed the slice check, the coverage check
(97.5%), the netlist smoke test on three scenarios and the four-state run, and packed the
bitstream. The committed seed was chosen before the run (flow/full.sh). The first release
run of 2.4 (run 41, the floorplan of 9695fb6) met the committed seed only.

The hand-off documents describe 9695fb6 with the floorplan of 80792ad: the pin and bank plan
and the floorplan (doc/pin_plan.rst), the clock and reset plan with the clock crossings
(doc/specification.rst, Clocks and Resets, clock loss and link loss), the I/O timing budgets
(doc/io_timing.rst) and what is seen at the ports and registers (doc/interface.rst).

Figures name the run and commit that made them. Targets are those of the requirements and
the specification. Nothing below is eased.

### Met

| Item | Result | Run, commit |
|---|---|---|
| Whole function in RTL at full size | four slices, 64 contexts and 32 KB per owner with discards for a disabled tool, 64-bit crossbar with discard grants and the low-tool rule, 256-entry datagram tables, SPI, statistics (204 counters), MDIO, tap and tool enable bits, the outer tag, the host-set fragment key | `rtl/`, 9695fb6 |
| Every clock, hold included, on the committed seed and one other (the bar) | seed 1: core_clk 93.9 MHz (90), tx_clk 155.3 MHz (125), tap clocks 127.4 to 160.8 MHz (125), spi_sclk 166.4 MHz (20), clk_25m 499.0 MHz (25); seed 2: core_clk 90.3 MHz, tx_clk 139.2 MHz, tap clocks 151.8 to 182.0 MHz, spi_sclk 158.7 MHz, clk_25m 467.1 MHz; no hold violation, +0.327 ns at worst on both. Margins of 0.04 ns (seed 2, core_clk) and 0.15 ns (seed 1, tap_rxc[1]) | runs/pnr, run 45, 80792ad (RTL of 9695fb6) |
| Clock crossings in routed delays | 238 crossing groups on each of seeds 1 and 2, each synchronized and under its bound, none flagged | runs/pnr, run 45, 80792ad |
| Ports and I/O standards in the routed design | every port on its site with its I/O standard, unchanged since release 1.1; bank 8 at 3V3 in the configuration | runs/pnr, run 45, 80792ad |
| Bitstream | `ecppack` of the committed seed 1 | runs/pnr, run 45, 80792ad |
| Line coverage | 97.5% of 4,085 RTL lines by the short list (bar 90%) | runs/release, run 45, 80792ad |
| Netlist smoke test | `line_rate_min` (732 checks), the tagged `tag_frames` (345) and `tool_switch_traffic` (434), in which owner 0 frees four fragments for a disabled tool, pass on the synthesized netlist | runs/release, run 45, 80792ad |
| Four-state run | no unknown control output after reset, no RTL assertion message, and a frame of tap 0 leaves tool 0 with the committed tag and a good FCS (129,149 checks) | runs/release, run 45, 80792ad |
| Rate runs, untagged | `line_rate_min`, `skew_full` (lossless at the envelope), `skew_full_disabled0` to `3` (lossless with each tool disabled in turn, 1,000 frames freed at owner 0), `skew_small`, `skew_small_mixed` (no receive FIFO drop, every unfragmented frame sent), `skew_min` (drops only at admission), `drain_full`, `tap_loss_rate` and `drain`, and the long variants of the other scenarios | runs/long, RTL of 9695fb6 |
| Rate runs, tagged | `line_rate_min_tagged` (three tagged tools at 999.75 to 999.78 Mb/s, 9,200 frames to the disabled tool), `skew_full_tagged` (lossless, tools 921.1 to 925.5 Mb/s against shares of 905.0 to 909.9), `skew_small_tagged`, `skew_min_tagged`, `drain_full_tagged`, `tap_loss_rate_tagged` | runs/long, RTL of 9695fb6 |
| Owner 0's bus load and pools | 89.29% busy in `skew_full`, 71.59% with one tool disabled (89.29% in 2.1), 67.14% in `skew_full_tagged` (88.75%); lowest pool of every source at every owner 2 cells at owner 0 in 2.2, 2.3 and 2.4, no refusal | runs/long, Releases 2.2 to 2.4 |
| Owner discards and order | a held chain freed at its first fragment, later fragments freed on arrival, the open-group rule, the mark in place of a group, the walker FIFO full, the enable's sample at the take to the cycle, holds never discarded, records after appends, splices and discards, expiry at its boundary for every setting width, the owner identity after every scenario; the first-tap rule, a group held behind its datagram's free-list frames, a clear meeting a head load, a reused context and a discarded last free frame (18,963 checks) | `tests/unit/owner`, 9695fb6 |
| Fragment key | `FRAG_KEY0` to `FRAG_KEY10` at 0x0040 to 0x004A, read as zero, active on `COMMIT` with the host key and map, kept through a core reset | tests/cases, tests/unit/parser, tests/unit/host |
| Top-level scenarios against the model | 41 scenarios and 10 checker self-tests of the CI list pass at testbench seeds 1, 3, 4 and 7, the order scenarios `order_free_list`, `order_first_again` and `order_two_lists`, `tool_disable_held`, `tool_switch_traffic`, `tool_switch_stalled` and the fragment key scenarios among them | `tests/top/run.sh short` on 810e9f0 (RTL of 9695fb6) and in CI |
| Unit testbenches | common, tap (506 checks, a `tick_us` strobe 1 to 90 cycles after a core reset), tool (3,043 checks, a core reset 1 to 140 `tx_clk` cycles before a frame's end), parser (2,695 checks, hashes against an independent Toeplitz for every VLAN count, a fifth first fragment dropped while four are outstanding), xbar (13 runs, `queue_edges`, `enable_timing` and `low_tool` among them, free count and credit checked every cycle), owner (18,963 checks), host (11,067 checks) pass | `make unit`, 9695fb6 |
| Model tests | 357 pass, the slice check's crossbar cases and the first-tap rule among them | `tests/model`, `tests/pins`, `tests/flow`, bbf0ec6 |
| Pin plan | 59 ports on their planned banks and clock pins, checked against the Trellis database; bank 8 configuration pins accepted as user I/O | `scripts/check_pins.py`, runs/pins |
| No register shared between slices or crossbar ports | `scripts/check_slices.py` passes on the netlist, fails on those of 2d39bce and 08af884 and on planted merges between crossbar ports | runs/synth, run 45, 80792ad (netlist of 9695fb6) |
| Planted bugs | 11 rows caught, one in the constraints, two in the tag logic, one in the fragment key logic and two in the owner's discard logic (row M10 functionally equivalent); rows M12 to M17, drawn in the area recovery, left the table with its logic | `make mutants`, CI on 9695fb6 |
| Unit timing out of context, a third above the clock | at 120 MHz on seeds 1 to 4: owner 127.34/127.55/124.97/126.69 MHz, crossbar 142.21/132.29/131.48/139.28 MHz (RTL unchanged since 6b2f073, seed 1 reproduced in run 41), parser 155.81/162.07/156.84/161.00 MHz; at 166 MHz: tool 168.4 to 186.3 MHz core_clk and 192.6 to 195.7 MHz tx_clk, tap 190.3 to 204.6 MHz rx_clk | runs/ooc, 9695fb6 |
| Timing budget of every external interface | RGMII receive and transmit, SPI (MISO +24.44 ns setup and +10.13 ns hold at 20 MHz), MDIO, reference clock and PHY resets, assumed figures marked with their class of part | doc/io_timing.rst |
| Floorplan | one band per slice, every slice and crossbar block RAM on a fixed site, owner, parser, crossbar port and tool LUTs held in regions, a spare block RAM site after each queue of crossbar sources 2 and 3 | doc/pin_plan.rst, runs/pnr, runs 44 and 45, 80792ad |
| Protocol models | credit and placeholder model with the tool enables read at every owner operation and grant, the owner's discards and its order rules (groups only from the first tap, a group head held while its context has free-list frames waiting), 3,240,785 states in 108 s; an order size of one datagram with three later fragments and a repeated first fragment, 743,714 states, which reaches the reorder when either rule is planted out; owner pipeline model 5,230,064 states; no error; 22 planted faults caught, one equivalent | runs/model, `make model` on bbf0ec6, `make model-faults` on bbf0ec6 |
| Reviews | rows F1 to F4 of release 2.2; rows G1 to G5 of the area recovery, with no difference at a unit's port found, and row G4 open; rows H1 to H4 of the four repairs of release 2.4 | doc/design_review.rst |

### Open

All four seeds are not met: in the release run (run 45) seeds 1 and 2 meet every clock,
which is the requirements' bar, and seeds 3 and 4 diverged in router2 (known issues, item
1). The logic area is 82% of the cells against the aim of 76% (item 15). The credit and
placeholder protocol model has a reduced form of the tool enable and a second, smaller size
for the owner's order rules (item 10). Every other target of the requirements is met on
9695fb6 with the floorplan of 80792ad. The margins and limits that remain are in the known
issues.

LUT positions count LUT4, two per CCU2C and six per TRELLIS_DPR16X4, as nextpnr packs them.

### Utilization against the estimate

The requirements' counts are an estimate, and the design is neither padded nor cut to meet
them. Area was taken out where it helped the placement to route (runs/pnr, runs 5 and 6).

| Unit, all instances | LUT positions | Estimate | DP16KD | Estimate | Why it differs |
|---|---|---|---|---|---|
| owner (4) | 34,308 | 20,000 | 128 | 80 | 64-way fingerprint compare and the list engine's registers, the walker's chain FIFO; distributed RAM moved to block RAM to fit |
| parser (4) | 14,196 | 12,000 | 12 | 8 | header walk, the 256-entry datagram table with its tags, and the fragment key RAM |
| crossbar (1) | 7,087 | 6,000 | 40 | 32 | five 512-word queues per source (review row C11), the discard grants and the low-tool rule |
| tap (4) | 3,908 | 4,800 | 8 | 8 | |
| tool (4) | 3,696 | 6,800 | 8 | 8 | the outer tag adds 135 LUT positions and 440 flip-flops per tool |
| host (1) | 2,446 | 2,500 | 3 | 4 | |
| whole design | 65,740 (69,055 TRELLIS_COMB packed, 82%) | 52,100 | 199 | 140 | |

The recovered design of 704462f, not released (known issues, item 15), packs into 61,952
TRELLIS_COMB (74%) with owner 7,714, parser 3,418 and crossbar 5,153 LUT positions an
instance (`flow/breakdown.py`, runs/synth).

Each unit's figure is from the synthesis of one instance in run 41 (`build/full/ooc`),
times the instance count; the whole design's is from its own synthesis.

## Known issues

Each item stays here until it is fixed. Rows of the review table (doc/design_review.rst)
are named where they carry the detail.

1. **Two seeds of four, with thin margins.** The release run of 2.4 (run 45, 80792ad)
   meets every clock on the committed seed 1 and on seed 2, the requirements' bar, but with
   0.04 ns of core_clk slack on seed 2 (owner 2's cover compare) and 0.15 ns of tap_rxc[1]
   slack on seed 1 (tap 1's receive MAC, a path that run 41's seed 1 met by 1.63 ns).
   Seeds 3 and 4 diverged in router2 (overuse past 11,000 wires) and were stopped at the
   45-minute limit, so all four seeds are not met. The first release run of 2.4 (run 41, the
   floorplan of 9695fb6) met the committed seed only: seed 3 missed core_clk by 0.42 ns on
   one congested route, and seeds 2 and 4 diverged. Run 41's congestion map put router2's
   last overused wires on the read data of source 3's ten queue RAMs, side by side in row 82,
   and on parser 3's nets just above them; with a spare site after each queue's two RAMs in
   rows 70 and 82, seeds 1 and 2 of the same netlist met every clock (runs 44 and 45).
   Router2's alternative weights, with and without timing-driven rip-up, did not bring any
   seed of run 41's placements near zero overuse in 24 minutes (run 43), and the spare sites
   ahead of the queues (run 34's plan, run 44) and the scheduler held in a region (run 42)
   made routing worse. Routing remains the limit: runs 29 to 45 missed on single long routes
   in a different unit each time, and the design packs into 82% of the logic cells (item
   15). After run 45 the last overused wires of seeds 3 and 4 lie over parser 2's block
   RAMs at the die's left edge, and moving those RAMs right routed worse (run 46). Four
   attempts at all four seeds were recorded for 2.1, four for 2.2, five for 2.3 (runs 35,
   36, 38, 39 and 40) and six for 2.4 (runs 41 to 46), none of which met all four.
2. **Full-skew envelope.** Every full-skew rate run is lossless on the release RTL,
   `skew_full_tagged` among them, but every source's pool at owner 0 still bottoms out at 2
   free cells (238 of 240) in `skew_full`, `skew_full_disabled0` to `3` and
   `skew_full_tagged`, under one fragment of margin, set by the fragments held for their
   first fragments (runs/long, Release 2.2). Freeing a disabled tool's fragments at the owner
   did not move that low point. The first build refused one fragment in
   `skew_full_disabled2`, which the crossbar's low-tool rule fixed by serving a tool with an
   empty transmit FIFO ahead of tools with full ones; a tool at exactly its line rate still
   never makes up a turn it loses. `skew_min` passes with drops only at admission and
   depends on the crossbar rules of review row C16; its margin is not measured.
3. **Crafted fragment identifications.** The parser's datagram table keeps 3-bit tags in
   distributed RAM and reads the rest of an entry from block RAM only on a tag hit. With
   all 64 entries of an owner sharing the tag bits, a 64-byte later fragment takes about
   84 cycles (1.07 Mframe/s against the line rate's 1.488), and the tap falls behind. Under
   the published reset key anyone on the link can make such traffic. The host now sets the
   fragment key (`FRAG_KEY0` to `FRAG_KEY10`), and under a key other than the reset value
   the same crafted datagrams spread over the tags and owners: 36.7 cycles a frame in the
   parser unit testbench, and no refusal in `review_collision_key`. What is left is a host
   that never writes a key, an outsider who learns it, and the refusals for up to
   `HOLD_TIMEOUT` that an in-traffic key change causes (specification, Fragment key).
4. **Placement.** The static placer's placements of the design do not route with router2, so
   the flow uses HeAP at 70% density with the band floorplan. With flip-flops held in the
   regions as well, HeAP's legalisation did not finish on one seed of two (runs/pnr, run 9),
   so only LUTs and distributed RAMs are held, and a few held cells end up just past a
   region's edge.
5. **Scenario reach.** `review_group_append` cannot force the group append at the top level,
   so the append is shown only by the owner unit testbench and the message model.
   `tool_overload` shows release queue drops and uncovered fragments under overload only
   through floors of one and sums, not exact counts, and `reset_rx_fifo` bounds
   `RX_RESET_DROPS` (0 to 1) through the FIFO balance rather than an exact count.
   `reserve_first` takes the reserve through held cells only, not through the context
   credit. The tool's full flag is shown to fail only by the tool unit testbench. The
   reclaim race of review row C2 is not generated at the top level, because the model cannot
   time a table entry's removal. `review_collision_skew` bounds `CONTEXT_REFUSALS` from
   zero, and `review_collision_refusals` gives it a floor of 2 per parser, which an owner
   that never refuses fails, well below the 17 refusals that the traffic can reach. A tag
   settings change is checked through a window of 54 to 90 us per commit in which either set
   may appear, and a change of a tool's tag enable is kept clear of that tool's traffic, so
   the first frame with the new settings is not pinned to a cycle at the top level (the tool
   unit testbench bounds it at 2 us). Frames of a tool near a change of its enable bit are
   optional and tied to the frames routed to it by `TX_FRAMES` plus `TX_DISABLED_DISCARDS`,
   because the model does not decide which side of the change they fall on, and `key_commit`
   checks the 70 us after a fragment key commit by conservation and counter bounds only. The
   committed scenario files are 3.84 MB of the 5 MiB that the model's tests allow, with
   frame bytes written as one hex string.
6. **Testbench limits.** The owner unit testbench's discard cases disable one tool at a
   time and drive the enables directly, so the register stages in front of the owner are
   covered only at the top level. Until the case `holds wait` was added, no case disabled
   tool 0, from which the engine's tool of a hold is derived, and a planted fault that turned
   a marked hold into a discard for tool 0 (row M11 of the planted-bug table) passed the
   whole owner unit testbench; it is now caught there as well as by lint's width check.
   Row M10 is functionally equivalent (the tail field is assigned after the head) and is
   caught by the width check only. The crossbar's
   `low_tool` test bounds a waiting tool's delay at 1,360 cycles for its own traffic only,
   and redirect frames on the bus it loads are not tested. The owner unit testbench's scan and
   hazard rule 18 cases depend on the exact pipeline timing, and an append at the head never
   waits for its entry there. A block RAM read that meets a write to the same address
   returns the old word in simulation only. Tool TX_CTL is checked from 20 ns after each
   tool's reset copy rises, link drops happen only after the traffic has drained, and the
   rate lines of the tools allow the 37 us burst tolerance. The planted faults that show the
   pin and counter checks failing were run once, not in CI. `tap_loss_rate` does not check
   the count of frames offered to the probed tap, and its bound of one extra `RX_CUT_FRAMES`
   is looser than the specification's rule that a frame in progress when the reset ends
   never enters. The short list runs with testbench seeds 7 (CI), 1, 3 and 4 only. Seeds 1,
   3 and 4 passed on a clone of 810e9f0, whose RTL is the release 2.4 commit's, and seed 7
   in its CI run; on release 2.2 only seed 7 was run. At seed 3 it failed until the transmit enables got their power-up value (6ba2d3c),
   and at seed 4 until the event crossing's overflow check waited for its first reset
   (bee2f4a), because the simulator starts flops at random values where the device clears
   them. Removing only the transmit MAC's wait for the first settings word after a `tx_clk`
   reset is not seen at the pins, because the FIFO reopens later than the word lands. After
   a `tx_clk` reset with a commit in flight, the word that was in flight lands first and the
   committed one about 100 ns later, so the first frame carries the committed settings only
   because reopening the FIFO takes longer (doc/edges.rst).
7. **Netlist smoke test.** Three scenarios only (`line_rate_min` untagged, `tag_frames` and
   `tool_switch_traffic`): the netlist build takes about 10 minutes and each run 3 minutes.
   Domain-reset scenarios cannot run on the netlist, and neither can the owner 0 probes,
   which read the RTL's hierarchy, so a rate run on the netlist prints no bus figure.
8. **I/O timing.** The receive budget needs the clock's insertion delay from the PCLKT pin to
   the IDDRX1F cells, which nextpnr does not model, so `RX_DELAY` = 98 is the budget's
   starting value and must be confirmed by a sweep on the board. Many device, board and
   host figures are assumed, the MISO hold among them. nextpnr writes no VCCIO for the
   input-only banks 6 and 7.
9. **Tap reset corner.** The receive MAC's open-frame flag, verdict registers and commit
    counter are cleared by the core reset only. An `rx_rst` that lands within a fraction of
    a nanosecond of an rx_clk edge, or a runt RXC pulse as the clock stops, could leave one
    frame miscounted (doc/edges.rst).
10. **Protocol models.** The credit and placeholder model reads a tool's enable as a free
    choice at every owner operation and grant instead of a state bit with a toggle rule,
    which did not finish; the deadlock check is taken with every tool enabled. `make model`
    checks one pool setting of three (all pools one), with a walker FIFO of two records, to
    stay within five minutes, and reaches the group append only in the planted-fault run at
    all pools two (doc/protocol_models.rst). Both models run at the smallest sizes that finish
    within five minutes and leave out resets, table fingerprint collisions, duplicates and
    overlaps, and the shared source bus (doc/protocol_models.rst). No planted fault covers
    the owner's scan stage. The owner pipeline model writes an opening's open flag and
    fingerprint row at C0 and its state and opening time at C1, as the RTL does, and has no
    notices, so the reclaim's close notice, now queued at C3, is not in it. The owner's
    order rules are reached only at the order size (one datagram, a first fragment, three
    later fragments and one repeat, two cells, no unfragmented frames, no tool discards),
    and there a context closes only once its datagram has no frame inside. The
    planted-fault table's figures other than the two order plants are from the model
    before those rules.
    The reference model's pool check counts a fragment freed for a disabled tool as held
    until the walker has freed it, at four cycles a cell where the walker takes three, so it
    is conservative, and it does not model the walker waiting for the link RAM port.
11. **Synthesis checks.** `scripts/check_slices.py` checks the four slices and the crossbar's
    four source and four sink ports, and `flow/synth.sh` takes the modules it keeps apart from
    the check. Only the slice units are kept apart: with the crossbar's ports kept as well,
    the release 2.2 logic missed core_clk on every seed that routed (runs/pnr, run 37), so a
    merge between crossbar ports is caught by the check but not prevented. The scheduler,
    the host and the top-level logic are flattened together, and logic that the RTL writes
    outside every instance and named port net (the AND of the owners' ready flags for each
    slice's `credits_ready_copy`) counts as top-level (runs/synth, Crossbar ports).
12. **Small margins.** Out of context the owner meets 120 MHz on seed 3 of the release at
    124.97 MHz, 0.33 ns to spare, and a build of release 2.4 with the free flags in
    registers reached 119.60 MHz on seed 4 on a match path that the change did not touch
    (runs/ooc/owner.md). An SPI counter read must return within 6 SCLK periods since
    MISO leaves on the rising edge, 178 ns of margin at 20 MHz (doc/host.rst).
13. **Report launch clocks.** nextpnr's JSON gives each net one launch event, so the report
    takes the launch clocks of a net from the registers in its fan-in. For the nets that
    several clocks reach (368 on run 13's seed 1), every clock gets the full range of the
    net's arrivals, so a crossing or hold figure on such a net is a bound, not the exact
    path (runs/pnr, run 13).
14. **Crossbar reset entry.** For two cycles at the start of a crossbar reset a source
    queue's `ready` is still high, so a word written then is taken in and lost with the
    reset, as in release 2.2. Whether a parser can write in those cycles was not checked
    (review row G4).
15. **Logic area.** Release 2.4 packs into 69,055 TRELLIS_COMB (82%) against the aim of
    63,776 (76%); release 2.3 kept the logic of release 2.2 at 67,753 (81%). The recovery reached 61,952 (74%) with the function,
    counters, sizes and queue depths unchanged and every unit testbench, the short list and
    the review by reading passing (704462f: owner 8,599 to 7,870 cells out of context,
    parser 3,797 to 3,611, crossbar 7,553 to 5,495), but four full runs of it (35, 36, 38 and
    39) routed worse than release 2.2, with router2 diverging on most seeds, and it was not
    released (runs/pnr, Release 2.3 keeps the logic of release 2.2). Which of its changes
    costs the routing is not known: the crossbar sinks' per-input bus copies (1,960
    flip-flops more), the parser's byte-lane header RAMs and the owner's picks were not run
    apart. Synthesis settings gained 1% at most (runs/synth).
16. **Repeated first fragments.** When copies of a first fragment arrive on two taps, the
    copy that the owner takes first gives the datagram its place (specification, Flow
    order), and the other copy, like every fragment of a tap other than the first
    fragment's after the release, is answered with a mark and appended, so it keeps no
    place among its own tap's frames. A copy that arrives first at its tap but reaches the
    owner second therefore loses its place there. The reference model places the datagram
    at the copy that arrives first at a tap and declines first fragments on two taps closer
    than 5 us, and the protocol model's order size lets a repeat come only after the
    release, so neither checks that race (doc/protocol_models.rst).
17. **Waits of the free-list order.** A group list whose head frame waits for its context's
    free-list frames also holds the frames of other contexts behind that head, and a
    context reused while its previous datagram's free-list frames wait holds the new
    datagram's groups until they are granted. Both only delay, and no long run showed a
    change in bus load or pools, but the delay is not bounded in a document. The unit
    testbench does not aim a clear at a refill's head load, only at a first link's.
18. **First fragments dropped on four outstanding.** A parser drops a first fragment while
    four of its first fragments await their open notices, also in a short burst that the
    receive FIFO could have absorbed: in the long `review_collision_skew`, 8 of 52 first
    fragments sent back to back at full skew after the expiry were dropped. The
    requirements allow drops at admission below 512 bytes, and every full-skew run at 512
    bytes and up stays lossless. The reference model takes a notice to return within 2 us
    unless a scenario names a lossy or slow-notice window, so traffic that outruns an
    owner's notices elsewhere would show as a mismatch, not pass unchecked. The counters do
    not separate these drops from drops for cells.
19. **Abort count across resets.** A frame ended with TX_ER is counted in `TX_ABORTS` after
    `core_ready` also when it ended while the core reset was held. A `tx_clk` domain reset
    before `core_ready` clears the pending count, and a count pending across a second core
    reset is made after that reset, in counters the reset has cleared.
