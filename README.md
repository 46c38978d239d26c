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
CABGA381, checks that every engineering note parses, and runs the planted-bug check.

Outside CI:

| Command | Does |
|---|---|
| `make full` | full-size run from committed files: synthesis, unit timing out of context, place and route on four seeds, timing, crossing and utilization reports, coverage, netlist smoke test, four-state run, bitstream |
| `make model` | Rumur runs of both protocol models |
| `bash tests/top/run.sh long` | every long scenario, the rate runs included |
| `bash tests/top/run.sh long line_rate_min` | four taps at line rate in 64-byte frames, owners spread, drifting clocks |
| `bash tests/top/run.sh long skew_full` | full skew at line rate, 530-byte fragments, first fragments at the envelope |
| `bash tests/top/run.sh long skew_small` | full skew, 198-byte fragments beside unfragmented frames |
| `bash tests/top/run.sh long skew_min` | full skew in 64-byte fragments beside unfragmented frames |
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

`build/` holds every output and is not committed. CI passed on a clean clone of b8a3fa2 with
an empty HOME in 492 s, and the design packs into 63,776 TRELLIS_COMB (76%) and 199 DP16KD
(run 24).

## Status

Release 2.0 is the RTL and constraints of 393adaa. It adds the outer tag at the tool ports
(interface note, Tool-side frames and Tag settings) to release 1.1, with the core_clk work
of runs 19 to 22 and the crossbar's hold on a tool after an owner grant. Its release run,
`make full` from a clean checkout of 393adaa with an empty build folder (runs/pnr, run 24),
meets every clock, hold included, on the committed seed 2 and on seeds 3 and 4, with every
crossing listed, synchronized and under its bound on those three seeds. Seed 1 misses
core_clk by 1.56 ns (78.9 MHz) and tap_rxc[2] by 0.15 ns, and all four seeds are reported.
The committed seed was 1 until run 23 and is 2 since (known issues). The same run passed the
slice check, the coverage check (97.4%), the netlist smoke test on an untagged and a tagged
scenario, the four-state run with a tagged frame, and packed the bitstream. The VERSION
register reads 0x00020000 (2.0). Every rate run passes on the release RTL, tagged and
untagged, except `skew_full_tagged`, which loses 30 fragments at admission (runs/long and the
known issues).

The hand-off documents describe 393adaa: the pin and bank plan and the floorplan
(doc/pin_plan.rst), the clock and reset plan with the clock crossings (doc/specification.rst,
Clocks and Resets, clock loss and link loss), the I/O timing budgets (doc/io_timing.rst) and
what is seen at the ports and registers, the tag registers and the tool-side frame included
(doc/interface.rst).

Figures name the run and commit that made them. Targets are those of the requirements and
the specification. Nothing below is eased.

### Met

