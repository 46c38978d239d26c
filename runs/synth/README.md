# Synthesis

## Registers merged across slices

On seed 2 of run 7 the worst core_clk path ran from a register of parser 0's datagram table
into parser 3's (runs/pnr). The cause was in the synthesis script. `read_slang` flattened the
whole design as it read it, so `synth_ecp5` saw the four slices as one module, and
`opt_merge` merged every set of identical registers that the four slices load from one
broadcast bus. Four registers with the same D input, the same clock and no reset became one,
which sits in one slice and feeds the other three across the die.

We ran `scripts/check_slices.py` on the flat netlists of 2d39bce (run 7) and 08af884. Each
merged register carries the RTL names of all four slices, grouped here by bus:

| Bus | Registers | 2d39bce | 08af884 |
|---|---|---|---|
| Owner notices | parser `datagram_table.notice_*` | 156 | 156 |
| Credits | parser `credit_cells`, `credit_context` | 28 | 28 |
| Reserve answers | parser `answer_granted` | 4 | 4 |
| Configuration words | parser `config_data`, `config_index` | 37 | 37 |
| Configuration commit | parser `config_valid`, `configured` | 2 | 0 |
| Host key | parser `hashes.key_head` | 40 | 0 |
| Tiny threshold | parser `tiny_threshold` | 11 | 11 |
| Hold and reassembly times | owner `hold_us`, `reasm_us` | 25 | 25 |
| Total | | 303 | 261 |

The check also flags gates that are not merged registers. Four in 08af884 (five in 2d39bce)
drive more than one slice: decoders of the merged `config_index` register, the AND of the
four owners' ready flags, which the RTL itself places at the top level for all four parsers
but whose RTL name ABC dropped, and the crossbar's inverted ready flag, which clears the
queue-free registers of all four parsers. No register of tick_us, core_ready or the host's
enables was merged in either netlist. In 2d39bce, where core_ready was still combinational,
the same AND also fed it.

## Fix

`flow/synth.sh` now reads the design with `--keep-hierarchy` and marks the tap, parser,
owner and tool module of every slice `keep_hierarchy`. `synth_ecp5` flattens everything
else into the top level, synthesizes each slice unit as a module of its own and maps it, and
only then is the design flattened. No opt_merge or ABC run ever sees two slices' units in one
module, so this covers every bus that enters a unit through its ports, including any added
later. The crossbar, host, side-band pipes and reset copies are still flattened and optimized
together, as before. The `$scopeinfo` markers that flattening leaves are deleted, because the
netlist smoke test needs a simulation model for every cell type.

We did not take per-destination copies with `keep` instead. They cover only the buses that
are listed, and every new broadcast input of a unit would need its own.

| Netlist | LUT4 | TRELLIS_FF | CCU2C | Packed TRELLIS_COMB | Yosys time, peak memory | check_slices |
|---|---|---|---|---|---|---|
| 2d39bce, flat (run 7) | 43,372 | 36,398 | 3,673 | 61,443 (73%) | 730 s, 1.60 GB | FAIL |
| 08af884, flat | 43,582 | 36,641 | 3,690 | 61,703 (73%) | 649 s, 1.60 GB | FAIL |
| f41bc4f, units kept | 43,930 | 37,452 | 3,697 | 62,067 (74%) | 417 s, 1.09 GB | pass |

Block RAMs (199 DP16KD) and distributed RAMs (1,320 TRELLIS_DPR16X4) are unchanged. Of the
811 added flip-flops, 783 are the three extra copies of the 261 merged registers. The other 28
and the 364 added TRELLIS_COMB cells are logic that synthesis had shared or simplified across
the unit boundaries. The times are yosys's own, on the shared machine beside other jobs, and
`make synth pack` of f41bc4f took 7 min 31 s in all. We have not looked into why synthesis got
faster. Smaller modules for opt and ABC are the likely reason.

## Slice check

