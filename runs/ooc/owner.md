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

## Match side in block RAM

nextpnr-ecp5 packs every TRELLIS_DPR16X4 into six LUT positions (four RAM LUTs and two
RAMW LUTs, see "Logic utilisation before packing" in pnr.log), not two. From here on LUT
positions count LUT4 + 2 x CCU2C + 6 x DPR16X4, which is the "Total LUT4s" line of that
report. At 2762489 the owner packed to 8,280 LUT positions, 2,064 of them for its 344
distributed RAMs. The match side (match and lru) held 159 of them:

| Store | Size | DPR16X4 | Readers | Now |
|---|---|---|---|---|
| descriptor queue, F and K fields | 64 x 25 | 28 | F, K, commit copy | block RAM, read ahead at a pop |
| fingerprint banks | 16 x 4x16 | 64 | F, one row of all banks a cycle | distributed |
| key meta | 64 x 9 | 12 | K, at the candidate | even interval RAM, rows 256 to 319 |
| open time | 64 x 17 | 20 | scan and job | context scan RAM |
| context states, scan copy | 64 x 3 | 4 | scan and job | context scan RAM |
| context states, commit copy | 64 x 3 | 4 | handover and C0 | distributed |
| notice queue | 16 x 43 | 11 | notice output | distributed |
| reclaim links | 2 x 64x6 | 16 | reclaim order commands | distributed |

The input path has no distributed RAM. The fingerprint banks stay, because one row of all
sixteen banks is 256 bits a cycle, eight DP16KD. The notice queue, the reclaim links and the
commit copy of the states each need a read and a write port in any cycle, and the two new
DP16KD (descriptor match fields, context scan) bring the owner to its limit of 32.

The first pack with the scan RAM failed at 88.69 MHz (match alone): the DP16KD output
(4.10 ns clock to output) fed the age subtraction and compare directly. The scan data is now
registered once more and checked two cycles after its read, with the pipeline model
changed the same way. The fingerprint compare also starts from a register again: the
descriptor RAMs are read at the next entry in the cycle of a pop, and an entry written in
the cycle of its read has its fingerprint bypassed from the descriptor input. The next run
(119.76 MHz) ended at the clear of the picked hit, which decoded the pick of row 3; it now
clears the lowest bit of row 3 without decoding. At 6c07edf seed 2 gave 118.91 MHz against
131.42 MHz before the rework, on the path from the hits through the row 3 pick into the key
RAM address, which the meta read at the pick had loaded further. The meta is now read at the
candidate a cycle later (dbb2129).

`flow/ooc.sh npb_owner rtl/owner/files.f 120` and the same flow on the match and lru alone
(`npb_owner_match`, files npb_pkg, npb_owner_pkg, the two RAM modules, lru and match):

| Design | Commit | LUT4 | CCU2C | DPR16X4 | LUT positions | FF | DP16KD | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|---|
| owner | 2762489 | 5,380 | 418 | 344 | 8,280 | 3,529 | 30 | 8,562 | 87.37 MHz | not run |
| owner | 6c07edf | 5,278 | 421 | 280 | 7,800 | 3,541 | 32 | 8,082 | 86.96 MHz | not run |
| owner | b17075f | 5,310 | 423 | 280 | 7,836 | 3,541 | 32 | 8,122 | 88.21 MHz | not run |
| match alone | 2762489 | 2,136 | 224 | 159 | 3,538 | 1,143 | 10 | 3,660 | 128.34 MHz | 131.42 MHz |
| match alone | 6c07edf | 1,977 | 229 | 95 | 3,005 | 1,155 | 12 | 3,131 | 125.17 MHz | 118.91 MHz |
| match alone | dbb2129 | 1,995 | 231 | 95 | 3,027 | 1,155 | 12 | 3,157 | 126.18 MHz | 120.00 MHz |

```
Info: Logic utilisation before packing:
Info:     Total LUT4s:      7836/83640     9%
Info:         logic LUTs:   5310/83640     6%
Info:         carry LUTs:    846/83640     1%
Info:           RAM LUTs:   1120/10455    10%
Info:          RAMW LUTs:    560/20910     2%
Info: Max frequency for clock 'clk': 88.21 MHz (FAIL at 120.00 MHz)
```

The owner saves 444 LUT positions (5.4%) at b17075f, 1,776 for the four owners. Its worst
path starts in the list engine on every commit (`lists.e_block_list`, `lists.grant_q` and
`lists.e_active`, into list and walker registers, 11.3 to 11.5 ns). b17075f differs from
dbb2129 only in simulation checks and in naming the write enable of the open time, so the
match alone was not packed again. At dbb2129 the match alone meets 120 MHz on both seeds,
with no slack left on seed 2. Its worst paths there are the fingerprint compare from the
bank row register through the distributed RAM into the hits (7.93 ns, seed 1) and the key
row compare into the key check result (8.33 ns, seed 2), both with about 6 ns of routing and
both path classes of the engine before the rework.

