# Release checks: coverage, netlist smoke test, four-state run

The full-size flow (`make full`) runs three verification checks after the bitstream, each a
script in `tests/release/` that exits non-zero when it cannot run or misses its bar. The flow
runs them from its export of the commit and passes its own synthesis result in `NPB_NETLIST`.
Each can also be run by hand from a checkout.

| Check | Script | Bar |
|---|---|---|
| Line coverage of `rtl/` by the top-level testbench | `coverage.sh` | 90% of the lines, short list |
| Synthesized netlist under the top-level testbench | `netlist_smoke.sh` | `line_rate_min`, `tag_frames` and `tool_switch_traffic` pass, one of them with tagged tools (since run 23, the third since run 27) |
| Icarus four-state run from power-on | `four_state.sh` | no unknown control output after reset, ID reads `0x4E504231`, a tagged frame leaves a tool (since run 23) |

We ran all three on commit a03d125 (RTL, testbench and scenarios) from a `git archive`
export, with `coverage.sh` as of 63cbee7, which only adds the job-count option. The reasons
in the exclusion list were reworded afterwards, with the same patterns. Synthesis of that commit with `flow/synth.sh` gave 80,627 LUT4,
58,566 flip-flops, 2,856 LUT RAMs and 147 DP16KD.

## Results

| Check | Result | Figures | Build | Run |
|---|---|---|---|---|
| Coverage | pass | 95.8% (3,005 of 3,136 lines), 13 lines excluded, 17 scenarios pass | 325 s (one job) | 817 s (one job) |
| Netlist smoke test | pass | `line_rate_min`, 703 checks, 256 frames over all four slices | 1,923 s (two jobs) | 747 s |
| Four-state run | pass | 79,206 checks from 21.6 us to 84.8 us, ID `4e504231` | 1 s | 90 s |

## Coverage

The testbench is built with Verilator `--coverage-line` into `build/coverage/`, runs every
scenario of `tests/top/short.txt` except the checker self-tests (their planted errors are in
the expected files and test the checker), and the runs are merged with
`verilator_coverage`. A scenario that fails fails the check, and its data is dropped.
The table per file goes to `build/coverage/summary.txt` with every excluded and every
missed line.

The weakest files at a03d125:

| File | Lines | Hit | Cover |
|---|---|---|---|
| `rtl/host/npb_regs.sv` | 142 | 120 | 84.5% |
| `rtl/owner/npb_owner_lists.sv` | 397 | 346 | 87.2% |
| `rtl/tap/npb_rx_mac.sv` | 89 | 83 | 93.3% |
| `rtl/owner/npb_owner_release.sv` | 171 | 160 | 93.6% |
| `rtl/parser/npb_parser.sv` | 242 | 229 | 94.6% |
| Total | 3,136 | 3,005 | 95.8% |

In `npb_regs.sv` the short list never writes the key, map or `PHY_RESET` registers, never
commits and never reads `VERSION` or `STATUS` (the `commit` scenario is not in the short
list). Eleven of its missed lines are the body of `reset_value()`, which runs during every
sweep but is called from a continuous assignment, where Verilator places no line points.
In `npb_owner_lists.sv` the misses are the append to a group whose end is the head of its
list, the group-mark action and a list refill held back while the read port is busy. In
`npb_rx_mac.sv` they are the SKIP state (a frame without a proper preamble) and frames
with RX_ER or a preamble error.

Exclusions are in `tests/release/coverage_exclusions.txt`, one rule a line with its
reason, and a rule that matches no line fails the check:

- the body of `log_table()` in `npb_stats.sv`, a constant function for a localparam,
- four `default:` branches that only recover from an illegal state encoding (parser engine
  and forward states, owner key-check states and commit phases). Each rule matches the
  source text, so it follows the line, and a change to those state sets needs a look at it.

Files with no procedural code (`npb_pkg.sv`, `npb_crc_pkg.sv`, `npb_owner_pkg.sv`,
`npb_ecp5_cells.sv`, `npb_rgmii_tx.sv`, `npb_parser_equal.sv`, `npb_host.sv`) have no line
points in Verilator and show as `-`. Continuous assignments are not measured at all.