`scripts/check_slices.py` reads the flattened yosys JSON. It guards twelve ports: the four
slices (`slices[i]`), the crossbar's four source ports (`xbar.g_source[i]`, the source with
its five queues) and its four sink ports (`xbar.g_sink[i]`). The scheduler (`xbar.sched`),
the crossbar's wire registers and the bus pipes serve every port and belong to none.

The check elaborates the RTL with every instance kept and inlines the crossbar into the top
level, to learn which instances and ports each net of that level reaches through logic
outside the instances. Buffers and plain assignments count as one net. Every netlist bit that
carries the hdlname of such a net is mapped onto it. Each cell is traced to an instance by
its hdlname (cells of a kept unit), else by the RTL names on its outputs without the
instances' input ports, else by the instances its loads belong to, else by its own name.
Logic written in a port's generate block outside its instances (`source_ready` of a source
port) counts as a unit of that port. A cell named only by nets outside every port (the
crossbar's `grant_valid` register) is top-level logic. The check fails on:

- a cell whose outputs carry RTL names of two ports that the RTL does not connect,
- a netlist bit that stands for two RTL nets driven in different ports, which is then one
  register or gate for both,
- a cell of port i that drives a load in port j, unless the net is an RTL net that reaches
  that load's instance or port,
- a top-level cell that drives loads in two ports through a net that is not such an RTL net,
- a missing top module, an empty netlist, no hdlname attributes, a cell or port without a
  direction, an unnamed cell that cannot be traced, an instance of a port with no port in
  the netlist, a port with no cell, or an RTL elaboration that fails.

The same elaboration gives the modules that synthesis keeps apart.
`scripts/check_slices.py --kept-modules` prints the module of every instance directly in a
port, 72 for the current RTL, and `flow/synth.sh` marks exactly those `keep_hierarchy`. A new
unit in a slice or a crossbar port is therefore kept without a change to the script.

`make synth` runs the check after synthesis, and it takes about 14 s, 8 s of which is the RTL
elaboration. Its pytest (`tests/flow`, in `make model-tests`, about 8 s) synthesizes a test
design in `tests/cases/slices`: four slice units that register a bus broadcast by slice 0,
beside a four-port crossbar whose sources register the scheduler's grant bus and whose sinks
register a shared enable bus.

| Netlist of the test design | Check |
|---|---|
| Flat | FAIL, the slice units' `shared_q` and the ports' `grant_q` and `enable_q` merged |
| Slice units kept, crossbar flattened, as synth.sh did before | FAIL, the four sources' `grant_q` and the four sinks' `enable_q` merged |
| Every module of `--kept-modules` kept | pass |
| Kept, source 2's `grant_q` merged into source 0's | FAIL |
| Kept, register `grant_seen` of sink 1 merged into sink 3's | FAIL |
| Kept, one load moved to another slice | FAIL |
| Kept, a load moved onto the broadcast pipe | pass |

In the passing netlist the scheduler's grant register and the crossbar's reset register each
feed all four sources, as the RTL connects them. The test also checks the module list and
feeds the check the bad netlists listed above (each fails). The merges are planted as
opt_merge makes them: one register is deleted, and its loads and net names move to the other.

Run 7's netlist, checked against the RTL of 2d39bce:

```
$ scripts/check_slices.py /var/cache/npb-build/full_run7/synth/npb_top.json --root <export of 2d39bce>
slices: 85029 cells in slices 0, 1, 2, 3, 2347 netlist bits on RTL nets between instances
slices: cells traced by hierarchy 66, output net 37585, loads 39028, cell name 8047
slices: FAIL, 303 cells carry the RTL names of more than one slice
  slices[1].parser.hashes.key_head_TRELLIS_FF_Q: slices[0].parser, slices[1].parser, slices[2].parser, slices[3].parser
  ...
slices: FAIL, 305 cells drive 2240 loads in another slice outside the RTL's cross-slice wiring
  slices[0].tap.core_ready_LUT4_Z_D_LUT4_Z -> slices[3].parser.configured_LUT4_C on bit 25637
  slices[1].parser.hashes.key_head_TRELLIS_FF_Q -> slices[3].parser.hashes.key_head_LUT4_A_1_Z_LUT4_Z_38 on slices[0].parser.hashes.key_head[9]
  ...
```

The script prints the first 20 of each list. The whole list includes the four
`notice_open` registers, each one register for all four parsers, and so the register of
seed 2's path.

The netlist of f41bc4f:

```
$ make synth
slices: 86665 cells in slices 0, 1, 2, 3, 3306 netlist bits on RTL nets between instances
slices: cells traced by hierarchy 70744, output net 9306, loads 5989, cell name 626
slices: no cell drives another slice except through the RTL's cross-slice wiring
```

`make synth` on 577a406, with the per-unit reset and ready copies, gave 87,832 cells, and the
check passed the same way (3,339 netlist bits on RTL nets between instances).

The netlist smoke test (`NETLIST_JOBS=3 tests/release/netlist_smoke.sh`) passed on the
netlist of f41bc4f:

```
netlist: build step took 718 s
PASS line_rate_min on the netlist: 703 passed, 0 failed in 165 s
```

## Placement attempt

We placed and routed seed 2 of both 08af884 netlists and seed 1 of the kept one with
`flow/pnr.sh` (HeAP at 70%, router2, the floorplan of 08af884, which run 7 also used) and
`NPB_THREADS=1`, side by side. None routed. In every run router2's overused wires fell to a
minimum around iteration 20 and then rose again, and we stopped all three after 61 minutes.
Run 7's seed 2 (2d39bce) had 300 overused wires at iteration 20 and routed at iteration 157.
The flat netlist diverged like the kept ones, as run 8's seed 1 did with the same floorplan
(runs/pnr), so the kept units are not the cause. The band floorplan of run 9 replaced it.

| Netlist | Seed | HeAP, SA placement | core_clk estimate after placement | Fewest overused wires | At stop |
|---|---|---|---|---|---|
| 08af884, flat | 2 | 660 s, 698 s | 73.6 MHz | 1,922 (iteration 22) | 4,580 (iteration 36) |
| f41bc4f, units kept | 2 | 749 s, 915 s | 72.7 MHz | 1,677 (iteration 28) | 8,036 (iteration 46) |
| f41bc4f, units kept | 1 | 459 s, 707 s | 65.3 MHz | 3,514 (iteration 16) | 6,239 (iteration 28) |

## Crossbar ports

The crossbar was still flattened into the top level, so opt_merge and ABC saw its four
source ports, its four sink ports and the scheduler as one module. Two ports that register
one bus (the scheduler's grants, the remote source buses, the tool enables) could have had
their registers merged as the slices' were, and the check would not have seen it. Each
port sits in its slice's band, so a merged register would feed one port from another port's
copy across the die.

We extended the check to the crossbar first and ran it on the netlist of c08f046, which
`flow/synth.sh` built with the crossbar flattened. No register or gate was shared between
crossbar ports. A fully flat synthesis of the same RTL (every unit flattened before
`synth_ecp5`) merged none either. Nothing in the flow had kept it so, and `flow/synth.sh`
now keeps every module instance of a port apart until after mapping: the taps, parsers,
owners and tools as before, the slices' side-band pipes and reset copies, and each crossbar
port's `npb_xbar_source` or `npb_xbar_sink` with its reset copy. The list comes from
`scripts/check_slices.py --kept-modules`. The pipes and reset copies hold only registers, and
their flip-flop counts did not change.

| Netlist | LUT4 | TRELLIS_FF | CCU2C | Packed TRELLIS_COMB | Yosys time, peak memory | check_slices |
|---|---|---|---|---|---|---|
| c08f046, crossbar flattened | 46,604 | 41,912 | 4,361 | 67,753 (81%) | 270 s, 1.18 GB | pass |
| crossbar ports kept | 46,707 | 41,900 | 4,361 | 67,856 (81%) | 286 s, 1.15 GB | pass |

Block RAMs (199 DP16KD) and distributed RAMs (1,516 TRELLIS_DPR16X4) are unchanged. The 103
added LUT4 are logic that synthesis had simplified across the port boundaries, and they
count against the area that release 2.3 recovers. The 12 fewer flip-flops are the grant
queue's list-within-tool lookup (`SUB_OF`) of the four sources. Flattened, synthesis had
moved it in front of the crossbar's `grant_list` wire register and registered its 3 bits
in each source. Kept, it is a LUT table behind that register inside the source.

`flow/ooc.sh` reads the crossbar flat with `read_slang` and is not changed, so its figures
stay those of release 2.2 (runs/ooc/xbar.md), and a rerun of seeds 1 to 4 gave them again to
the hundredth. A scratch copy of ooc.sh that keeps the ports as `flow/synth.sh` does gave
5,971 LUT4, 672 CCU2C and 6,246 FF, the LUT4 and CCU2C counts of the crossbar's cells in
the full netlist above. Note that
ooc.sh's own flat read gives 100 CCU2C fewer than the full flow, so it was never exactly the
full design's crossbar.

| Crossbar at 120 MHz, out of context | Packed TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `flow/ooc.sh`, flat | 7,553 | 142.21 MHz | 132.29 MHz | 131.48 MHz | 139.28 MHz |
| Ports kept (scratch) | 7,861 | 133.80 MHz | 134.41 MHz | 145.92 MHz | 135.50 MHz |

The check on both full netlists:

```
$ scripts/check_slices.py <netlist of c08f046>
slices: 94659 cells in slices[0,1,2,3], xbar.g_sink[0,1,2,3], xbar.g_source[0,1,2,3], 4102 netlist bits on RTL nets between instances
slices: cells traced by hierarchy 76316, output net 10278, loads 7185, cell name 880
slices: no cell drives another slice or crossbar port except through the RTL's wiring
$ make synth
slices: 94750 cells in slices[0,1,2,3], xbar.g_sink[0,1,2,3], xbar.g_source[0,1,2,3], 4102 netlist bits on RTL nets between instances
slices: cells traced by hierarchy 86482, output net 4245, loads 3581, cell name 442
slices: no cell drives another slice or crossbar port except through the RTL's wiring
```

We then planted merges in copies of both netlists as opt_merge would make them: register
`act` of source 2 deleted and its loads and names moved to source 0's, and `oi_valid` of
sink 3 moved to sink 1's. Each copy fails. With the ports kept:

```
slices: FAIL, 1 cells drive 2 loads in another slice or crossbar port outside the RTL's wiring between them
  xbar.g_source[0].source.act_TRELLIS_FF_Q -> xbar.g_source[2].source.e_discard_LUT4_C_Z_LUT4_B_Z_LUT4_Z on xbar.g_source[0].source.act[2]
  xbar.g_source[0].source.act_TRELLIS_FF_Q -> xbar.g_source[2].source.e_stream_LUT4_A on xbar.g_source[0].source.act[2]
slices: FAIL, 1 cells carry the RTL names of more than one slice or crossbar port
  xbar.g_sink[1].sink.oi_valid_TRELLIS_FF_Q: xbar.g_sink[1] (oi_valid[1]), xbar.g_sink[3] (oi_valid[3])
```

A first version of the extended check failed the netlist of c08f046 on the crossbar's
central reset copy driving the `grant_valid` registers of all four sources. Flattened, those
wire registers are named only by crossbar nets and by the sources' input ports, so the check
traced them by their loads into the sources. Cells named by a net outside every port are
now top-level logic. We planted three faults in a copy of the check, and the new tests
caught each: the crossbar scopes dropped from the port list (4 tests fail), the rule for two
RTL nets on one netlist bit removed (the sink test fails), and the old tracing of cells
named only outside the ports (2 tests fail, the passing netlist on the crossbar's reset
register).

On the fully flat netlist the check reports the slices' 262 merged registers and 480 cells
that drive another port. Of these, 204 involve the crossbar, and none is a merge. In 200
the free count of source k's queue feeds parser k's copy through a net whose RTL names
flattening dropped, and in 4 the same holds for `source_ready`.

## Per-module utilization of release 2.2

`flow/breakdown.py UNIT` synthesizes one unit with `synth_ecp5 -nowidelut -noflatten`, its
hierarchy kept, and sums Yosys's `stat` by module, the instances of a generate loop under one
name. LUT4 positions count a CCU2C as two and a TRELLIS_DPR16X4 as six, as in the README's
table. The packer counts the same way, with one more CCU2C for most carry chains. Kept
hierarchy costs the owner 50 positions against the flat synthesis of the out-of-context
runs (8,335 against 8,285). The tables are from `python3 flow/breakdown.py owner` (and
`parser`, `xbar`, `tool`) on the RTL of 2af7de6. Rows without logic (register copies) are
left out of the listing and kept in the total.

| Module (own logic) | Instances | LUT4 | CCU2C | DPR16X4 | LUT4 positions | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| npb_owner.match | 1 | 1786 | 249 | 0 | 2284 | 1164 | 1 |
| npb_owner.lists | 1 | 1833 | 82 | 0 | 1997 | 1284 | 0 |
| npb_owner.input_path | 1 | 501 | 43 | 0 | 587 | 680 | 0 |
| npb_owner.release_path | 1 | 351 | 42 | 0 | 435 | 545 | 0 |
| npb_owner.credit | 1 | 318 | 40 | 0 | 398 | 137 | 0 |
| npb_owner.match.fp_banks[*].bank | 16 | 0 | 0 | 64 | 384 | 0 | 0 |
| npb_owner.release_path.chain_fifo | 1 | 73 | 0 | 24 | 217 | 0 | 0 |
| npb_owner.lists.prefetch_ram | 1 | 52 | 0 | 26 | 208 | 0 | 0 |
| npb_owner.free_cells | 1 | 144 | 23 | 3 | 208 | 87 | 0 |
| npb_owner.lists.group_ram | 1 | 52 | 0 | 16 | 148 | 0 | 0 |
| npb_owner.lists.queue | 1 | 0 | 0 | 23 | 138 | 0 | 0 |
| npb_owner.lists.tf_act_ram | 1 | 28 | 0 | 14 | 112 | 0 | 0 |
| npb_owner.lists.group_tail_ram | 1 | 37 | 0 | 12 | 109 | 0 | 0 |
| npb_owner.lists.hr_rl_ram | 1 | 24 | 0 | 12 | 96 | 0 | 0 |
| npb_owner.lists.hl_act_ram | 1 | 22 | 0 | 10 | 82 | 0 | 0 |
| npb_owner.lists.hl_rl_ram | 1 | 22 | 0 | 10 | 82 | 0 | 0 |
| npb_owner.buffer | 1 | 74 | 0 | 0 | 74 | 1 | 16 |
| npb_owner.match.lru.previous_ram | 1 | 22 | 0 | 8 | 70 | 0 | 0 |
| npb_owner.match.lru.next_ram | 1 | 22 | 0 | 8 | 70 | 0 | 0 |
| npb_owner.match.lru | 1 | 70 | 0 | 0 | 70 | 65 | 0 |
| npb_owner.match.notice_queue | 1 | 0 | 0 | 11 | 66 | 0 | 0 |
| npb_owner.lists.tf_rl_ram | 1 | 12 | 0 | 6 | 48 | 0 | 0 |
| npb_owner.lists.hf_prefetch_ram | 1 | 12 | 0 | 6 | 48 | 0 | 0 |
| npb_owner.lists.hf_pick_ram | 1 | 12 | 0 | 6 | 48 | 0 | 0 |
| npb_owner.lists.hf_act_ram | 1 | 12 | 0 | 6 | 48 | 0 | 0 |
| npb_owner.lists.hf_rl_ram | 1 | 12 | 0 | 6 | 48 | 0 | 0 |
| npb_owner.lists.tm_act_ram | 1 | 12 | 0 | 6 | 48 | 0 | 0 |
| npb_owner.lists.tm_rl_ram | 1 | 12 | 0 | 6 | 48 | 0 | 0 |
| npb_owner.lists.hm_act_ram | 1 | 12 | 0 | 6 | 48 | 0 | 0 |
| npb_owner.lists.hm_rl_ram | 1 | 12 | 0 | 6 | 48 | 0 | 0 |
| npb_owner, total (register copies included) | | 5583 | 479 | 299 | 8335 | 4017 | 32 |

Rows under 40 positions (the state commit RAM at 37 and the top level at 31) are left out here.

Packed out of context, one owner is 8,599 TRELLIS_COMB: 5,543 LUTs, 1,262 cells of carry
chains (631 slots for 475 CCU2C, so about one more CCU2C for each chain), 1,196 distributed
RAM cells and 598 of their write ports. A TRELLIS_DPR16X4 costs six cells, so the owner's
distributed RAMs (1,794 cells) cost a fifth of it.

Parser:

| Module (own logic) | Instances | LUT4 | CCU2C | DPR16X4 | LUT4 positions | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| npb_parser.hashes | 1 | 811 | 13 | 56 | 1173 | 371 | 0 |
| npb_parser.header | 1 | 792 | 121 | 0 | 1034 | 774 | 0 |
| npb_parser | 1 | 562 | 105 | 0 | 772 | 772 | 2 |
| npb_parser.datagram_table | 1 | 389 | 0 | 24 | 533 | 481 | 1 |
| npb_parser, total | | 2604 | 239 | 80 | 3562 | 2409 | 3 |

Crossbar (one instance):

| Module (own logic) | Instances | LUT4 | CCU2C | DPR16X4 | LUT4 positions | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| npb_xbar.g_source[*].source.g_queue[*].queue | 20 | 1540 | 600 | 0 | 2740 | 2880 | 40 |
| npb_xbar.g_sink[*].sink | 4 | 1708 | 0 | 0 | 1708 | 580 | 0 |
| npb_xbar.sched | 1 | 1416 | 72 | 0 | 1560 | 602 | 0 |
| npb_xbar.g_source[*].source | 4 | 1340 | 0 | 0 | 1340 | 1028 | 0 |
| npb_xbar, total | | 6029 | 672 | 0 | 7373 | 6262 | 40 |

Tool port:

| Module (own logic) | Instances | LUT4 | CCU2C | DPR16X4 | LUT4 positions | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| npb_tool.mac | 1 | 345 | 16 | 0 | 377 | 339 | 0 |
| npb_tool | 1 | 188 | 35 | 0 | 258 | 333 | 0 |
| npb_tool.events | 1 | 160 | 19 | 0 | 198 | 168 | 0 |
| npb_tool.fifo | 1 | 52 | 15 | 0 | 82 | 108 | 2 |
| npb_tool, total | | 773 | 85 | 0 | 943 | 1126 | 2 |

Against release 2.0 (393adaa, the same Yosys commands), the crossbar grew the most, by 1,299
positions: each of the 20 source queues went from 86 to 137 positions (15 to 30 CCU2C) with
the whole-frame skip, and the scheduler from 1,377 to 1,560. The owner grew by 390 (the
walker's chain FIFO 217, the match 77, the lists 64, the release path 39) and the parser by
74 (the fragment key RAM).

## Synthesis settings tried for area

Before any RTL change we tried three synthesis settings on the owner alone (packed out of
context, 8,599 TRELLIS_COMB at the start):

| Setting | Owner TRELLIS_COMB | Owner OOC at 120 MHz, seeds 1 and 2 |
|---|---|---|
| none (release 2.2) | 8,599 | 128.22, 121.85 |
| `-cmp2softlogic` (constant compares in LUTs) | 8,597 | not run |
| `-dff` (ABC9 sequential mapping) | 8,503 | not run |
| adders of up to 6 bits mapped to LUTs before `map_gates` | 8,520 | 119.79, 110.61 |
| adders of up to 8 bits mapped to LUTs | 8,505 | 126.42, 115.09 |

The best setting saves about 1%, and mapping small adders to LUTs costs the owner 7 to 11
MHz, because the short chains it removes are fast and the LUT ripple that replaces them is
not. `-dff` lets ABC move logic across flip-flops, which the slice check and the timing
copies depend on. None was kept, and the recovery is done in the RTL.

## Area recovery of release 2.3, not released

The recovery rewrote logic in the owner's lists, credit, match and input, the parser's
hashes and datagram table and the crossbar's queues, sinks and scheduler, with no change at
any unit's ports and every unit testbench and the short list passing after each step. Each
unit was measured out of context by its packed TRELLIS_COMB (`synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --pack-only --out-of-context`):

| Unit | Step | Commit | TRELLIS_COMB |
|---|---|---|---|
| owner | release 2.2 | c08f046 | 8,599 |
| owner | list picks in groups of four, one summed credit change | 97845aa | 8,453 |
| owner | frame record written once | ccbbe48 | 8,244 |
| owner | prefetch hash bytes shifted in, prefix OR mask | f1660db | 8,175 |
| owner | match: one hit encoder per row (match steps alone) | 2839da9 | 8,473 |
| owner | match: shared age and compares | 527082a | 8,453 |
| owner | match: expiry operation and close notice through existing registers | 7f11994 | 8,352 |
| owner | input: beat tables | a9da9bd | 8,298 |
| owner | match: top slice cleared by its own subtraction | 84cdd56 | 8,242 |
| owner | both branches merged | 697dd2a | 7,870 |
| parser | release 2.2 | c08f046 | 3,797 |
| parser | credit cells cleared at their input, D1 without the fragment gate | f09ae49 | 3,727 |
| parser | one RAM for both keys, one for the map | a2ab1ae | 3,695 |
| parser | header words once, in eight byte lanes | 71149c4 | 3,650 |
| parser | landed entry found once | 812b442 | 3,598 |
| parser | lane addresses registered | 1b70959 | 3,611 |
| crossbar | release 2.2 | c08f046 | 7,553 |
| crossbar | queue read address and free count in one adder each | 81ba078 | 6,749 |
| crossbar | sinks OR per-input copies cleared unless the beat is theirs | c921830 | 5,714 |
| crossbar | free count zero until ready in its flip-flops' reset | d52aa45 | 5,523 |
| crossbar | scheduler refund length cleared at the input | f0d53d9 | 5,478 |
| crossbar | source copies cleared by registered flags | f7af9d9 | 5,495 |

The whole design packed to 62,476 (29e3122, crossbar ports kept), 61,973 (704462f, ports
kept) and 61,952 TRELLIS_COMB (e09a7a4, crossbar flattened), against 67,753 for release
2.2, with 199 DP16KD. Out of context every unit stayed above 120 MHz on seeds 1 to 4, and
the owner's worst seed rose from 121.85 to 129.74 MHz (runs/ooc). In the full device it
routed worse than release 2.2 (runs/pnr, runs 35 to 39), so release 2.3 keeps the logic of
2.2. The crossbar step c921830 adds 1,960 flip-flops, and the netlists of this release did
not separate which step costs the routing.

## Not checked

- The netlist of 184b346 with the units kept, placed with the band floorplan (runs/pnr,
  run 9), no longer breaks the placer's regions, which the merged registers had done.
- The four-state run and coverage simulate the RTL, which is unchanged, and were not rerun.
- `flow/full.sh` runs the slice check after synthesis since run 10 and fails on it.
- On flat netlists the check also reports top-level gates whose RTL names ABC dropped, such
  as the AND of the owners' ready flags. On netlists with kept units every unit cell carries
  its hdlname and every unit port keeps its net, so this does not arise there.
- The last stage of each side-band pipe is still one register that fans out to the four
  parsers. Whether it needs a copy per parser is a timing question for the routed design.
- The netlist with the crossbar's ports kept was not placed or routed, and the netlist smoke
  test was not run on it.
- The check treats logic that the RTL writes outside every instance and every named port net
  as top-level. The `&owner_ready` of each slice's `credits_ready_copy` is such an expression,
  and synthesis builds one LUT for the four copies, which the check passes.