Not run: a second seed of the owner, and a pack of the whole broker with the new owner.

## Merged owner

The list side (registered update port with bypasses, open-group flags in the group RAMs),
the match side above and a credit message chosen from registered counts were merged and
timed together at 34ee2ec. LUT positions as above.

| Commit | TRELLIS_COMB | DP16KD | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|---|
| 4255294 (start of this work) | 10,445 | 28 | 90.00 MHz | 91.16 MHz | list engine action, stall, frame RAM write data |
| 34ee2ec | 7,980 | 32 | 113.51 MHz | 112.82 MHz | list engine, `e_active` or `act_list_q` into the refill pick and the `hf_pick_ram` write data, 8.8 ns, 6.3 ns of it routing |

```
Info: Max frequency for clock 'clk': 113.51 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'clk': 112.82 MHz (FAIL at 120.00 MHz)
Info: 	        TRELLIS_COMB:    7980/  83640     9%
```

Both seeds miss 120 MHz by about 0.5 ns, on a path with four logic levels and most of its
delay in routing across the owner.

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

## Refill pick and list choice

At be078c4 both seeds missed 120 MHz by about 0.5 ns on the same path: `lists.e_active` or
`lists.act_list_q` through the refill needs, the lowest-set carry chain of `pick_next` and
the head frame read of `hf_pick_ram` (yosys folds `pick_list` into that RAM's read port, so
the path ends at its output register). The needs are now registered and the pick is made
from them a cycle later (1aef873). An issue drops the two picks taken from needs older than
its `refill_busy` (assertion: no issue while the list's refill is in flight).

The next worst paths ran from the grants into the next list's one-hot (`granted_ready`
through the free-list choice, `list_next` and its decode into `act_onehot`), from the
operation queue through the group RAM into the group flag's grant compare
(`group_open_taken`), and from the engine's head and tail compare into the pending head
link enable (`p_link`). At 14ebf7d the free list's one-hot is written out beside the decode
(yosys had shared one decoder behind the choice), a grant in the take cycle is compared with
the group a cycle later, and the tail-is-head result is registered with the pending write
and applied to its enable.

`flow/ooc.sh npb_owner rtl/owner/files.f 120 build/ooc/owner [seed]`, seeds 1 and 2 side by
side. LUT positions as above, from seed 1.

| Commit | LUT positions | FF | DP16KD | TRELLIS_COMB | Seed 1 | Seed 2 | Worst path (seed 1 / seed 2) |
|---|---|---|---|---|---|---|---|
| be078c4 | 7,694 | 3,682 | 32 | 7,980 | 113.51 MHz | 112.82 MHz | refill pick into `hf_pick_ram` / same |
| 1aef873 | 7,753 | 3,702 | 32 | 8,035 | 117.70 MHz | 115.01 MHz | queue, group RAM, `group_open_taken` / grant into `act_onehot` |
| 14ebf7d | 7,707 | 3,716 | 32 | 7,993 | 117.65 MHz | 120.32 MHz | match hits, retry, queue pop, `result_match` / engine step into the walker state enable, 8.31 ns |
| 14ebf7d plus match retry from a register (not kept) | 7,759 | 3,717 | 32 | 8,045 | 116.01 MHz | 116.85 MHz | engine step into frame entry write data / input phase, free stack, release, cell link address |

```
Info: Max frequency for clock 'clk': 117.65 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'clk': 120.32 MHz (PASS at 120.00 MHz)
Info:     Total LUT4s:      7707/83640     9%
```

Seed 1 still misses by 0.17 ns at 14ebf7d (8.50 ns, 6.38 ns of it routing, eight logic
levels from `match.hits` to the reset input of `match.result_match`). The retry taken from a
registered copy of the hits removed that path, but placement moved the failure to two other
path classes and lost 1.6 and 3.5 MHz, so the change was dropped. The remaining failing
paths are spread over the engine, the match and the input-to-release path, each with six
to six and a half nanoseconds of routing.

Not run: a third seed, the list module alone, and a pack of the whole broker. The grant of
a group's last frame in the cycle an append is taken, whose compare moved a cycle later,
does not occur in the unit testbench (0 of 23 take cycles with a grant); its assertion was
seen to fail only on a planted fault that closes the group on any grant in that cycle.


## Block RAM ports near their flops

The first place and route of the whole broker (netlist of be078c4) reached 70.03 MHz on
`core_clk`. Its worst path (14.28 ns, 11.91 ns routing) ran from the crossbar's `oi_valid`
flop through the owner's input beat, the free stack's room and pop decision, the prefetch
and walker grants and the link RAM address mux, then 3.66 ns of route to the link block RAM
40 columns away. Out of context that chain stays short, so it never showed here.