Seen to fail: with `reset_spi` alone the figure is 89.8% and the check exits 1, and a rule
that matches no line is reported as an error.

## Netlist smoke test

Yosys reads the JSON netlist, drops unused net names (`opt_clean -purge`), renames the top
to `npb_top_netlist` and writes Verilog. A wrapper named `npb_top` (`netlist_top.sv`)
instantiates it under the testbench and holds the testbench's domain-reset hooks, which
the netlist has tied off, so a scenario with `X` lines is refused. The cell models are
`common_sim.vh` and `ccu2c_sim.vh` from the Yosys share directory (LUT4, TRELLIS_FF,
TRELLIS_DPR16X4, CCU2C), the team's IDDRX1F, ODDRX1F, DELAYG and EHXPLLL models in
`sim/ecp5/`, and `tests/release/DP16KD.v`. We use Verilator, because Icarus cannot compile
the testbench's classes and associative arrays and would be far too slow on 170,000 cells.

In Yosys 0.69 `cells_sim.v` declares DP16KD as a black box, so we wrote a behavioural model
of the modes that `synth_ecp5` produces: 9, 18 and 36 bits with equal widths on both ports,
no output register, byte enables on the low address bits and WRITEMODE as the Yosys memory
mapper describes it. Any other mode stops the simulation. A read on one port in the cycle
of a write to the same word on the other port returns the old word, which the silicon does
not promise, so the model cannot catch a design that depends on it. Unknown state starts
at zero (`--x-initial 0`), as the configured device's RAMs do, and every flip-flop model
starts at its own reset value.

| Netlist | Scenario | Result | Build | Run |
|---|---|---|---|---|
| 8c483ad, 93,992 LUT4 | `line_rate_min` | pass, 703 checks | 1,593 s (three jobs) | 793 s |
| 8c483ad with a stuck-at-0 on tool 1 TXD bit 6 | `line_rate_min` | fail, 129 of 704 checks | 2,160 s (two jobs) | about 740 s |
| a03d125, 80,627 LUT4 | `line_rate_min` | pass, 703 checks | 1,923 s (two jobs) | 747 s |

The stuck-at fault was planted in a copy of the written Verilog (the D1 input of tool 1's
third TXD output cell tied low), and the testbench reports all 64 frames of tool 1 as
aborted. `line_rate_min` is the shortest scenario that loads all four taps, owners and
tools. The simulation runs at 2.3 to 2.6 us of device time a second, and most of the run is
the counter readout after the traffic (1.4 ms of SPI reads).

## Four-state run

`tb_four_state.sv` drives the oscillator, four tap clocks between -100 and +100 ppm with idle
receive lines, an idle SPI port whose CS_N rises out of the unknown state, and a pull-up on
MDIO as clause 22 requires. Nothing inside the device is initialized by the testbench. From
the moment `core_ready` and every `tool_up` are high it checks `tool_tx_ctl`, `tool_txc`,
`spi_miso`, `mdc`, the MDIO output enable and `phy_reset_n` on every change and every
nanosecond, and MDIO itself whenever it is driven. It then reads ID as its first SPI
access and runs one MDIO read.

```
note: at power-on core_rst x, tx_rst x
note: tx_rst asserted at 64.0 ns
note: core_rst asserted at 65.6 ns
note: core_rst released at 10233.0 ns
note: core ready and transmitters out of reset at 21622.8 ns
note: first status byte 10100011
note: first read of ID returned 4e504231
note: 79206 checks of the control outputs from 21622.8 to 84822.8 ns, TXD unknown in 0
four_state: PASS
four_state: 56 RTL assertion messages before the core was ready
```

The status byte of the first transaction has bit 1 (refused) set, which the interface
allows because `core_rst` was asserted after the previous access, of which there was
none. The read itself was accepted, as the next status byte showed. An RTL assertion that
fires after the core is ready fails the check.

