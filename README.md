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
| `doc/` | specification, interface note, pin plan, unit notes, verification plan, design review table, protocol models |
| `model/` | bit-exact reference model in Python (`npbmodel`): packet builder, Toeplitz hashes, parser, reference broker, scenario generator |
| `models/` | Murphi protocol models, checked with Rumur by `make model` |
| `tests/cases/` | scenarios written by the model (stimulus and expected results), planted-bug table inputs |
| `tests/top/` | self-checking top-level testbench (Verilator) |
| `tests/unit/` | unit testbenches |
| `tests/model/`, `tests/pins/` | tests of the model and of the pin checker |
| `tests/release/` | line coverage, netlist smoke test and four-state run of the full-size flow |
| `tests/mutants/table.csv` | planted-bug table |
| `flow/` | synthesis, packing, out-of-context timing, place and route, reports |
| `runs/` | run records with report excerpts |

## Build and test

The machine needs Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11 with ecppack and the
Trellis database, Verilator 5.046, Icarus Verilog 13 and Python 3 with pytest and numpy.
`.ci/run` installs the Debian packages and checks that the tools are present.

The test command, run by CI:

    make -j4 --output-sync=target test

It lints the RTL (Verilator `-Wall`, Yosys `read_slang`, Icarus), checks the pin plan
against the Trellis database, runs the model's tests, the unit testbenches and the short
top-level scenarios, synthesizes the whole design with `synth_ecp5`, packs it for the
LFE5U-85F in CABGA381, checks that every engineering note parses, and runs the planted-bug
check.

Outside CI:

| Command | Does |
|---|---|
| `make full` | full-size run from committed files: synthesis, unit timing out of context, place and route on four seeds, timing, crossing and utilization reports, coverage, netlist smoke test, four-state run, bitstream |
| `make model` | Rumur runs of both protocol models |
| `bash tests/top/run.sh long` | long scenarios at full rate |
| `PYTHONPATH=model python3 -m npbmodel.gen` | regenerate the committed scenarios |

`build/` holds every output and is not committed. CI passed on a clean clone of e1ae2bd with
an empty HOME in 699 s, and that commit packs into 61,703 TRELLIS_COMB (73%) and 199 DP16KD.

## Status

Figures name the run and commit that made them. Targets are those of the requirements and
the specification. Nothing below is eased.

### Met

| Item | Result | Run, commit |
|---|---|---|
| Whole function in RTL at full size | four slices, 64 contexts and 32 KB per owner, 64-bit crossbar, 256-entry datagram tables, SPI, statistics, MDIO, tool enable bits | `rtl/`, 2d39bce |
| Top-level scenarios against the model | 18 scenarios and 7 checker self-tests of the CI list pass | `tests/top/run.sh short`, CI run on a clean clone of e1ae2bd |
| Unit testbenches | common, tap, tool, parser, xbar, owner (12,822 checks), host pass | `make unit`, CI run on a clean clone of e1ae2bd |
| Model tests | 155 pass, with the published Toeplitz known answers | `tests/model`, CI run on a clean clone of e1ae2bd |
| Pin plan | 59 ports on their planned banks and clock pins, checked against the Trellis database; bank 8 configuration pins accepted as user I/O | `scripts/check_pins.py`, runs/pins |
| Line coverage | 96.2% of 3,490 RTL lines by the short list (bar 90%) | runs/release, be553fb |
| Netlist smoke test | `line_rate_min` passes on the synthesized netlist | runs/release, be078c4 |
| Four-state run | no unknown control output after reset and no RTL assertion message, ID reads `0x4E504231` | runs/release, 5a135cb |
| Protocol models | credit and placeholder model 2,347,871 states, owner pipeline model 5,373,584 states, no error; 11 planted faults caught, one equivalent | runs/model, 51c3001 |
| Planted bugs | 6 of 6 caught, one in the constraints | `make mutants`, CI run on a clean clone of e1ae2bd |
| Unit timing at 120 MHz out of context | parser 136.0/133.6 MHz (8745614), crossbar 146.4/138.8/140.1/138.3 MHz on seeds 1 to 4 (9381e10), tool 124.6/140.4/133.3 MHz core_clk and 157.9 to 173.1 MHz tx_clk at a 130 MHz constraint (bb9a248), tap 136.4/178.5 MHz, host 151.5 MHz core_clk (add4c97) | runs/ooc |
| Timing budget of every external interface | RGMII receive and transmit, SPI, MDIO, reference clock and PHY resets, assumed figures marked | doc/io_timing.rst |
| Full place and route on the LFE5U-85F-8BG381 | `make full`: all four seeds routed (HeAP at 70% density, router2), no hold violation (worst same-clock hold slack +0.407 ns), bank 8 pins on their sites at 3V3, bitstream of seed 1 packed; timing missed, see Open | runs/pnr, run 7, 2d39bce |

