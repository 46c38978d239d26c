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

`build/` holds every output and is not committed. CI passed on clean clones of 7aaff0a and
b93cdd4 with an empty HOME in 503 s and 607 s, and both pack into 62,493 TRELLIS_COMB (74%)
and 199 DP16KD.

## Status

Release 1.0 is not declared. The release run, `make full` from a clean checkout of 3820ef9
with an empty build folder (run 12), routed all four seeds, passed the slice check, the
crossing check, the coverage check, the netlist smoke test and the four-state run, and
packed the bitstream. Two items of the requirements' sign-off list are not met: core_clk
reaches at best 89.2 MHz of 90 (run 11, seed 4; 86.7 MHz in run 12) after four recorded
attempts, and the full-skew rate run at the specification's envelope (`skew_full`) refuses
fragments at admission. The VERSION register reads 0x00010000 (1.0). The commits after
3820ef9 change documents, run records, and the model's long-run generator and its tests
only, and leave the committed scenarios unchanged.

The hand-off documents describe the RTL and constraints of 3820ef9: the pin and bank plan
and the floorplan (doc/pin_plan.rst), the clock and reset plan (doc/specification.rst,
Clocks and Resets, clock loss and link loss), the I/O timing budgets (doc/io_timing.rst) and
what is seen at the ports and registers (doc/interface.rst).

Figures name the run and commit that made them. Targets are those of the requirements and
the specification. Nothing below is eased.

### Met

| Item | Result | Run, commit |
|---|---|---|
| Whole function in RTL at full size | four slices, 64 contexts and 32 KB per owner, 64-bit crossbar, 256-entry datagram tables, SPI, statistics (200 counters), MDIO, tap and tool enable bits | `rtl/`, 3820ef9 |
| Top-level scenarios against the model | 25 scenarios and 8 checker self-tests of the CI list pass, with the pin, reset, MDIO, MISO, link-down and discard checks in every scenario | `tests/top/run.sh short`, CI run on a clean clone of 7aaff0a |
| Unit testbenches | common, tap, tool, parser, xbar, owner (12,822 checks), host (5,425) pass | `make unit`, CI run on a clean clone of 7aaff0a |
| Model tests | 207 pass, with the published Toeplitz known answers and the slice check's own tests | `tests/model`, `tests/pins`, `tests/flow`, CI run on a clean clone of 7aaff0a |
| Rate runs that meet | `line_rate_min` (taps 999.900 to 1,000.000 Mb/s, tools 999.82 to 999.85 Mb/s, nothing lost), `skew_small`, `skew_min` (drops only at admission), `drain_full` (every credit held, then drained), `tap_loss_rate` (resume 102.0 us after the clock returns, limit 1 ms), `drain`, and the long variants of 27 other scenarios | runs/long, RTL of 5e82239 |
| Pin plan | 59 ports on their planned banks and clock pins, checked against the Trellis database; bank 8 configuration pins accepted as user I/O | `scripts/check_pins.py`, runs/pins |
| No register shared between slices | the slice units are synthesized as modules; `scripts/check_slices.py` passes on the netlist and fails on those of 2d39bce and 08af884 (303 and 261 merged registers) | runs/synth, 3820ef9 |
| Line coverage | 97.0% of 3,647 RTL lines by the short list (bar 90%) | runs/release, 3820ef9 |
| Netlist smoke test | `line_rate_min` passes on the synthesized netlist | runs/release, 3820ef9 |
| Four-state run | no unknown control output after reset and no RTL assertion message | runs/release, 3820ef9 |
| Protocol models | credit and placeholder model 2,347,871 states, owner pipeline model 5,373,584 states, no error; 11 planted faults caught, one equivalent | runs/model, 51c3001 |
| Planted bugs | 6 of 6 caught, one in the constraints | `make mutants`, CI run on a clean clone of 7aaff0a |
| Unit timing out of context, a third above the clock | owner 128.4/126.0/124.3/132.7 MHz at 120 (32952cb); parser 162.1/159.4/163.2/162.5 MHz at 150 (a27a74c); crossbar 139.6/120.4/141.6/142.7 MHz at 120 (6d3e0e5); tool 173.6/166.8/167.8/168.4 MHz core_clk and 178.6 to 196.2 MHz tx_clk at 166 (e438764); tap 194.9 to 204.4 MHz rx_clk and 163.6 to 173.6 MHz core_clk at 166 (7d0f267), seeds 1 to 4 | runs/ooc |
| Timing budget of every external interface | RGMII receive and transmit, SPI (MISO +24.44 ns setup and +10.13 ns hold at 20 MHz since MISO leaves on the rising edge), MDIO, reference clock and PHY resets, assumed figures marked with their class of part | doc/io_timing.rst |
| Hold | no hold violation on any seed; worst same-clock hold slack +0.327 ns | runs/pnr, run 12, 3820ef9 |
| Ports and I/O standards in the routed design | every port on its site with its I/O standard; bank 8 at 3V3 in the configuration | runs/pnr, run 12, 3820ef9 |
| Bitstream | `ecppack` of the committed seed | runs/pnr, run 12, 3820ef9 |
| Clock crossings in routed delays | 167 crossing groups listed on seed 1, each synchronized and under its bound; the bar asks this of the seeds that close, and none closes core_clk yet | runs/pnr, run 12, 3820ef9 |
| Floorplan | one band per slice, every slice and crossbar block RAM on a fixed site, owner, parser and crossbar port LUTs held in regions; 14 of 50,134 held cells just past a region edge (picture check: at most one in a thousand) | doc/pin_plan.rst, runs/pnr |