| Item | Result | Run, commit |
|---|---|---|
| Whole function in RTL at full size | four slices, 64 contexts and 32 KB per owner, 64-bit crossbar, 256-entry datagram tables, SPI, statistics (200 counters), MDIO, tap and tool enable bits, the outer tag with its shadow registers and one settings crossing per tool | `rtl/`, 393adaa |
| Every clock, hold included, on the committed seed and on at least one of three others | seeds 2, 3 and 4: core_clk 92.5, 91.3 and 92.5 MHz (90), tx_clk 148.3, 149.3 and 156.4 MHz (125), tap clocks 143.4 to 172.6 MHz (125), spi_sclk 166.5 to 192.3 MHz (20), clk_25m 464 to 499 MHz (25); no hold violation, +0.327 ns at worst; seed 1 misses core_clk (78.9 MHz) and tap_rxc[2] (122.6 MHz) | runs/pnr, run 24, 393adaa |
| Clock crossings in routed delays | 238 crossing groups on each of seeds 2, 3 and 4, each synchronized and under its bound, the 16 of the tag settings among them (held word 1.46 to 1.60 ns against 8.00); 16 two-clock block RAMs, all in the asynchronous FIFO | runs/pnr, run 24, 393adaa |
| Ports and I/O standards in the routed design | every port on its site with its I/O standard, unchanged from release 1.1; bank 8 at 3V3 in the configuration | runs/pnr, run 24, 393adaa |
| Bitstream | `ecppack` of the committed seed | runs/pnr, run 24, 393adaa |
| Line coverage | 97.4% of 3,875 RTL lines by the short list (bar 90%) | runs/release, run 24, 393adaa |
| Netlist smoke test | `line_rate_min` (728 checks) and the tagged `tag_frames` (341 checks) pass on the synthesized netlist | runs/release, run 24, 393adaa |
| Four-state run | no unknown control output after reset, no RTL assertion message, and a frame of tap 0 leaves tool 0 with the committed tag and a good FCS (129,129 checks) | runs/release, run 24, 393adaa |
| Rate runs, untagged | `line_rate_min`, `skew_full` (lossless at the envelope), `skew_small`, `skew_min` (drops only at admission), `drain_full`, `tap_loss_rate` and `drain`, with every tag enable cleared, and the long variants of the other scenarios | runs/long, RTL of 393adaa |
| Rate runs, tagged | `line_rate_min_tagged` (taps 999.900 to 1,000.000 Mb/s in good frames, three tagged tools at 999.72 to 999.78 Mb/s counting the tag, 9,200 frames to the disabled tool, nothing else lost), `skew_small_tagged`, `skew_min_tagged`, `drain_full_tagged`, `tap_loss_rate_tagged`; `skew_full_tagged` fails (known issues) | runs/long, RTL of 393adaa |
| Top-level scenarios against the model | 30 scenarios and 10 checker self-tests of the CI list pass, among them `tag_frames`, `tag_commit` and the reset scenarios with committed tag settings | `tests/top/run.sh short`, CI run on a clean clone of b8a3fa2 |
| Unit testbenches | common, tap, tool (2,323 checks, the tag at every lane, the handshake and each reset), parser, xbar, owner, host (5,586 checks, the tag registers) pass | `make unit`, CI run on a clean clone of b8a3fa2 |
| Model tests | 285 pass, with the published Toeplitz known answers, the tag insertion, the tagged share and the slice check's own tests | `tests/model`, `tests/pins`, `tests/flow`, CI run on a clean clone of b8a3fa2 |
| Pin plan | 59 ports on their planned banks and clock pins, checked against the Trellis database; bank 8 configuration pins accepted as user I/O | `scripts/check_pins.py`, runs/pins |
| No register shared between slices | the slice units are synthesized as modules; `scripts/check_slices.py` passes on the netlist and fails on those of 2d39bce and 08af884 (303 and 261 merged registers) | runs/synth, run 24, 393adaa |
| Protocol models | credit and placeholder model 2,347,871 states, owner pipeline model 5,230,064 states with the opening writes at C0 and C1 as in the RTL, no error; 14 planted faults caught, one equivalent | runs/model, 03b350d |
| Planted bugs | 8 of 8 caught, one in the constraints and two drawn in the tag logic | `make mutants`, CI run on a clean clone of b8a3fa2 |
| Unit timing out of context, a third above the clock | owner 136.4 MHz, crossbar 142.2 MHz and parser 157.2 MHz at 120 (run 24); owner 136.4/130.7/127.5/130.0, parser 157.2/155.0/160.9/160.2 and crossbar 138.3/150.5/142.7/138.9 MHz on seeds 1 to 4 (8cbeba8); tool with the tag 171.5 to 177.0 MHz core_clk and 194.0 to 195.7 MHz tx_clk at 166, seeds 1 to 4 (ed836a7); tap 194.9 to 204.4 MHz rx_clk at 166 (7d0f267) | runs/ooc, runs/pnr |
| Timing budget of every external interface | RGMII receive and transmit, SPI (MISO +24.44 ns setup and +10.13 ns hold at 20 MHz since MISO leaves on the rising edge), MDIO, reference clock and PHY resets, assumed figures marked with their class of part; the tag leaves the transmit pins' registers and cells as they were | doc/io_timing.rst |
| Floorplan | one band per slice, every slice and crossbar block RAM on a fixed site, owner, parser, crossbar port and tool LUTs held in regions | doc/pin_plan.rst, runs/pnr, run 24 |
| Review of the outer tag | rows D1 to D6, each with its test or run; rows C1, C2, C8 and C12 closed or stated | doc/design_review.rst |

### Open

