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

`scripts/check_slices.py` reads the flattened yosys JSON. It elaborates the RTL top level
with its instances kept, to learn which instances each top-level net reaches through
top-level logic, and maps every netlist bit that carries the hdlname of such a net onto it.
Each cell is traced to a top-level instance by its hdlname (cells of a kept unit), else by the
RTL names on its outputs without the instances' input ports, else by the instances its loads
belong to, else by its own name. The check fails on:

- a cell whose outputs carry RTL names of two slices that the RTL does not connect,
- a cell of slice i that drives a load in slice j, unless the net is an RTL net that reaches
  that load's instance,
- a top-level cell that drives loads in two slices through a net that is not such an RTL net,
- a missing top module, an empty netlist, no hdlname attributes, a cell or port without a
  direction, an unnamed cell that cannot be traced, a slice instance of the RTL with no port
  in the netlist, or an RTL elaboration that fails.

`make synth` runs it after synthesis, and it takes 10 to 14 s, about 6 s of which is the RTL
elaboration. Its pytest (`tests/flow`, in `make model-tests`) synthesizes a four-slice test
design in `tests/cases/slices` flat, which merges the units' registers of a broadcast bus and
fails, and with the units kept, which passes. It also moves one load of the kept netlist to
another slice (fails), moves a load onto the broadcast pipe (passes), and feeds it the bad
netlists listed above (each fails).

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
