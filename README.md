# nanning-npb

Production image of a four-slice, fragment-aware packet broker for the Lattice
LFE5U-85F-8BG381 (ECP5-85, speed grade 8). Four RGMII tap ports receive the members of an
aggregated uplink, four RGMII tool ports feed intrusion-detection sensors, and every flow
leaves exactly one tool in arrival order. Fragments are redirected over a two-class credit
crossbar to an owner slice that holds them until the first fragment names the flow. A host
sets the hash key, tool map and timeouts over SPI. All RTL is SystemVerilog.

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
| `PYTHONPATH=model python3 -m npbmodel.gen` | regenerate the committed scenarios |

`build/` holds every output and is not committed. CI passed on clean clones of 80fd259, 6dffbf5
and b346807 with an empty HOME in 600 s, 389 s and 367 s, and the design packs into 63,072 TRELLIS_COMB
(75%) and 199 DP16KD (run 18).

## Status

Release 1.1 is the RTL and constraints of 80fd259. Its release run, `make full` from a clean
checkout of 80fd259 with an empty build folder (runs/pnr, run 18), meets every clock, hold
included, on the committed seed 1 and on seeds 2 and 4, with every crossing listed,
synchronized and under its bound on those three seeds. Seed 3 misses core_clk by 0.19 ns
(88.5 MHz), and all four seeds are reported. The same run passed the slice check, the
coverage check (97.1%), the netlist smoke test and the four-state run, and packed the
bitstream. The VERSION register reads 0x00010001 (1.1). Every rate run of the requirements
passes on 80fd259, `skew_full` at the specification's envelope among them (runs/long).
Release 1.0 (9cfbb8f, run 16) refused one `skew_full` fragment at admission, which 1.1
fixes. The commits after 80fd259 change documents, run records, the model and the
scenarios only, not the RTL or the constraints.

The hand-off documents describe 80fd259: the pin and bank plan and the floorplan
(doc/pin_plan.rst), the clock and reset plan (doc/specification.rst, Clocks and Resets,
clock loss and link loss), the I/O timing budgets (doc/io_timing.rst) and what is seen at
the ports and registers (doc/interface.rst).

Figures name the run and commit that made them. Targets are those of the requirements and
the specification. Nothing below is eased.

### Met