One rate run of the requirements' later change is open: `skew_full_tagged` loses 30
fragments at owner 0's admission and one tagged tool falls 1% short of its share (known
issues, item 2). Every other target of the requirements is met on 393adaa. The margins and
limits that remain are in the known issues.

LUT positions count LUT4, two per CCU2C and six per TRELLIS_DPR16X4, as nextpnr packs them.

### Utilization against the estimate

The requirements' counts are an estimate, and the design is neither padded nor cut to meet
them. Area was taken out where it helped the placement to route (runs/pnr, runs 5 and 6).

| Unit, all instances | LUT positions | Estimate | DP16KD | Estimate | Why it differs |
|---|---|---|---|---|---|
| owner (4) | 31,628 | 20,000 | 128 | 80 | 64-way fingerprint compare and the list engine's registers; distributed RAM moved to block RAM to fit |
| parser (4) | 13,912 | 12,000 | 12 | 8 | header walk and the 256-entry datagram table with its tags |
| crossbar (1) | 5,939 | 6,000 | 40 | 32 | five 512-word queues per source (review row C11) |
| tap (4) | 3,912 | 4,800 | 8 | 8 | |
| tool (4) | 3,692 | 6,800 | 8 | 8 | the outer tag adds 135 LUT positions and 440 flip-flops per tool |
| host (1) | 2,219 | 2,500 | 3 | 4 | |
| whole design | 60,825 (63,776 TRELLIS_COMB packed, 76%) | 52,100 | 199 | 140 | |

Each unit's figure is from the synthesis of one instance in run 24 (`build/full/ooc`),
times the instance count; the whole design's is from its own synthesis.

## Known issues

Each item stays here until it is fixed. Rows of the review table (doc/design_review.rst)
are named where they carry the detail.

1. **core_clk margin and the committed seed.** The release run meets core_clk on seeds 2, 3
   and 4 with 0.16 to 0.30 ns of slack (91.3 to 92.5 MHz). Seed 1 misses by 1.56 ns in
   parser 1's IPv6 walk bound, a path with more than a nanosecond of slack on the other
   seeds, and tap_rxc[2] by 0.15 ns. We moved the committed seed from 1 to 2 after run 23
   instead of changing the RTL, because every RTL change moves every seed's placement (run 21
   lost 0.76 ns on one seed from a change in another unit). Without the tag, run 22 met every
   clock on all four seeds with 0.52 ns or more (runs/pnr, runs 19 to 24).
2. **Tagged full skew.** `skew_full_tagged` fails: owner 0 refuses 4 and 26 later fragments
   of parsers 1 and 3 at admission, and tool 2 sends 900.3 Mb/s against the 909.9 Mb/s of its
   share. Four tagged tools cannot carry four taps of 530-byte fragments, so the run sends a
   quarter and more of the datagrams to a disabled tool. The probe of the release 2.0 RTL
   found the refused source's cells in holding contexts (170 to 187) and in the disabled
   tool's lists (34 to 68), waiting for turns on owner 0's bus, which is busy 89% of the
   time. Three fixes were run (runs/long, Discard grants at full skew): discard grants in
   the crossbar (in the release; no change at full skew, because the owner still reads a
   discarded frame), the owner handing a discarded frame to its walker (8 refused
   fragments, bus 71%, but `skew_full_disabled0` then refused 2, so it is not in the
   release), and six changes to where discarded frames wait (best 14). The untagged
   `skew_full`, with every tool enabled or with any one disabled, stays lossless at the
   envelope, but its owner pool bottoms out at 238 of 240 cells, under one fragment of
   margin. `skew_min` passes with drops only at admission and depends on the crossbar rules
   of review row C16; its margin is not measured.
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
   `reserve_first` takes the reserve through held cells only, not through the context credit.
   The tool's full flag is shown to fail only by the tool unit testbench. The reclaim race of
   review row C2 is not generated at the top level, because the model cannot time a table
   entry's removal, and `review_collision_skew` bounds `CONTEXT_REFUSALS` from zero, so it
   would also pass an owner that never refused. A tag settings change is checked through a
   window of 54 to 90 us per commit in which either set may appear, and a change of a tool's
   tag enable is kept clear of that tool's traffic, so the first frame with the new settings
   is not pinned to a cycle at the top level (the tool unit testbench bounds it at 2 us).
   The committed scenario files are 5.23 MB of the 5 MiB that the model's tests allow.
