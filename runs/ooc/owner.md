# npb_owner out of context at 120 MHz

The first owner engine kept its eight intervals, context records and descriptor keys in
distributed RAM and registers, with every release-list field in registers behind 20:1
multiplexers. It worked in its unit testbench and at the top level, but one instance took
about 16,500 LUT sites against the requirements' 5,000 per owner, and the whole design needed
111,596 TRELLIS_COMB cells of the device's 83,640 when packed (runs/pnr). The restructured
engine (merged at 89dadb5, first committed as 8678e83) moves intervals, records and
descriptor keys into block RAM, updates one interval pair a cycle, keeps list fields in
32-entry distributed RAMs, and closes a group from a frame-context RAM instead of 64
registered tails.

LUT sites count LUT4, plus two for each CCU2C and each TRELLIS_DPR16X4 (yosys `stat` after
`synth_ecp5 -nowidelut`). Fmax from `flow/ooc.sh npb_owner rtl/owner/files.f 120`.

| Design | LUT4 | CCU2C | DPR16X4 | LUT sites | FF | DP16KD | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| First engine (tree of 12:05, before 8678e83) | 14,284 | 575 | 530 | 16,494 | 8,631 | 20 | 72.3 MHz | not run |
| Restructured engine, 8678e83 | 6,857 | 412 | 280 | 8,241 | 5,520 | 28 | 92.5 MHz | 87.0 MHz |

| Submodule, synthesized alone | First engine, LUT sites | Restructured, LUT sites |
|---|---|---|
| match (with lru) | 8,680 | 4,047 |
| lists | 6,096 | 2,557 |
| input | 529 | 751 |
| credit | 477 | 410 |
| release, free | 550 | 550 |

Both targets are missed. At 8,241 LUT sites the owner is 65% over its share of the
estimate, and at 87 to 92.5 MHz it is below the 120 MHz that leaves room for the full
device. Every remaining worst path is in the list engine, which decides its action, its stall
and the list update in one cycle (10.8 ns on seed 1, from `head_loaded` through the engine's
list view and the action into a list RAM write enable). The fix is a registered update port
with a one-entry bypass, which changes the list hazard rules and the pipeline model. The
remaining area is in the 64 x 30 fingerprint compare (about 1,280 LUT4, its floor) and the
list engine's per-list flags and head bookkeeping.

The later fixes for the job-close hazard, the 64-entry descriptor queue and the close notices
to every tap were not timed out of context.

## Later runs

| Commit | Change | LUT4 | CCU2C | DPR16X4 | LUT sites | FF | DP16KD | Fmax seed 1 |
|---|---|---|---|---|---|---|---|---|
| 27f2dc5 | merged engine, reclaim lists read and written in two registered steps | 7,235 | 414 | 352 | 8,767 | 5,578 | 28 | 95.12 MHz |
| 232568c | plus the operation's list taken from registers after its mark | | | | | | 28 | 90.00 MHz |

```
Info: Max frequency for clock 'clk': 95.12 MHz (FAIL at 120.00 MHz)
Info:           DP16KD:      28/    208    13%
Info:       TRELLIS_FF:    5578/  83640     6%
Info:     TRELLIS_COMB:   10445/  83640    12%
```

The worst path (10.5 ns) runs from the engine's action list through the group-end compares,
the stall and the end of the operation into the next operation's list (`act_onehot`). About
1,500 endpoints fail, most by less than 1.2 ns. At 232568c, which takes the operation's list
from registers at step 1 instead of from the mark's stall decision, seed 1 reaches 90.00 MHz
(10,472 TRELLIS_COMB): the worst path (11.1 ns) now runs from the action list through the
group-end compares and the stall into the frame RAM write data and a list field, the path
class that the registered update port of the first engine removed. The two runs differ by
more than the change explains, so placement spread is part of it; a second seed was not
run.

## Timing history of the first engine

Each run showed one worst path, fixed at its cause and rerun on seed 1. The first engine's
later list-engine fixes (write port registered a cycle after the decision, a registered list
view, 93.85 MHz at 48daff2 with 20 DP16KD and 18,534 TRELLIS_COMB) were not taken into the
merge.

| Run | Fmax | Worst path | Fix |
|---|---|---|---|
| 0c28131 | 36.70 MHz | grant select, post-grant list view, engine action, head copy update, 27 ns | grant registered, one list update port per cycle |
| 060b05e | 40.24 MHz | group flag, action, refill choice, frame RAM read address; collision logic around the block RAMs | group read a step ahead, refill picked from registers, `no_rw_check` |
| 9e8d267 | 51.56 MHz | action list, tail frame select, write data, frame words adder | action list and frame words registered a step ahead |
| abb83d7 | 57.14 MHz | context state, match check, reclaim index, reclaim lookup, link RAM write enable | match checked at the handover, reclaim commands registered |
| 58ae05f | 59.17 MHz | append compares and the end of an operation into the next operation's list | compares registered, operations a cycle apart |
| 3c8c294 | 63.04 MHz | lowest of 64 hits synthesized as a chain of 64 muxes into the key RAM address | carry-chain isolation and OR trees |
| 50f4949 | 72.28 MHz | credit counts, round robin, 63-cell limit, subtraction | message chosen from registered counts |
| e497b8d | 79.55 MHz | head marks select into the grant, group compare, list enables | grant findings registered in the grant cycle |
| e0225c4 | 74.18 MHz | head load flag of the action's list, decision, stall, head entry enables | steps computed in one cycle, applied in the next |
| 4056864 | 81.55 MHz | refill pick as a 64-bit carry chain, head frame select | 20-bit one-hot pick, AND-OR select |
| 92c8006 | 84.43 MHz | raw grant compare, stall, update port enables | list writes a cycle after the decision |
| 4df77d7 | 90.97 MHz | head frame compares in the step computation | registered list view |
| 48daff2 | 93.85 MHz | reclaim index, list lookup, link RAM write enable | reclaim lists in two registered steps (27f2dc5) |