Seen to fail: with `phy_reset` bits 2 to 0 left out of the reset in a copy of
`npb_regs.sv`, the run reports `phy_reset_n[2:0]` unknown in all 79,206 checks and exits 1.

## Open points

- The immediate assertions in `npb_event_cross.sv` (accumulator overflow) and `npb_tool.sv`
  (data beat after eop) are evaluated on unknown state before the reset reaches them and
  print 56 errors in the four-state run. They are harmless there but hide real messages in
  the log. Gating them with the domain's reset would silence them.
- The short list leaves the key and map writes, `COMMIT`, `PHY_RESET` and the `VERSION`
  and `STATUS` reads unexercised. `tests/top/run.sh coverage` measures all committed
  scenarios without a bar.
- The netlist smoke test covers one scenario. Its build takes about half an hour with two
  compiler jobs on a quiet machine, so the three checks add about 50 minutes to the full
  flow, which passes `NETLIST_JOBS=2`.

## Run of be078c4 and after

`make full` on be078c4 ran the three checks beside the seeds. The netlist smoke test passed.
The four-state run failed on an assertion of the parser's datagram table that fired while
the reset was still unknown, and the coverage check failed on an exclusion whose line the
owner rework had rewritten. Both were fixed (5a135cb, be553fb) and run again by hand from
the checkout.

| Check | Commit | Result | Figures |
|---|---|---|---|
| Netlist smoke test | be078c4 | pass | `line_rate_min`, 703 checks; build 923 s, run 217 s |
| Four-state run | be078c4 | fail | `parser table: owner 0 open notice lost` before reset, 16 messages |
| Four-state run | 5a135cb | pass | 79,206 checks, no RTL assertion message |
| Coverage | be078c4 | fail | exclusion of the owner's commit phase default matches no line |
| Coverage | be553fb | pass | 96.2% (3,359 of 3,490 lines), 12 lines excluded, 18 scenarios |

Every RTL assertion is now gated by its domain's reset, so the four-state run fails on any
assertion message, before or after the core is ready. The weakest files at be553fb are
`npb_regs.sv` (90.2%) and `npb_owner_lists.sv` (90.7%).

## Runs 10 to 12

Run 10 (cc11997) failed the four-state run on 20 assertion messages: the receive FIFO's
full check before the taps' rx_clk domains first reset, and an owner check written with
`$onehot0` of a concatenation, which Icarus evaluates wrongly. Both were fixed in 31be092
(runs/pnr, run 10). Run 11 (89c7e9e) could not build the netlist smoke test, because the
testbench now waits for reset nets that the netlist does not keep; 3820ef9 takes them from
the netlist's own reset synchronizers.

Run 12 is the release run, `make full` from a clean checkout of 3820ef9 with an empty build
folder:

| Check | Result | Figures |
|---|---|---|
| Coverage | pass | 97.0% (3,539 of 3,647 lines), 12 lines excluded, 25 scenarios |
| Netlist smoke test | pass | `line_rate_min`, 728 checks; build 900 s, run 269 s |
| Four-state run | pass | 79,206 checks of the control outputs from 21.7 us to 84.9 us, no RTL assertion message |

The weakest files are `npb_owner_lists.sv` (90.7%, 479 of 528 lines) and `npb_regs.sv`
(90.9%, 149 of 164 lines).

## Runs 15 and 16

Run 15, the release attempt on fec7beb, failed two checks. Coverage reached 97.2% of 3,746
lines, but the exclusion of the parser engine's default branch matched no line after that
branch had become a block, and a rule that matches nothing fails the check. The four-state
run read `spi_miso` as unknown and the first ID read as zero after the reset synchronizers
were given a power-up value. A copy without that value passed, so 9cfbb8f drops it and names
the default block's three lines in the exclusion list (runs/pnr, run 15).

Run 16 is the release run, `make full` from a clean checkout of 9cfbb8f with an empty build
folder:

| Check | Result | Figures |
|---|---|---|
| Coverage | pass | 97.3% (3,640 of 3,742 lines), 14 lines excluded, 25 scenarios, 605 s |
| Netlist smoke test | pass | `line_rate_min`, 728 checks; build 966 s, run 295 s |
| Four-state run | pass | 79,206 checks of the control outputs from 21.7 us to 84.9 us, ID `4e504231`, no RTL assertion message |

The weakest files are `npb_regs.sv` (90.9%, 149 of 164 lines) and `npb_owner_lists.sv`
(91.9%, 490 of 533 lines).

## Runs 17 and 18

Runs 17 (453c17e) and 18 (80fd259, the release run of 1.1) are `make full` from clean
checkouts with empty build folders. Both passed all three checks:

| Check | Run 17 | Run 18 |
|---|---|---|
| Coverage | 97.1% (3,640 of 3,748 lines), 14 lines excluded, 25 scenarios, 469 s | 97.1% (3,638 of 3,746 lines), 14 lines excluded, 25 scenarios |
| Netlist smoke test | `line_rate_min`, 728 checks; build 843 s, run 267 s | `line_rate_min`, 728 checks; build 907 s, run 249 s |
| Four-state run | 79,206 checks, ID `4e504231`, no RTL assertion message, 123 s | 79,206 checks, ID `4e504231`, no RTL assertion message, 167 s |

The owner input's new assertion (slot enables against the beat counter) was active in the
coverage and four-state runs and gave no message.

## Runs 23 and 24

Runs 23 (9df76d8) and 24 (393adaa, the release run of 2.0) are `make full` from clean
clones with empty build folders. Both passed all three checks. The netlist smoke test now runs
`line_rate_min` with every tag enable cleared and `tag_frames` with tagged tools, and fails
unless one of its scenarios leaves a tool tagged. The four-state run commits tag settings,
reads `TAG_CONTROL` back, and needs a frame of tap 0 to leave tool 0 with tag `88a8a123`, its
bytes and FCS checked and TXD known throughout. It passed only after the slave side of the
pair reset got its power-up values (90d6348): without them the receive FIFO of a tap whose
clock runs from configuration never opened in four-state simulation, because nothing reset
its slave side.

| Check | Run 23 | Run 24 |
|---|---|---|
| Coverage | 97.4% (3,775 of 3,875 lines), 14 lines excluded, 30 scenarios, 551 s | 97.4% (3,775 of 3,875 lines), 14 lines excluded, 30 scenarios, 407 s |
| Netlist smoke test | `line_rate_min` 728 checks, `tag_frames` 341 checks; build 665 s, runs 340 s | the same checks; build 516 s, runs 321 s |
| Four-state run | 129,129 checks, ID `4e504231`, tagged frame with a good FCS, no RTL assertion message, 82 s | the same, 92 s |

## Runs 25 to 28 (release 2.1)

Runs 25 (aa85245) and 26 (5306cbb) are `make full` on clones, runs 27 (271199a, the release
run of 2.1) and 28 (e0e90f7) from clean clones with empty build folders. In runs 25 and 26
the netlist smoke test did not build, because the new owner 0 probe of the testbench reads
the RTL's hierarchy, which a netlist does not have; the probes are now left out of netlist
builds. In run 25 the four-state run failed on a new simulation check of the owner's row
pick, which compared unknown values before the hits were loaded; the check now skips
unknown operands. Since run 27 the netlist smoke test also runs `tool_switch_traffic`, a
tool disabled and enabled in traffic.

| Check | Run 26 | Run 27 |
|---|---|---|
| Coverage | 97.5% (3,867 of 3,966 lines), 37 scenarios, 543 s | 97.5% (3,868 of 3,967 lines), 14 lines excluded, 37 scenarios, 640 s |
| Netlist smoke test | failed to build (probe fields) | `line_rate_min` 728 checks, `tag_frames` 341, `tool_switch_traffic` 423; build 615 s, runs 543 s |
| Four-state run | pass | 129,149 checks, ID `4e504231`, tagged frame with a good FCS, no RTL assertion message, 105 s |