### Open

| Item | Best figure | Target | Run, commit |
|---|---|---|---|
| Clocks of the routed design | seed 1: core_clk 76.2 MHz, tx_clk 111.8 MHz, tap_rxc[0] 124.5 MHz, tap_rxc[2] 123.5 MHz; tap_rxc[1], tap_rxc[3], spi_sclk and clk_25m met. Seeds 2 to 4: core_clk 63.9 to 68.9 MHz, tx_clk 99.2 to 110.0 MHz | every clock met, hold too, on seed 1 and one of seeds 2 to 4 | runs/pnr, run 7, 2d39bce |
| Clock crossings in routed delays | 156 crossings listed on seed 1; 18 groups fail: `core_rst` into the taps' and tools' reset synchronizers over the 8 ns bound, and the combinational `core_ready` into their synchronizers (both changed in d821d3c and 3748aed, not yet placed) | every crossing synchronized and bounded | runs/pnr, run 7 |
| Routing with the static placer | no seed converged at 73% of the logic cells (least 87 overused wires, seed 3) | routes | runs/pnr, run 6 |
| Owner engine timing out of context | seeds 1 and 2: 117.65 and 120.32 MHz (14ebf7d), 122.59 and 118.40 MHz (943138f), 116.36 and 122.65 MHz (6d818da); no commit meets both | 120 MHz | runs/ooc/owner.md |
| LUTs against the estimate | packed 61,416 TRELLIS_COMB (73%); owner 7,707 LUT positions per instance against 5,000, parser 3,480 against 3,000, crossbar 6,125 TRELLIS_COMB against 6,000 | 52,100 in all | runs/pnr run 6, runs/ooc |
| Block RAMs against the estimate | 199 DP16KD (owner 32 per instance, crossbar 40, parser 3 per instance) | 140 | runs/pnr, run 6 |
| SPI MISO at 20 MHz | -5.06 ns with the assumed host setup of 10 ns | positive margin | doc/io_timing.rst |

LUT positions count LUT4, two per CCU2C and six per TRELLIS_DPR16X4, as nextpnr packs them.


## Known issues

Each item stays here until it is fixed. Rows of the review table (doc/design_review.rst)
are named where they carry the detail.

1. **Area.** The netlist of be078c4 packs into 61,416 of 83,640 TRELLIS_COMB cells (73%)
   against the estimate's 52,100 LUTs, with 199 of 208 DP16KD against 140. The owner engine
   is 7,707 LUT positions per instance against 5,000, the parser 3,480 against 3,000 and the
   crossbar 6,125 cells against 6,000 with 40 block RAMs against 32 (review row C11, the
   queue sizes of the interface note need ten per source). Only nine block RAMs are left,
   so the distributed RAMs that remain (the owner's fingerprint banks, notice queue, reclaim
   links, list fields; the parser's header words and tags) cannot move.
2. **Timing of the whole design.** In run 7 (2d39bce) no seed meets every clock. The best,
   seed 1, reaches 76.2 MHz of 90 on core_clk, where the owner's match (candidate pick and
   fingerprint compares, 13.1 ns, about 8 ns out of context) suffers from the owner's spread
   over the die, and 111.8 MHz of 125 on tx_clk in the transmit MAC's load and read enable.
   tap_rxc[0] and tap_rxc[2] miss by 0.03 and 0.10 ns in the receive MAC's FIFO write. The
   core reset was one net across the die (seed 4's worst path) until d821d3c, and the owner's
   paths into its link block RAM were cut in 943138f and 6d818da; none of these is placed yet.
3. **Synthesis merges registers across slices.** Yosys merges identical registers of the four
   slices, such as the parsers' registers of the owners' notice buses, so one slice's register
   drives another slice's logic across the die (seed 2's worst core_clk path). Keep
   attributes on registers fed by broadcast buses, or synthesis with the slice hierarchy kept,
   would stop it. Not done.