| Item | Result | Run, commit |
|---|---|---|
| Whole function in RTL at full size | four slices, 64 contexts and 32 KB per owner, 64-bit crossbar, 256-entry datagram tables, SPI, statistics (200 counters), MDIO, tap and tool enable bits | `rtl/`, 80fd259 |
| Every clock, hold included, on the committed seed and on at least one of three others | seeds 1, 2 and 4: core_clk 95.2, 92.6 and 91.6 MHz (90), tx_clk 156.0, 157.6 and 168.0 MHz (125), tap clocks 138.7 to 179.1 MHz (125), spi_sclk 177.6 to 196.2 MHz (20), clk_25m 454 to 499 MHz (25); no hold violation, +0.327 ns at worst; seed 3 misses core_clk by 0.19 ns (88.5 MHz) | runs/pnr, run 18, 80fd259 |
| Clock crossings in routed delays | 222 crossing groups on each of seeds 1, 2 and 4, each synchronized and under its bound; 16 two-clock block RAMs, all in the asynchronous FIFO | runs/pnr, run 18, 80fd259 |
| Ports and I/O standards in the routed design | every port on its site with its I/O standard; bank 8 at 3V3 in the configuration | runs/pnr, run 18, 80fd259 |
| Bitstream | `ecppack` of the committed seed | runs/pnr, run 18, 80fd259 |
| Line coverage | 97.1% of 3,746 RTL lines by the short list (bar 90%) | runs/release, run 18, 80fd259 |
| Netlist smoke test | `line_rate_min` passes on the synthesized netlist (728 checks) | runs/release, run 18, 80fd259 |
| Four-state run | no unknown control output after reset and no RTL assertion message (79,206 checks) | runs/release, run 18, 80fd259 |
| Rate runs | `line_rate_min` (taps 999.900 to 1,000.000 Mb/s, tools 999.83 to 999.85 Mb/s, nothing lost), `skew_full` (every tap at line rate, first fragments at the envelope, lossless, tools 998.67 to 999.81 Mb/s), `skew_small`, `skew_min` (drops only at admission), `drain_full` (every credit held, then drained), `tap_loss_rate` (resume 102.0 us after the clock returns, limit 1 ms), `drain`, and the long variants of 27 other scenarios | runs/long, RTL of 453c17e and 80fd259 |
| Top-level scenarios against the model | 26 scenarios and 8 checker self-tests of the CI list pass, with the pin, reset, MDIO, MISO, link-down and discard checks in every scenario; also with testbench seed 3 | `tests/top/run.sh short`, CI run on a clean clone of 6dffbf5 (25 scenarios); `tool_overload` on 80fd259; seed 3 on 9cfbb8f |
| Unit testbenches | common, tap, tool, parser, xbar, owner, host pass | `make unit`, CI run on a clean clone of 6dffbf5 |
| Model tests | 211 pass, with the published Toeplitz known answers and the slice check's own tests | `tests/model`, `tests/pins`, `tests/flow`, bfca58b |
| Pin plan | 59 ports on their planned banks and clock pins, checked against the Trellis database; bank 8 configuration pins accepted as user I/O | `scripts/check_pins.py`, runs/pins |
| No register shared between slices | the slice units are synthesized as modules; `scripts/check_slices.py` passes on the netlist and fails on those of 2d39bce and 08af884 (303 and 261 merged registers) | runs/synth, run 18, 80fd259 |
| Protocol models | credit and placeholder model 2,347,871 states, owner pipeline model 5,373,584 states, no error; 11 planted faults caught, one equivalent | runs/model, 51c3001 |
| Planted bugs | 6 of 6 caught, one in the constraints | `make mutants`, CI run on a clean clone of 6dffbf5 |
| Unit timing out of context, a third above the clock | owner 133.0 MHz and crossbar 134.7 MHz at 120, parser 161.9 MHz at 150 (run 18); owner 128.7/122.0/133.6/131.4 MHz (b8cda3c), crossbar 139.4 to 143.5 MHz (2215edb), parser 156.7 to 162.8 MHz (906ab3e), seeds 1 to 4; tool 166.8 to 173.6 MHz core_clk and 178.6 to 196.2 MHz tx_clk at 166 (e438764); tap 194.9 to 204.4 MHz rx_clk at 166 (7d0f267) | runs/ooc, runs/pnr |
| Timing budget of every external interface | RGMII receive and transmit, SPI (MISO +24.44 ns setup and +10.13 ns hold at 20 MHz since MISO leaves on the rising edge), MDIO, reference clock and PHY resets, assumed figures marked with their class of part | doc/io_timing.rst |
| Floorplan | one band per slice, every slice and crossbar block RAM on a fixed site, owner, parser, crossbar port and tool LUTs held in regions; 18 of 53,788 held cells just past a region edge (picture check: at most one in a thousand) | doc/pin_plan.rst, runs/pnr, run 18 |

### Open

No target of the requirements is open on 80fd259. The margins and limits that remain are in
the known issues.

LUT positions count LUT4, two per CCU2C and six per TRELLIS_DPR16X4, as nextpnr packs them.

### Utilization against the estimate

The requirements' counts are an estimate, and the design is neither padded nor cut to meet
them. Area was taken out where it helped the placement to route (runs/pnr, runs 5 and 6).

| Unit, all instances | LUT positions | Estimate | DP16KD | Estimate | Why it differs |
|---|---|---|---|---|---|
| owner (4) | 31,340 | 20,000 | 128 | 80 | 64-way fingerprint compare and the list engine's registers; distributed RAM moved to block RAM to fit |
| parser (4) | 13,936 | 12,000 | 12 | 8 | header walk and the 256-entry datagram table with its tags |
| crossbar (1) | 5,934 | 6,000 | 40 | 32 | five 512-word queues per source (review row C11) |
| tap (4) | 3,912 | 4,800 | 8 | 8 | |
| tool (4) | 3,152 | 6,800 | 8 | 8 | |
| host (1) | 2,151 | 2,500 | 3 | 4 | |
| whole design | 60,136 (63,077 TRELLIS_COMB packed, 75%) | 52,100 | 199 | 140 | |

Each unit's figure is from the synthesis of one instance in run 16 (`build/full/ooc`),
times the instance count; the whole design's is from its own synthesis.

## Known issues

Each item stays here until it is fixed. Rows of the review table (doc/design_review.rst)
are named where they carry the detail.