### Open

| Item | Best figure | Target | Run, commit |
|---|---|---|---|
| core_clk in the routed design | 89.2 MHz on run 11 seed 4 (89c7e9e), the other seeds 82.4 to 83.2 MHz; run 12: 76.9, 83.7, 86.7 and 86.3 MHz on seeds 1 to 4 | 90 MHz on seed 1 and on one of seeds 2 to 4 | runs/pnr, runs 9 to 12 |
| Other clocks in the routed design | run 12 seed 1 meets tx_clk (127.0 MHz), all four tap clocks (158.6 to 179.1 MHz), spi_sclk and clk_25m; tx_clk on seeds 2 to 4: 125.0 (0.001 ns short), 122.6 and 116.5 MHz, tap clocks met on every seed | every clock met on seed 1 and one of seeds 2 to 4 | runs/pnr, run 12, 3820ef9 |
| Full skew at line rate with first fragments at the envelope | `skew_full` refuses 89 later fragments at admission (parsers 1 and 2) with every tap at line rate and every tool's share at 100% of its line rate | lossless | runs/long, RTL of 5e82239 |

LUT positions count LUT4, two per CCU2C and six per TRELLIS_DPR16X4, as nextpnr packs them.

### Utilization against the estimate

The requirements' counts are an estimate, and the design is neither padded nor cut to meet
them. Area was taken out where it helped the placement to route (runs/pnr, runs 5 and 6).

| Unit, all instances | LUT positions | Estimate | DP16KD | Estimate | Why it differs |
|---|---|---|---|---|---|
| owner (4) | 30,792 | 20,000 | 128 | 80 | 64-way fingerprint compare and the list engine's registers; distributed RAM moved to block RAM to fit |
| parser (4) | 13,808 | 12,000 | 12 | 8 | header walk and the 256-entry datagram table with its tags |
| crossbar (1) | 5,846 | 6,000 | 40 | 32 | five 512-word queues per source (review row C11) |
| tap (4) | 3,908 | 4,800 | 8 | 8 | |
| tool (4) | 3,156 | 6,800 | 8 | 8 | |
| host (1) | 2,183 | 2,500 | 3 | 4 | |
| whole design | 59,588 (62,493 TRELLIS_COMB packed, 74%) | 52,100 | 199 | 140 | |

Each unit's figure is from the synthesis of one instance in run 12 (`build/full/ooc`),
times the instance count; the whole design's is from its own synthesis.

## Known issues

Each item stays here until it is fixed. Rows of the review table (doc/design_review.rst)
are named where they carry the detail.

1. **core_clk.** Four recorded attempts missed 90 MHz: the band floorplan (run 9, 78.5 MHz),
   per-unit reset copies with the port paths cut (run 10, 84.2 MHz), the owner's and
   parser's logic depth (run 11, 89.2 MHz on seed 4, 0.10 ns short) and the tool FIFO's
   full flag (run 12, 86.7 MHz). The remaining worst paths move with the seed: the owner's
   list engine (refill state into the clock enables of the engine's operation and the
   expiry walker, 8 logic cells), the owner's hit register and the crossbar's refund and
   credit paths. They are 5 to 14 logic cells deep and take 11.2 to 13.0 ns, most of it
   routing, while out of context the owner reaches 124.3 to 132.7 MHz, so the spread of an
   owner over its region of about 80 by 20 tiles is the likely limit. A tighter owner region
   was not tried (runs/pnr, runs 11 and 12).