We counted LUT levels from a flop to each DP16KD input of the synthesized owner (a carry
chain and a distributed RAM read count once each). At 14ebf7d, 21 port groups were deeper
than two levels. At 943138f the link RAM read address, write enable and write data, and the
frame context write enable in the lists, are two levels or less (9, 5, 3 and 3 before). The
stack pop and stack push decisions are flops, the streamer's and the prefetch's link reads
are flops, and the context write is decoded on queue entry. At 6d818da the match keeps
phases C0 and C7 as flags, which brings the odd interval write enable and the record read
address to two levels. The 13 groups left are in the match (descriptor queue pop, key pick,
scan RAM, even interval write at C0, key meta read, descriptor key row mux).

| Commit | LUT positions | FF | DP16KD | TRELLIS_COMB | Seed 1 | Seed 2 | Worst path (seed 1 / seed 2) |
|---|---|---|---|---|---|---|---|
| 14ebf7d | 7,707 | 3,716 | 32 | 7,993 | 117.65 MHz | 120.32 MHz | match hits into `result_match` / engine step into the walker state enable |
| 943138f | 7,704 | 3,740 | 32 | 7,990 | 122.59 MHz | 118.40 MHz | `head_valid` into the frame entry write data, 8.16 ns / `ready` and grant through the head list RAM into `p_marks_value`, 8.45 ns |
| 6d818da | 7,708 | 3,742 | 32 | 7,994 | 116.36 MHz | 122.65 MHz | `granted_mark_ahead` into the `act_onehot` reset, 8.59 ns / `p_valid` into `prefetch_list`, 8.15 ns |

```
943138f seed 1: Info: Max frequency for clock 'clk': 122.59 MHz (PASS at 120.00 MHz)
943138f seed 2: ERROR: Max frequency for clock 'clk': 118.40 MHz (FAIL at 120.00 MHz)
6d818da seed 1: ERROR: Max frequency for clock 'clk': 116.36 MHz (FAIL at 120.00 MHz)
6d818da seed 2: Info: Max frequency for clock 'clk': 122.65 MHz (PASS at 120.00 MHz)
```

Area is unchanged within a few LUT positions, and 26 flip-flops were added. Every worst
path after the change lies in the lists engine's grant and list choice, none in the free
stack, release or link RAM. The out-of-context result still moves by about 6 MHz between
seeds, and one of the two seeds misses 120 MHz at each commit, as at 14ebf7d. The full
device was not placed and routed with these changes, so the gain there is not measured.

## Four seeds and logic depth

At 08af884 we placed the owner on seeds 1 to 4. Only seed 2 met 120 MHz. Seeds 1 and 4
ended in the list engine's choice of the next list (`granted_mark_ahead` through the grant
compare with the taken group, `group_still_open` and the one-hot decode into the reset of
`act_onehot`, nine LUT levels), seed 3 in the engine's stall (`head_loaded` through the
20-way `sel_loaded` select, `e_hold` and `e_stall` into `e_step`), seed 2 in the prefetch
pick's carry chain. All four had about 6.2 ns of routing.

```
08af884 seed 1: ERROR: Max frequency for clock 'clk': 116.36 MHz (FAIL at 120.00 MHz)
Info: 2.30 ns logic, 6.29 ns routing
```