6. **Testbench limits.** The owner unit testbench's scan and hazard rule 18 cases depend on
   the exact pipeline timing, and an append at the head never waits for its entry there. A
   block RAM read that meets a write to the same address returns the old word in simulation
   only. Tool TX_CTL is checked from 20 ns after each tool's reset copy rises, link drops
   happen only after the traffic has drained, and the rate lines of the tools allow the
   37 us burst tolerance. The planted faults that show the pin and counter checks failing
   were run once, not in CI. `tap_loss_rate` does not check the count of frames offered to
   the probed tap, and its bound of one extra `RX_CUT_FRAMES` is looser than the
   specification's rule that a frame in progress when the reset ends never enters. The
   short list runs with testbench seeds 7 (CI), 1, 3 and 4 only. Seeds 1 and 3 pass on clean
   clones of 538a8f7, seed 4 on 613fac0 and seed 7 in CI on b8a3fa2, all with the release's
   RTL. At seed 3 it
   failed until the transmit enables got their power-up value (6ba2d3c), and at seed 4 until the event
   crossing's overflow check waited for its first reset (bee2f4a), because the simulator
   starts flops at random values where the device clears them. Removing only the transmit
   MAC's wait for the first settings word after a `tx_clk` reset is not seen at the pins,
   because the FIFO reopens later than the word lands. After a `tx_clk` reset with a commit
   in flight, the word that was in flight lands first and the committed one about 100 ns
   later, so the first frame carries the committed settings only because reopening the FIFO
   takes longer (doc/edges.rst).
7. **Netlist smoke test.** Two scenarios only (`line_rate_min` untagged and `tag_frames`):
   the netlist build takes about 11 minutes and each run 3 minutes. Domain-reset scenarios
   cannot run on the netlist.
8. **I/O timing.** The receive budget needs the clock's insertion delay from the PCLKT pin to
   the IDDRX1F cells, which nextpnr does not model, so `RX_DELAY` = 98 is the budget's
   starting value and must be confirmed by a sweep on the board. Many device, board and
   host figures are assumed, the MISO hold among them. nextpnr writes no VCCIO for the
   input-only banks 6 and 7.
9. **Tap reset corner.** The receive MAC's open-frame flag, verdict registers and commit
    counter are cleared by the core reset only. An `rx_rst` that lands within a fraction of
    a nanosecond of an rx_clk edge, or a runt RXC pulse as the clock stops, could leave one
    frame miscounted (doc/edges.rst).
10. **Protocol models.** Both run at the smallest sizes that finish within five minutes and
    leave out resets, table fingerprint collisions, duplicates and overlaps, and the shared
    source bus (doc/protocol_models.rst). No planted fault covers the owner's scan stage.
    The owner pipeline model writes an opening's open flag and fingerprint row at C0 and
    its state and opening time at C1, as the RTL does since 91a5f79, and checks the scan's
    reads in between, but not a scan read that meets a write of the same context, where the
    RAM may return a mixed word (doc/protocol_models.rst).
    The reference model's owner pool check leaves out the cells of fragments released to a
    disabled tool, which moves the largest pool use of `tap_loss_rate_tagged` from 52 to 50
    cells.
11. **Synthesis checks.** `scripts/check_slices.py` guards the slice units only. The crossbar
    and host are still flattened into the top level, so a merge inside the crossbar's
    per-port logic would not be caught, and `flow/synth.sh` names the four kept module
    types by hand.
12. **Small margins.** Out of context the owner meets 120 MHz on seed 3 of 8cbeba8 at 127.5
    MHz (runs/ooc/owner.md). An SPI counter read must return within 6 SCLK periods since
    MISO leaves on the rising edge, 178 ns of margin at 20 MHz (doc/host.rst).
13. **Report launch clocks.** nextpnr's JSON gives each net one launch event, so the report
    takes the launch clocks of a net from the registers in its fan-in. For the nets that
    several clocks reach (368 on run 13's seed 1), every clock gets the full range of the
    net's arrivals, so a crossing or hold figure on such a net is a bound, not the exact
    path (runs/pnr, run 13).