4. **Owner timing out of context.** Each of the last three commits that changed the owner met
   120 MHz on one of seeds 1 and 2 and missed it on the other by up to 0.3 ns (runs/ooc/owner.md).
   The near-failing paths are spread over the list engine's grant and list choice, the match
   and the input, each with about 6.3 ns of routing, and move by about 3 MHz between
   near-identical netlists.
5. **Placement.** The static placer's placements of the 73% design do not route with router2,
   so the flow uses HeAP at 70% density, whose placements routed on all four seeds of run 7.
6. **IPv6 chain bound on a first fragment.** A first fragment whose extension chain exceeds
   the bound goes out unfragmented while its later fragments wait in their owner and expire
   (row C3).
7. **Receive crossing reset.** Frames stored but not yet read when a tap's crossing resets are
   dropped without a counter of their own, and an rx_clk reset within about 45 ns after a good
   frame ends can also count it in `RX_CUT_FRAMES` (row C10).
8. **Timeout clamping.** The host clamps the whole written word, while the model masks the
   field first, so a write of 0x200 to `HOLD_TIMEOUT` gives 500 in the device and 1 in the
   model (row C9). No scenario writes such a value.
9. **Full release queue.** A fragment whose placeholder finds its release queue full is sent
   uncovered with no counter, and its flow order is lost (row C15, the specification's flow
   order exceptions).
10. **Equal fingerprints in a datagram table.** A lookup takes the first full match in context
   order. The model refuses such scenarios, so it is not tested at the top level.
11. **Crafted fragment identifications.** The parser's datagram table keeps 3-bit fingerprint
    tags in distributed RAM and reads the rest of an entry from block RAM only on a tag hit.
    Traffic whose datagrams all share the tag bits makes each search about 70 cycles, and
    64-byte later fragments on that tap then fall below line rate. The fragment key is fixed,
    so such traffic can be made. It is described in doc/parser.rst and was not run.
12. **Scenario reach.** `review_group_append` cannot force the group append at the top level
    (the burst tolerance holds a group back about 5 us and the model needs 5 us between taps),
    so the append is shown only by the owner unit testbench and the message model.
    `skew_530` stays one fragment inside the envelope, and a top-level case that takes the
    first-fragment reserve is planned (row A7).
13. **Testbench blind spots.** PHY reset pins, MDIO writes, MISO while CS_N is high and
    `RX_LINK_DOWNS` are not checked, and tool pins are ignored for the first 2 us because
    the ODDRX1F models start unknown. Only scenarios that write `CONTROL` check
    `TX_DISABLED_DISCARDS`, and the model does not cover disabled taps. The owner unit
    testbench measures the match periods but its scan and hazard rule 18 cases depend on the
    exact pipeline timing. A block RAM read that meets a write to the same address returns
    the old word in simulation only.
14. **Netlist smoke test.** One scenario only (`line_rate_min`): the netlist build takes about
    15 minutes and the run 4 minutes. Domain-reset scenarios cannot run on the netlist.
15. **I/O timing.** The receive budget needs the clock's insertion delay from the PCLKT pin to
    the IDDRX1F cells, which nextpnr does not model, so `RX_DELAY` = 98 is the budget's
    starting value and must be confirmed by a sweep on the board. Many device, board and
    host figures are assumed, and with them MISO misses 20 MHz by 5.06 ns (removing the slow
    slew rate gains about 2 ns). nextpnr writes no VCCIO for the input-only banks 6 and 7.
16. **Protocol models.** Both run at the smallest sizes that finish within five minutes and
    leave out resets, table fingerprint collisions, duplicates and overlaps, and the shared
    source bus (doc/protocol_models.rst). No planted fault covers the owner's scan stage.