The netlist smoke test of run 26's netlist passed by hand on `line_rate_min` (728 checks)
and `tag_frames` (341 checks) once the probes were left out (tests/release/netlist_smoke.sh
with `NPB_NETLIST` set to that netlist).


## Runs 29 to 32 (release 2.2)

Run 32 (2af7de6) is the release run of 2.2, `make full` from a clean clone with an empty
build folder; run 31 (6b2f073) was the same from a clean clone, and runs 29 (9164eaa) and 30
(746597a) ran in the working checkout. In run 29 the coverage run and the netlist smoke test
failed on `tool_switch_traffic` and three other scenarios, whose expected files were still
those of the 2.1 model. From run 30 on, `tool_switch_traffic` frees four fragments at owner
0 for its disabled tool (`DISABLED_DISCARDS` 4), so the netlist smoke test runs a scenario
with owner discards.

| Check | Run 31 | Run 32 (release) |
|---|---|---|
| Coverage | 97.5% (3,957 of 4,059 lines), 38 scenarios | 97.5% (3,957 of 4,059 lines), 14 lines excluded, 38 scenarios |
| Netlist smoke test | `line_rate_min`, `tag_frames`, `tool_switch_traffic` pass | `line_rate_min` 732 checks, `tag_frames` 345, `tool_switch_traffic` 434 |
| Four-state run | pass | 129,149 checks, no unknown control output, 90 s |

## Run 40 (release 2.3)

Run 40 (f9d4fc7) is the release run of 2.3, `make full` from a clean clone with an empty
build folder, which ended by itself with status 0. Its RTL is that of release 2.2 with the
VERSION of 2.3, so the coverage, netlist and four-state figures repeat run 32's.

| Check | Run 40 (release) |
|---|---|
| Slice check | the four slices and the crossbar's four source and four sink ports, no cell drives another slice or port except through the RTL's wiring |
| Coverage | 97.5% (3,957 of 4,059 lines), 14 lines excluded, 38 scenarios, 708 s |
| Netlist smoke test | `line_rate_min` 732 checks, `tag_frames` 345, `tool_switch_traffic` 434, 661 s after the build |
| Four-state run | 129,149 checks, no unknown control output, 119 s |
| Bitstream | `ecppack` of seed 1 |

## Run 41 (release 2.4)

Run 41 (9695fb6) is the release run of 2.4, `make full` from a clean clone with an empty
build folder. It ended by itself with status 2, because only the committed seed met every
clock (runs/pnr). The release checks ran on the RTL of 2.4, with its four repairs and the
three order scenarios in the short list.

| Check | Run 41 (release) |
|---|---|
| Slice check | the four slices and the crossbar's four source and four sink ports, no cell drives another slice or port except through the RTL's wiring |
| Coverage | 97.5% (3,982 of 4,085 lines), 14 lines excluded, 41 scenarios, 900 s |
| Netlist smoke test | `line_rate_min` 732 checks, `tag_frames` 345, `tool_switch_traffic` 434, 634 s after a 792 s build |
| Four-state run | 129,149 checks, no unknown control output, 116 s |
| Bitstream | `ecppack` of seed 1 |

## Run 45 (release 2.4, spread source queues)

Run 45 (80792ad) is the release run of 2.4 on the floorplan with a spare block RAM site
after each queue of crossbar sources 2 and 3, `make full` from a clean clone with an empty
build folder. Its synthesized netlist is run 41's, byte for byte. The committed seed 1 and
seed 2 met every clock, and `make full` ended with the bar met (runs/pnr).

| Check | Run 45 (release) |
|---|---|
| Slice check | the four slices and the crossbar's four source and four sink ports, no cell drives another slice or port except through the RTL's wiring |
| Coverage | 97.5% (3,982 of 4,085 lines), 14 lines excluded, 41 scenarios, 704 s |
| Netlist smoke test | `line_rate_min` 732 checks, `tag_frames` 345, `tool_switch_traffic` 434, 614 s after a 601 s build |
| Four-state run | 129,149 checks, no unknown control output, 121 s |
| Bitstream | `ecppack` of seed 1 |