nextpnr reports one path per clock, so we also estimated the arrival time at every
endpoint of the synthesized netlist (0.4 ns clock to output, 0.18 ns a LUT, 0.6 ns a net,
carry and distributed RAM delays as in the placer's reports). That estimate is an
analysis aid outside the repository. At 08af884 it put 112 endpoints at 8 ns or more, in
about a dozen classes of nine LUT levels, spread over the list engine, the match and the
release. We cut each class at its cause:

* list engine: an append's next list comes from registers and a closing grant moves it a
  cycle later, the group close and the head and tail position compares are made per bypass
  case, `op_space` is computed for both outcomes of the push, an append at the head waits on
  last cycle's loaded flag, the walker grant and the refill read address follow the
  registered pick, the prefetch pick is made from registered needs, and the refill arrival
  is a flop,
* match: the key rows are compared as registered 2-bit equalities, the remaining hits, the
  meta and the head's meta are registers, a pick without hits ends in `K_DONE`, the
  exclusive state writes are ORed, each fingerprint row is written only into the row 3
  slice, and the descriptor queue reads its next entry whenever a pop is possible,
* top: the head copies' address follows the raw grant, and `ready` gates only the grant's
  effects,
* release: the streamer compares its read count with the last word's index.

None of this changes a match period (10.0, 9.0, 15.0 and 10.0 cycles in the unit testbench,
as before) or the grant latency. Area is that of seed 1, in LUT positions as above.

| Commit | LUT positions | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| 08af884 | 7,708 | 3,742 | 7,994 | 116.36 MHz | 122.65 MHz | 119.40 MHz | 118.32 MHz |
| 7c39564 | 7,742 | 3,707 | 8,028 | 126.60 MHz | 123.18 MHz | 128.73 MHz | 122.07 MHz |
| e2210d5 | 7,718 | 3,722 | 8,004 | 126.79 MHz | 128.40 MHz | 123.21 MHz | 124.35 MHz |
| 7ee1025 | 7,692 | 3,722 | 7,978 | 128.22 MHz | 124.16 MHz | 125.88 MHz | 131.10 MHz |
| 32952cb | 7,698 | 3,722 | 7,980 | 128.37 MHz | 125.96 MHz | 124.33 MHz | 132.68 MHz |
| 3c7015a (reverted) | 7,861 | 3,786 | 8,143 | 129.27 MHz | 126.82 MHz | not run | not run |
| 99b504a (reverted) | 7,727 | 3,722 | 8,009 | 128.30 MHz | 130.29 MHz | 120.79 MHz | not run |

| Commit | Worst paths (seeds 1 to 4) |
|---|---|
| 08af884 | list choice, 8.59 ns / prefetch pick, 8.15 ns / engine stall, 8.38 ns / list choice, 8.45 ns |
| 7c39564 | fingerprint compare into `hits`, 7.90 and 8.12 ns / engine stall into `e_step`, 7.77 ns / key decision through `c_load` into the descriptor RAM address, 8.19 ns |
| e2210d5 | engine data into `frame_write_data`, 7.89 ns / refill issue into the walker state, 7.79 ns / `c_load` into the descriptor RAM address, 8.12 ns / `c_match` through the opening decision into `open_flags`, 8.04 ns |
| 7ee1025 | lowest of rows 0 to 2 into `pick_low`, 7.80 ns (4.99 ns routing) / `c_load` into the descriptor RAM address, 8.05 ns / same, 7.94 ns / `pick_low`, 7.63 ns |
| 32952cb | engine step into `frame_write_data`, 7.79 ns / `hits` through the row 3 pick into the key RAM address, 7.94 ns / `any_free` through the opening choice and its decode into `open_flags`, 8.04 ns (6.21 ns routing) / engine mark into `p_marks_value`, 7.54 ns |

```
7ee1025 seed 2: Info: Max frequency for clock 'clk': 124.16 MHz (PASS at 120.00 MHz)
Info: 2.01 ns logic, 6.05 ns routing
Info:     Total LUT4s:      7692/83640     9%
```

32952cb reads the descriptor queue's next entry whenever a pop is possible, which took the
key decision off the queue address (the worst path on two seeds at 7ee1025). 3c7015a then
kept the lowest free context as a one-hot register to take the decode off the opening's
open flag and bank enables. It gained 0.9 MHz on seeds 1 and 2 but cost 163 LUT positions,
so it was reverted (5114cde, same RTL as 32952cb) and its seeds 3 and 4 were stopped.
99b504a addressed the opening's writes with the free choice instead of the chosen context.
Synthesis gave 29 LUT positions more and seed 3 fell to 120.79 MHz (the engine's stall into
`e_step`, 8.28 ns), so it was reverted too (2f54197, same RTL as 32952cb) and seed 4 was
stopped. The two tries show how much of the remaining spread is placement and synthesis
noise rather than logic depth.

```
32952cb seed 3: Info: Max frequency for clock 'clk': 124.33 MHz (PASS at 120.00 MHz)
Info: 1.84 ns logic, 6.21 ns routing
Info:     Total LUT4s:      7698/83640     9%
```

Every seed meets 120 MHz from 7c39564 on. At 32952cb the slowest seed is at 124.33 MHz
against 116.36 MHz at 08af884, and the owner has 10 LUT positions and 20 flip-flops fewer.
The worst paths are now four to eight LUT levels, still with about 6 ns of routing each, so
about 125 MHz is not reached on every seed (seed 3 misses it by 0.04 ns). The path from the
crossbar's grant flop through the head copies' address no longer shows, because the
out-of-context run does not time paths from input ports; in the full device it is one LUT
shorter than before. The whole broker was not placed and routed with these changes.

Checks of the RTL of 32952cb: `bash tests/unit/owner/run.sh` gives `owner: 12822 passed, 0
failed` with the match periods above, `bash tests/top/run.sh short` gives `25 scenarios and
the model check, 0 failed` (at 252299c and again at 2f54197, both with that RTL), and `make
lint` passes. The model was not changed, because the stalls and bypasses it has (rules 1 to
8 and the group flag of rule 14) are unchanged. `python3 scripts/mutants.py run M03`, the
planted fault in the lists, still applies and is caught by `make lint`.

## Match endpoints of the full device

Run 12 of the whole broker (3820ef9) failed or nearly failed `core_clk` at five match
endpoints: the enable of `acc_start` (-1.69 ns, seed 1), the enable of `hits` (-0.48 ns,
seed 4), the data input of `open_flags` from `any_free` (-0.08 ns, seed 2), and the enable
of `job_kind` and the data input of `scan_index` from `now` (+0.05 and +0.22 ns, seed 3).
Routing was 60 to 70% of each. We counted LUT4 and CCU2C levels from the launching flops in
the synthesized netlists (a script over the JSON outside the repository) and cut each
endpoint at its cause:

* the interval pairs are read a cycle earlier (pair 0 at the handover), compared at C1 to C4
  into registered flags and taken into the accumulators from C2 to C5 with a shifting mask,
  so the accumulator enables no longer see the 13- and 14-bit carry chains,
* the top hit slice loads in every idle cycle instead of at the fire, and a pick clears its
  hit and takes the candidate without the hit check,
* an opening of a free context sets its open flag from the decode of `first_free` with an
  enable kept apart from `c0_go` (a reclaim victim is open already),
* the job's context and kind load in every scan cycle, and `scan_index` takes `job_index`
  plus one while a job is pending, so neither waits for the age compare.

Levels in the broker netlist of `flow/synth.sh` (worst of the four slices; after the change
at 49103a8, whose logic is that of b8cda3c) and in the owner netlist of `flow/ooc.sh`:

| Endpoint | Broker f6fad7c | Broker 49103a8 | Owner f6fad7c | Owner b8cda3c |
|---|---|---|---|---|
| `acc_start` enable / data | 11 / 11 | 2 / 2 | 10 / 11 | 2 / 2 |
| `acc_end` enable / data | 11 / 11 | 2 / 2 | 10 / 11 | 2 / 2 |
| `touched`, `any_cover`, `any_overlap` enable | 10, 10, 10 | 0, 1, 1 | 9, 10, 10 | 0, 1, 1 |
| `hits` enable | 6 | 3 | 7 | 3 |
| `open_flags` enable / data | none / 8 | 5 / 4 | none / 8 | 5 / 4 |
| `job_kind`, `job_index` enable | 13 | 2 | 13 | 2 |
| `scan_index` data | 13 | 4 | 13 | 4 |
| `candidate` enable | 6 | 1 | 4 | 1 |

Match register inputs (the enable, data or reset input of one register) of 9 levels or more
went from 22 to 16 in both netlists. The new ones are the compare flags
(8 and 9 levels, mostly carry chain, one flop each). The age compare still reaches
`job_pending` and `scan_valid` in 13 levels, `scan_read_valid` in 12 and `job_kind`'s data
input in 11. The broker netlist comes to 43,756 LUT4, 3,758 CCU2C and 38,653 TRELLIS_FF
against 44,164, 3,752 and 38,365 at f6fad7c, and `scripts/check_slices.py` passes on it.

`flow/ooc.sh npb_owner rtl/owner/files.f 120 build/ooc/<run> <seed>`, three seeds side by
side and then the fourth. f6fad7c has the owner RTL of 3820ef9 and 32952cb and gives the
same figures as 32952cb. Its seed 4 was placed from seed 1's netlist with the same nextpnr
command. LUT positions as above.

| Commit | LUT positions | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| f6fad7c | 7,698 | 3,722 | 7,980 | 128.37 MHz | 125.96 MHz | 124.33 MHz | 132.68 MHz |
| 40e42c4 | 7,799 | 3,794 | 8,085 | 128.97 MHz | 123.72 MHz | not run | not run |
| 325ac53 | 7,835 | 3,794 | 8,117 | 128.55 MHz | 128.97 MHz | 127.89 MHz | 127.45 MHz |
| b8cda3c | 7,679 | 3,794 | 7,961 | 128.73 MHz | 122.03 MHz | 133.56 MHz | 131.39 MHz |

| Commit | Worst paths (seeds 1 to 4) |
|---|---|
| f6fad7c | `lists.e_step` into `frame_write_data`, 7.79 ns / `match.hits` through the row 3 pick into the key RAM address, 7.94 ns / `any_free` into `open_flags`, 8.04 ns / `lists.act_list_q` into `p_marks_value`, 7.54 ns |
| b8cda3c | `lists.granted_ctx` into `group_write`, 7.77 ns / `match.hits_top` through the row 3 pick into the key RAM address, 8.19 ns / `lists.e_op` into `frame_write_data`, 7.49 ns / `lists.p_marks` into `release_mark`, 7.61 ns |

```
b8cda3c seed 2: Info: Max frequency for clock 'clk': 122.03 MHz (PASS at 120.00 MHz)
Info: 2.61 ns logic, 5.58 ns routing
Info:     Total LUT4s:      7679/83640     9%
b8cda3c seed 3: Info: Max frequency for clock 'clk': 133.56 MHz (PASS at 120.00 MHz)
```

40e42c4 and 325ac53 set the open flags from separate decodes of the free view and the
victim, which cost 138 LUT4. b8cda3c decodes the free view alone and has 19 LUT positions
fewer than f6fad7c. Seeds 1, 3 and 4 meet 128 MHz, but the slowest seed falls from
124.33 MHz (seed 3) to 122.03 MHz (seed 2). Seed 2 ends on the row 3 pick, the path class
that was its worst before as well. At f6fad7c seed 3 ended at the open flags, and at
b8cda3c none of the five endpoints above is a worst path on any seed.
The whole broker was not placed and routed with these changes, so the gain on `core_clk` is
not measured.

Checks of b8cda3c: `bash tests/unit/owner/run.sh` gives `owner: 12822 passed, 0 failed` with
match periods of 10.0, 9.0, 15.0 and 10.0 cycles as before, `bash tests/top/run.sh short`
gives `33 scenarios and the model check, 0 failed`, and `make lint` passes. At 49103a8,
`bash tests/release/four_state.sh` passes (79,206 checks of the control outputs, none
unknown, no RTL assertion message), and the owner testbench passes again. No row of
`tests/mutants/table.csv` targets the match, so `make mutants` was not run. Each new
simulation assertion fired on a fault planted in a copy outside the repository: the early
phase flag without the end of C7, a meta read at every handover, `c_kctx` loaded only at the
handover, a matched C0 that waits for `head_seen`, and a mask that rotates instead of
shifting. An assertion that a reclaim victim's flag is set did not fire on three planted
faults (other checks caught them first) and was replaced by the argument in the owner notes.
The unit testbench never has a commit waiting in C0 for a context.

## Round-robin head prefetch (d983b4f)

d983b4f picks the list to prefetch round robin (owner note, Release lists) instead of the
lowest one, from the registered needs and a registered copy of the needs above the list
accepted last. `flow/ooc.sh npb_owner rtl/owner/files.f 120 DIR SEED`, owner RTL of d983b4f
(the same as 57509a0, where it was run):

| Commit | LUT4 | CCU2C | DPR16X4 | LUT positions | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| f6fad7c | 5,316 | 417 | 258 | 7,698 | 3,722 | not placed | 128.37 MHz (32952cb) | 125.96 MHz | 124.33 MHz | 132.68 MHz |
| d983b4f | 5,480 | 437 | 258 | 7,902 | 3,762 | 8,192 | 131.42 MHz | 138.16 MHz | 130.53 MHz | 133.64 MHz |

The f6fad7c row is yosys `stat` of that RTL, synthesized here without placement, and its
seeds are those of 32952cb above, which has the same flip-flop and LUT position counts. The
pick costs 204 LUT positions (a second 20-bit lowest-set encoder, the mask decode and the
select) and 40 flip-flops. No worst path of the four seeds runs through it: seeds 1 and 3
end in the match's `pick_low` from `hits` (7.61 and 7.66 ns), seed 2 in the engine's
`e_op` into `act_onehot` (7.24 ns), seed 4 from `p_onehot` into `prefetched` (7.48 ns), each
with about 5 ns of routing. `bash tests/unit/owner/run.sh` gives `owner: 12822 passed, 0
failed`.

On the merge with the later main (f5efbd7, owner RTL of b8cda3c and 8217c2c plus the
round-robin pick), same command: 125.30, 123.56, 128.53 and 130.82 MHz on seeds 1 to 4, 8,129
TRELLIS_COMB. b8cda3c alone reached 128.73, 122.03, 133.56 and 131.39 MHz above, and 8217c2c
was not placed here without the pick. The worst paths of these four seeds were not read.

## Opening writes, notice queue and engine head copies (91a5f79 to 8cbeba8)

These commits cut the owner's near-critical paths of the full device (runs/pnr, runs 19 to
22): the opening's state, meta and opening time written at C1, the notice queue's single-tap
flag, the owner's copy of `tick_us`, the group end combined from registered grant parts, the
pending entry's record half from a refill or a first link only, and the head marks and head
link read by the engine from their own copies. `flow/ooc.sh npb_owner rtl/owner/files.f 120
DIR SEED` on the exported tree of each commit, seed 1 from `make full`:

| Commit | LUT4 | CCU2C | DPR16X4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 89f0835 (run 18) | 5,434 | 437 | 258 | 3,873 | 132.96 MHz | not run | not run | not run |
| 91a5f79 | 5,397 | 437 | 258 | 3,869 | 127.62 MHz | not run | not run | not run |
| 2924a4e | 5,331 | 437 | 258 | 3,871 | 133.48 MHz | not run | not run | not run |
| 8cbeba8 | 5,389 | 437 | 274 | 3,871 | 136.43 MHz | 130.67 MHz | 127.52 MHz | 130.02 MHz |

Every seed of 8cbeba8 meets 120 MHz with at least 0.3 ns to spare. The slowest, seed 3,
ends on the row 3 pick from `hits_top` into the key RAM address (7.84 ns, 5.32 ns of it
routing), the path class of earlier runs, which these commits did not touch. The engine's
head copies add 16 DPR16X4. The out-of-context run does not time the crossbar's grant
input, which is where run 21's failing path began. `bash tests/unit/owner/run.sh` gives
`owner: 12822 passed, 0 failed` with match periods of 10.0, 9.0, 15.0 and 10.0 cycles at
each commit.

## Row pick from the hits registers (2daf15c, 209ad66)

Run 24's seed 2 closed core_clk with +0.30 ns on owner 1's row pick, from `hits` through
the row 2 select, the 48-bit carry chain of the lowest-set encoder and its OR tree into
`pick_low` (10.82 ns, 2.37 ns of logic and 8.45 ns of routing). The select (a LUT ahead of
the chain) exists only because row 2 is still in the top slice in the last scan cycle.

