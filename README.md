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

`build/` holds every output and is not committed.

## Status

Figures name the run and commit that made them. Targets are those of the requirements and
the specification. Nothing below is eased.

### Met

| Item | Result | Run, commit |
|---|---|---|
| Whole function in RTL at full size | four slices, 64 contexts and 32 KB per owner, 64-bit crossbar, 256-entry datagram tables, SPI, statistics, MDIO | `rtl/`, a84e52c |
| Top-level scenarios against the model | 17 scenarios and 7 checker self-tests of the CI list pass; all 22 model scenarios and their long variants passed on 07e28b1 | `tests/top/run.sh short`, CI run on a clean clone of f32318d; `run.sh all` and `long` on 07e28b1 (tests/top/README.rst) |
| Unit testbenches | common, tap, tool, parser, xbar, owner, host pass | `make unit`, CI run on a clean clone of f32318d |
| Model tests | 128 pass, with the published Toeplitz known answers | `tests/model`, 6bb933d |
| Pin plan | 59 ports on their planned banks and clock pins, checked against the Trellis database; bank 8 configuration pins accepted as user I/O | `scripts/check_pins.py`, runs/pins |
| Line coverage | 95.8% of RTL lines by the short list (bar 90%) | runs/release, a03d125 |
| Netlist smoke test | `line_rate_min` passes on the synthesized netlist | runs/release, a03d125 |
| Four-state run | no unknown control output after reset, ID reads `0x4E504231` | runs/release, a03d125 |
| Protocol models | credit and placeholder model 2,347,871 states, owner pipeline model 4,754,456 states, no error; 11 planted faults caught | runs/model, 161ccab and 43011d4 |
| Planted bugs | 6 of 6 caught, one in the constraints | `make mutants`, CI run on a clean clone of f32318d |
| Unit timing at 120 MHz out of context | parser 127.9 MHz, crossbar 122.3 MHz (seed 1), tap 136.4/178.5 MHz, tool 135.0/170.7 MHz, host 146.2/129.7 MHz | runs/ooc |

### Open

| Item | Best figure | Target | Run, commit |
|---|---|---|---|
| Full place and route on the LFE5U-85F-8BG381 | seeds 1, 2 and 3 placed at 89% of the logic cells (netlist of 8678e83); no router converged (router2 left 30,000 to 37,000 overused wires after 8 to 14 iterations); after placement core_clk 56.4 MHz, tx_clk 58.1 MHz, tap_rxc 88.3 to 133.7 MHz, spi_sclk 126.4 MHz | every clock met, hold too, on seed 1 and one of seeds 2 to 4 | runs/pnr, run 5 |
| Owner engine timing out of context | 92.5 MHz seed 1, 87.0 MHz seed 2 (8678e83); 95.1 MHz (27f2dc5) and 90.0 MHz (232568c), seed 1 | 120 MHz | runs/ooc/owner.md |
| Crossbar timing, seed 2 | 112.4 MHz | 120 MHz | runs/ooc/xbar.md, fa0d466 |
| LUTs against the estimate | owner about 8,770 LUT sites per instance against 5,000, parser 4,112 against 3,000, crossbar 7,081 against 6,000 | 52,100 in all | runs/ooc |
| Block RAMs against the estimate | 179 DP16KD (owner 28 per instance, crossbar 40) | 140 | packing of 8678e83 and f32318d |
| Hold, clock crossings in routed delays, four seeds | not yet reported on a routed design | every clock on the committed seed and one of three others | runs/pnr |
| Bitstream | not packed | packs | runs/pnr |


## Known issues

Each item stays here until it is fixed. Rows of the review table (doc/design_review.rst)
are named where they carry the detail.

