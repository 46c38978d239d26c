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