We tried two forms, each checked by a simulation assertion against the former 48-bit pick
and by a yosys SAT proof of the combinational function (`sat -prove`, which also failed as
it should with a planted fault):

- 2daf15c finds the lowest hit of each 16-bit slice and takes the rows in order after
  that. Synthesis put five LUT levels behind the 16-bit chain, and the path became seed 4's
  worst (7.97 ns, `hits_low` into `pick_low`).
- 209ad66 encodes both row orders straight from the registers and selects one of the two
  7-bit results in the last scan cycle. The path loses its first LUT and keeps the chain
  and the OR tree. It costs 22 CCU2C and 36 LUT4 against 83763f0.

`flow/ooc.sh npb_owner rtl/owner/files.f 120 DIR SEED` on exports of each commit:

| Commit | LUT4 | CCU2C | DPR16X4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 83763f0 (run 24's RTL) | 5,389 | 437 | 274 | 3,871 | 136.43 MHz | 130.67 MHz | 127.52 MHz | 130.02 MHz |
| 2daf15c | 5,371 | 437 | 274 | 3,871 | 129.68 MHz | 129.02 MHz | 130.79 MHz | 125.47 MHz |
| 209ad66 | 5,425 | 459 | 274 | 3,871 | 123.09 MHz | 121.57 MHz | 127.32 MHz | 129.90 MHz |

Every seed of 209ad66 meets 120 MHz, but with less margin than 83763f0 on seeds 1 and 2, and
the row pick is not the reason. Its worst paths are in the lists, which neither commit
touched: the active list into the pending marks (seed 1, 8.12 ns), the granted context into
the group write (seeds 2 and 4, 8.23 and 7.70 ns), and the row 3 pick from `hits_top` into
the key RAM address (seed 3, 7.85 ns), with 5.2 to 6.2 ns of routing each. The
out-of-context run does not give the delay of one named path, so the gain on `pick_low`
itself is not measured here, and the full device decides. `bash tests/unit/owner/run.sh`
gives `owner: 12822 passed, 0 failed` at both commits.

## Release 2.1 (271199a)

271199a adds the completion compare's copy of the last end to the owner (run 26's seed 4
miss in the full device) beside the row pick of 209ad66. `flow/ooc.sh npb_owner
rtl/owner/files.f 120 DIR SEED` on a clone of 271199a, 5,445 LUT4, 461 CCU2C, 274 DPR16X4
and 3,885 FF:

| Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|
| 132.45 MHz | 122.32 MHz | 126.29 MHz | 120.29 MHz |

Every seed meets 120 MHz, seed 4 by 0.02 ns. The owner RTL of e0e90f7 is that of 271199a.
The walker handover of the discard attempts (1dc2f69 to 41fd348, not in the release) gave
132.40, 134.44, 117.54 and 128.40 MHz on 41fd348 (long-run record, Discard grants at full
skew).

## Release 2.2 (6b2f073)

Release 2.2 adds the discard at the list decision, the walker's chain FIFO and push buffer,
and owner counter 14. `flow/ooc.sh npb_owner rtl/owner/files.f 120 DIR SEED` on an export of
6b2f073, 5,541 LUT4, 475 CCU2C, 299 DPR16X4 and 4,040 FF (96 LUT4, 25 DPR16X4 and 155 FF more
than 271199a):

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| b9e6c38, first build | 110.20 MHz | 105.30 MHz | 115.86 MHz | 114.84 MHz |
| ec128ea, FIFO push registered | 122.32 MHz | 131.91 MHz | 126.20 MHz | 132.66 MHz |
| ef2728b, discard as its own operation kind | 129.08 MHz | 132.52 MHz | 110.40 MHz | 133.85 MHz |
| 6b2f073, release | 128.22 MHz | 121.85 MHz | 123.55 MHz | 121.94 MHz |