2. **Full skew at the envelope (`skew_full`).** With every fragment sent to owner 0, first
   fragments two datagrams late and every tap at line rate, each tool is loaded to exactly
   100% of its line rate, so no tool can work off a delay. Each released group reaches its
   tool about 17.5 us after its first fragment, the wait builds up over the first five
   datagrams, and released fragments hold their owner cells during it, which the envelope
   does not count. On the RTL of 5e82239, 89 later fragments are refused at admission
   (parsers 1 and 2), and tool 2 sends 915.8 Mb/s where its share needs 981.9. With first
   fragments one datagram late the same traffic is lossless. Six changes of the crossbar
   allocator were tried in simulation on 08af884 and none made it lossless (runs/long).
3. **Full skew in 64-byte fragments (`skew_min`).** On the RTL of 08af884 tap 0 dropped 145
   frames at its receive FIFO, 27 of them unfragmented, because the owner input took the
   redirect frames of the owner's own slice at half the rate of the others. On the RTL of
   5e82239 the run passes, with drops only at admission. Which change between them removed
   the cause was not traced, so the margin is unknown (runs/long).
4. **Crafted fragment identifications.** The parser's datagram table keeps 3-bit tags in
   distributed RAM and reads the rest of an entry from block RAM only on a tag hit. Measured
   in the parser unit testbench: with all 64 entries of an owner sharing the tag bits, a
   search takes 70 cycles and a 64-byte later fragment about 84 cycles, 1.07 Mframe/s
   against the line rate's 1.488, so the tap falls behind and its receive FIFO overflows
   after about 150 us. With 32 shared entries line rate holds. The fragment key is fixed,
   so such traffic can be made (doc/parser.rst).
5. **Placement.** The static placer's placements of the design do not route with router2, so
   the flow uses HeAP at 70% density with the band floorplan. With flip-flops held in the
   regions as well, HeAP's legalisation did not finish on one seed of two (runs/pnr, run 9),
   so only LUTs and distributed RAMs are held, and a few held cells end up just past a
   region's edge.
6. **Scenario reach.** `review_group_append` cannot force the group append at the top level,
   so the append is shown only by the owner unit testbench and the message model.
   `queue_full` fills a release queue during a tx_clk reset rather than by overload, and
   `reset_rx_fifo` bounds `RX_RESET_DROPS` (0 to 1) through the FIFO balance rather than an
   exact count. `reserve_first` takes the reserve through held cells only, not through the
   context credit. The tool's full flag is shown to fail only by the tool unit testbench.
7. **Testbench limits.** The owner unit testbench's scan and hazard rule 18 cases depend on
   the exact pipeline timing, and an append at the head never waits for its entry there. A
   block RAM read that meets a write to the same address returns the old word in simulation
   only. Tool TX_CTL is checked from 20 ns after each tool's reset copy rises, link drops
   happen only after the traffic has drained, and the rate lines of the tools allow the
   37 us burst tolerance. The planted faults that show the pin and counter checks failing
   were run once, not in CI. `tap_loss_rate` does not check the count of frames offered to
   the probed tap, and its bound of one extra `RX_CUT_FRAMES` is looser than the
   specification's rule that a frame in progress when the reset ends never enters.
8. **Netlist smoke test.** One scenario only (`line_rate_min`): the netlist build takes about
   15 minutes and the run 4 minutes. Domain-reset scenarios cannot run on the netlist.
9. **I/O timing.** The receive budget needs the clock's insertion delay from the PCLKT pin to
   the IDDRX1F cells, which nextpnr does not model, so `RX_DELAY` = 98 is the budget's
   starting value and must be confirmed by a sweep on the board. Many device, board and
   host figures are assumed, the MISO hold among them. nextpnr writes no VCCIO for the
   input-only banks 6 and 7.
10. **Tap reset corner.** The receive MAC's open-frame flag, verdict registers and commit
    counter are cleared by the core reset only. An `rx_rst` that lands within a fraction of
    a nanosecond of an rx_clk edge, or a runt RXC pulse as the clock stops, could leave one
    frame miscounted (doc/edges.rst).
11. **Protocol models.** Both run at the smallest sizes that finish within five minutes and
    leave out resets, table fingerprint collisions, duplicates and overlaps, and the shared
    source bus (doc/protocol_models.rst). No planted fault covers the owner's scan stage.
12. **Synthesis checks.** `scripts/check_slices.py` guards the slice units only. The crossbar
    and host are still flattened into the top level, so a merge inside the crossbar's
    per-port logic would not be caught, and `flow/synth.sh` names the four kept module
    types by hand.
13. **Small margins.** Out of context the crossbar meets 120 MHz on seed 2 by 0.02 ns, from a
    queue's output word into the redirect queue's start flag (runs/ooc/xbar.md). An SPI
    counter read must return within 6 SCLK periods since MISO leaves on the rising edge,
    178 ns of margin at 20 MHz (doc/host.rst).