1. **Area.** The netlist of 8678e83 packs into 74,444 of 83,640 TRELLIS_COMB cells (89%),
   and that of f32318d into 77,511 (92%), against the estimate's 52,100 LUTs, with 179 of 208
   DP16KD against 140. The owner engine is about 8,770 LUT sites per instance against 5,000,
   after its restructuring from 16,494. The parser is
   4,112 against 3,000, and the crossbar 7,081 against 6,000 with 40 block RAMs against 32
   (review row C11). The remaining steps are in runs/ooc/owner.md and runs/ooc/parser.md.
2. **Owner timing.** 83.7 to 95.1 MHz out of context against 120 MHz, depending on the commit and seed. The list engine decides
   its action, stall and list update in one cycle. A registered update port with a bypass is
   the fix, and it changes the list hazard rules and the pipeline model.
3. **Place and route.** The design was placed on seeds 1 to 3 (netlist of 8678e83, 89% of the logic
   cells) but not routed: router1 and router2 both stalled in congestion, router2 with
   30,000 to 37,000 overused wires after 8 to 14 iterations. The estimates after placement miss core_clk (56.4 against 90 MHz), tx_clk (58.1
   against 125 MHz) and two tap clocks. Later commits pack to 92% and were not placed. The
   design must shrink (item 1) before it can be routed and timed (runs/pnr, run 5).
4. **Tool enable.** The tool enable bits of `CONTROL` have no effect (row C5).
5. **IPv6 chain bound on a first fragment.** A first fragment whose extension chain exceeds
   the bound goes out unfragmented while its later fragments wait in their owner and expire
   (row C3).
6. **Receive crossing reset.** Frames stored but not yet read when a tap's crossing resets are
   dropped without a counter of their own, and an rx_clk reset within about 45 ns after a good
   frame ends can also count it in `RX_CUT_FRAMES` (row C10).
7. **Timeout clamping.** The host clamps the whole written word, while the model masks the
   field first, so a write of 0x200 to `HOLD_TIMEOUT` gives 500 in the device and 1 in the
   model (row C9). No scenario writes such a value.
8. **Full release queue.** A fragment whose placeholder finds its release queue full is sent
   uncovered with no counter, and its flow order is lost (row C15, the specification's flow
   order exceptions).
9. **Equal fingerprints in a datagram table.** A lookup takes the first hit's tool. The model
   refuses such scenarios, so it is not tested at the top level.
10. **Scenario reach.** `review_group_append` cannot force the group append at the top level
    (the burst tolerance holds a group back about 5 us and the model needs 5 us between taps),
    so the append is shown only by the owner unit testbench and the message model.
    `skew_530` stays one fragment inside the envelope, and a top-level case that takes the
    first-fragment reserve is planned (row A7).
11. **Testbench blind spots.** PHY reset pins, MDIO writes, MISO while CS_N is high and
    `RX_LINK_DOWNS` are not checked, and tool pins are ignored for the first 2 us because
    the ODDRX1F models start unknown. The CI list does not write the key, map or `PHY_RESET`
    registers (they are written by `commit` and other scenarios outside it), so `npb_regs`
    has the lowest line coverage, 84.5%.
12. **Netlist smoke test.** One scenario only (`line_rate_min`), and it takes about 45 minutes
    in the full-size run. Domain-reset scenarios cannot run on the netlist.
13. **I/O timing.** The DELAYG values are untuned, the IDDRX1F and ODDRX1F alignment is taken
    from simulation models, and the RGMII interfaces have no timing budget yet. The core PLL's
    reference reaches it through general routing from C18, and its jitter is unchecked.
    nextpnr writes no VCCIO for the input-only banks 6 and 7.
14. **Simulation assertions.** The assertions in `npb_event_cross` and `npb_tool` are not
    gated by reset and print errors on unknown values before reset in Icarus. The four-state
    check ignores them before the core is ready.
15. **Protocol models.** Both run at the smallest sizes that finish within five minutes and
    leave out resets, table fingerprint collisions, duplicates and overlaps, and the shared
    source bus (doc/protocol_models.rst).