```
b9e6c38 seed 1: lists.e_op -> ... -> ol_grant decode -> release_path.chain_push -> chain_count_next (CCU2C) -> chain_space (DI), 2.66 ns logic, 6.41 ns routing
6b2f073 seed 2: match.row_pairs -> match.c_phase (CE), 1.84 ns logic, 6.37 ns routing
6b2f073 seed 4: match.hits_top -> match.key_ram (DP16KD) ADB8, 2.58 ns logic, 5.62 ns routing
```

The first build pushed the walker's FIFO from the list engine's stall decision, so the
grant and refill terms of the stall reached the FIFO count and its room flag. The push is
registered since ec128ea, and the engine looks at the room flag only two cycles after its
last push. Seed 3 of ef2728b took the row pick from the hit registers to the key RAM's
address (110.40 MHz), the path that set seed 2 of 2.1 and, in the full device, seed 3 of
run 27; the logic is unchanged and the same seed reaches 123.55 MHz on 6b2f073. Every seed of
the release meets 120 MHz, seeds 2 and 4 by 0.13 ns, so the owner keeps the margin of 2.1
and no more.

## Area recovery of release 2.3, not released

The recovered RTL was placed in full runs 35 to 39 and routed worse than release 2.2's (runs/pnr), so release 2.3 keeps the logic of 2.2 and its figures above. The recovered RTL stays in the history (704462f).

The list steps (group-of-four picks, one summed credit change per source, the frame record
written once, the prefetch hash bytes shifted in) and the match steps (one lowest-hit encoder
per row, one age compare shared by the timer scan and the job, the free-chain operation and
the closing notice through existing registers, the input's beat tables) take the owner from
8,599 to 7,870 packed TRELLIS_COMB out of context (5,112 LUT4, 377 CCU2C, 287 DPR16X4). `flow/ooc.sh npb_owner rtl/owner/files.f 120
DIR SEED` on 697dd2a:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 6b2f073, release 2.2 | 128.22 MHz | 121.85 MHz | 123.55 MHz | 121.94 MHz |
| a9da9bd, match steps alone | 133.01 MHz | 117.55 MHz | 128.30 MHz | 126.68 MHz |
| 697dd2a, recovered | 130.02 MHz | 132.00 MHz | 129.74 MHz | 131.42 MHz |

```
697dd2a seed 1: lists.granted_ctx -> lists.group_write (DI)
697dd2a seed 2: lists.e_op -> lists.act_onehot (LSR)
697dd2a seed 4: lists.p_valid -> lists.release_start (DI)
```

Seed 2 of a9da9bd missed 120 MHz from the hit registers of row 3 through its encoder into
the key RAM's address (2.39 ns logic, 6.12 ns routing). The top row clears its pick through
its own subtraction again since 84cdd56, which takes that load off the encoder. The worst
seed gains 7.8 MHz over release 2.2, and every worst path is back in the list engine.

## Release 2.4 (10c2967)

Release 2.4 adds the first-tap rule for groups and the free-list order (owner note, Context
states and Free-list order). `flow/ooc.sh npb_owner rtl/owner/files.f 120 DIR SEED` on a copy
of the owner RTL of 10c2967, 5,745 LUT4, 471 CCU2C, 315 DPR16X4 and 4,159 FF, 8,883 packed
TRELLIS_COMB (8,599 in release 2.2 and 2.3):

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 6b2f073, release 2.2 and 2.3 | 128.22 MHz | 121.85 MHz | 123.55 MHz | 121.94 MHz |
| first build, flags in 64 registers | 122.49 MHz | 120.89 MHz | 113.25 MHz | 125.98 MHz |
| plus the group-of-four row pick | 130.02 MHz | 127.44 MHz | 130.12 MHz | 119.60 MHz |
| 10c2967, flags in a LUT RAM | 127.34 MHz | 127.55 MHz | 124.97 MHz | 126.69 MHz |

```
first build seed 3: match.hits_top -> lowest_set16 carry chain -> pick -> key RAM address
row pick seed 4:    match.row_pairs -> acc_eq/meta_ok -> c_load -> c_phase (CE), 1.84 ns logic, 6.53 ns routing
10c2967 seed 1:     match.row_pairs -> match.c_phase (CE), 1.84 ns logic, 6.02 ns routing
10c2967 seed 3:     match.hits_low -> match.pick_low, 3.41 ns logic, 4.59 ns routing
```

The first build kept the free flags in 64 registers with their own set and clear decode and
a 64-way select at the head load, 9,115 TRELLIS_COMB. Seed 3 then missed on the row pick's
carry chain into the key RAM address, which the group-of-four encoder of `lowest_set16`
takes to three LUT levels. Seed 4 of that version missed by 0.03 ns on the match path of
release 2.2's seed 2, which the change did not touch. With the flags in a 64 x 1 LUT RAM
(one write port, since a set and the registered clear never meet) the owner is 232 cells
smaller and every seed meets 120 MHz, seed 3 by 0.33 ns. None of the worst paths runs
through the new state.