1. **core_clk margin.** The release run meets core_clk on seeds 1, 2 and 4 with 0.20 to
   0.61 ns of slack (2 to 5%), and seed 3 misses by 0.19 ns (88.5 MHz), from owner 3's
   free-context flag into the address of an interval block RAM. The worst paths of runs 17
   and 18 are spread over the owner's match and lists, the parser's notice landing and the
   microsecond tick's route, each a few tenths of a nanosecond from the period, so whether a
   seed closes depends on placement more than on one path (runs/pnr, runs 13 to 18).
2. **Full skew margins.** `skew_full` is lossless since 453c17e, but its owner pool peaks at
   238 of 240 cells, under one fragment of margin. `skew_min` passes with drops only at
   admission (808, 21, 785 and 808 on the four parsers) and depends on the crossbar rules of
   review row C16; its margin is not measured (runs/long).
3. **Crafted fragment identifications.** The parser's datagram table keeps 3-bit tags in
   distributed RAM and reads the rest of an entry from block RAM only on a tag hit. Measured
   in the parser unit testbench: with all 64 entries of an owner sharing the tag bits, a
   search takes 70 cycles and a 64-byte later fragment about 84 cycles, 1.07 Mframe/s
   against the line rate's 1.488, so the tap falls behind and its receive FIFO overflows
   after about 150 us. With 32 shared entries line rate holds. The fragment key is fixed,
   so such traffic can be made (doc/parser.rst).
4. **Placement.** The static placer's placements of the design do not route with router2, so
   the flow uses HeAP at 70% density with the band floorplan. With flip-flops held in the
   regions as well, HeAP's legalisation did not finish on one seed of two (runs/pnr, run 9),
   so only LUTs and distributed RAMs are held, and a few held cells end up just past a
   region's edge.
5. **Scenario reach.** `review_group_append` cannot force the group append at the top level,
   so the append is shown only by the owner unit testbench and the message model.
   `tool_overload` shows release queue drops and uncovered fragments under overload only
   through floors of one and sums, not exact counts, and `reset_rx_fifo` bounds `RX_RESET_DROPS` (0 to 1) through the FIFO balance rather than an
   exact count. `reserve_first` takes the reserve through held cells only, not through the
   context credit. The tool's full flag is shown to fail only by the tool unit testbench.
6. **Testbench limits.** The owner unit testbench's scan and hazard rule 18 cases depend on
   the exact pipeline timing, and an append at the head never waits for its entry there. A
   block RAM read that meets a write to the same address returns the old word in simulation
   only. Tool TX_CTL is checked from 20 ns after each tool's reset copy rises, link drops
   happen only after the traffic has drained, and the rate lines of the tools allow the
   37 us burst tolerance. The planted faults that show the pin and counter checks failing
   were run once, not in CI. `tap_loss_rate` does not check the count of frames offered to
   the probed tap, and its bound of one extra `RX_CUT_FRAMES` is looser than the
   specification's rule that a frame in progress when the reset ends never enters. The
   short list runs with testbench seeds 7 (CI) and 3 only. At seed 3 it failed until the
   transmit enables got their power-up value (6ba2d3c), because the simulator starts flops
   at random values where the device clears them.
7. **Netlist smoke test.** One scenario only (`line_rate_min`): the netlist build takes about
   15 minutes and the run 4 minutes. Domain-reset scenarios cannot run on the netlist.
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
11. **Synthesis checks.** `scripts/check_slices.py` guards the slice units only. The crossbar
    and host are still flattened into the top level, so a merge inside the crossbar's
    per-port logic would not be caught, and `flow/synth.sh` names the four kept module
    types by hand.
12. **Small margins.** Out of context the owner meets 120 MHz on seed 2 of b8cda3c at 122.0
    MHz (runs/ooc/owner.md). An SPI counter read must return within 6 SCLK periods since
    MISO leaves on the rising edge, 178 ns of margin at 20 MHz (doc/host.rst).
13. **Report launch clocks.** nextpnr's JSON gives each net one launch event, so the report
    takes the launch clocks of a net from the registers in its fan-in. For the nets that
    several clocks reach (368 on run 13's seed 1), every clock gets the full range of the
    net's arrivals, so a crossing or hold figure on such a net is a bound, not the exact
    path (runs/pnr, run 13).
