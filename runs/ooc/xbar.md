# npb_xbar out of context at 120 MHz

Run with `flow/ooc.sh npb_xbar rtl/xbar/files.f 120 build/ooc/xbar [seed]` (synth_ecp5
-nowidelut, nextpnr-ecp5 0.11 --out-of-context --placer static) on commit 9381e10.

| Seed | Fmax | Result |
|---|---|---|
| 1 | 146.41 MHz | meets 120 MHz |
| 2 | 138.79 MHz | meets 120 MHz |
| 3 | 140.06 MHz | meets 120 MHz |
| 4 | 138.33 MHz | meets 120 MHz |

Resources: 5,115 LUT4 and 360 CCU2C (5,835 LUT sites with two per carry cell), which nextpnr
reports as 6,125 TRELLIS_COMB, 5,631 TRELLIS_FF, 40 DP16KD, no MULT18X18D or DPR16X4.

```
Info:     Total LUT4s:      5835/83640     6%
Info:         logic LUTs:   5115/83640     6%
Info:         carry LUTs:    720/83640     0%
Info: 	              DP16KD:      40/    208    19%
Info: 	          TRELLIS_FF:    5631/  83640     6%
Info: 	        TRELLIS_COMB:    6125/  83640     7%
Info: Max frequency for clock 'clk': 146.41 MHz (PASS at 120.00 MHz)
```

Both seeds at fa0d466 were run again on 4255294, whose crossbar RTL is the same, and gave the
figures of the first column below again.

| Figure | fa0d466 | 9381e10 |
|---|---|---|
| LUT4 | 5,775 | 5,115 |
| CCU2C | 458 | 360 |
| LUT sites (LUT4 + 2 x CCU2C) | 6,691 | 5,835 |
| TRELLIS_COMB (nextpnr) | 7,081 | 6,125 |
| TRELLIS_FF | 5,985 | 5,631 |
| DP16KD | 40 | 40 |
| Fmax, seed 1 | 122.31 MHz | 146.41 MHz |
| Fmax, seed 2 | 112.42 MHz | 138.79 MHz |

## History

| Commit | LUT4 + CCU2C | Fmax, seed 1 | Worst path |
|---|---|---|---|
| e137875 | 13,147 + 1,050 | 36.6 MHz | allocator index arithmetic mapped to a MULT18X18D, then a 10-level mux |
| b8f127a | 6,851 + 694 | 81.7 MHz | tool refund through the three-operand credit sum |
| a3c3849 | 6,110 + 458 | 91.5 MHz | consumer pick, bus arbiter and reservation counters in one cycle (13 LUTs) |
| 2bdec8d | 7,053 COMB | 93.4 MHz | DP16KD clock-to-out (4.26 ns) into the end-of-frame test |
| ed72943 | 7,040 COMB | 114.8 MHz | grant queue take, queue start, end-of-frame test |
| fa0d466 | 5,775 + 458 | 122.3 MHz | allocator hold-back bits to the grant outputs, 6.2 ns of 8.2 ns routing |
| c00c125 | 5,236 + 458 | 126.4 / 125.7 MHz | allocator hold-back bits to the grant outputs (both seeds) |
| cb97d76 | 5,219 + 458 | 137.9 / 121.3 MHz | seed 2: pick bus number through the bus arbiter to `granted` and the clear of the grant fields |
| 4aab77d | 5,107 + 360 | 133.8 / 129.2 MHz | tool pick (`tool_rr` through the round robin of eight) to the pick registers |
| d1bbbf5 | 5,090 + 360 | 128.8 / 125.9 MHz | seed 1: bus grant to `tool_granted` to the reservation count; seed 2: tool pick to `tp_sel` |
| 4bf792f | 5,090 + 360 | seeds 3 and 4: 125.4 / 129.3 MHz | tool pick (`tool_rr` to `tp_owner`, `tp_sel`) |
| 9381e10 | 5,115 + 360 | 146.4 / 138.8 MHz, seeds 3 and 4: 140.1 / 138.3 MHz | seed 1: `t_avail` through the one-hot pick to `tp_sel`; seed 2: bus grant to the reservation count |

From c00c125 the Fmax column gives seed 1 / seed 2.

The first allocator indexed flat vectors with variable strides (`9*x`, `10*x`), which Yosys
built as multipliers and wide shifters. Every index was rewritten as a loop over constants
with a compare, and the word counts left the request path: a tool grant reserves 250 words
and the tool input returns the rest at the D0. The credit sum was split into change, count and
comparison registers, and the allocator into availability, pick and grant registers with
one-hot bus arbiters. Each queue RAM carried a 69-bit read-during-write bypass (about 79 LUTs
and 69 FFs per queue) until the memory was marked `no_rw_check`. A fabric register behind each
RAM output now takes the 4.3 ns clock-to-out off all control paths.

## Seed 2, area and flip-flops

At fa0d466 seed 2 failed on the path that the record named: grant queue count, take, queue
start, `advance`, `ren` and the RAM's `CEB`, with 7.2 ns of 8.9 ns in routing because the
enable fans out to RAMs placed far from the source. At c00c125 each queue keeps the head's
D0 in the RAM output and the source registers the start, so the RAM enable is one LUT after
flip-flops. The D0 now reaches the bus two cycles after the take instead of in the same
cycle. To keep the bus busy, a source takes the next queue frame in the cycle of the last
beat, which leaves one idle cycle between queue frames. The idle latency from the last word
written to the D0 at a remote tool input went from 14 to 15 cycles, and the line-rate and
full-skew runs keep their rates (60.48 cycles per frame, owner input busy 69.7%).

The same change makes every queue output register zero between beats, through its
synchronous reset, so the source's 6:1 select became an OR. This removed 539 LUT4.

With seed 2 fixed, both seeds showed the allocator's bus grant step as worst (hold-back
bits, request, round robin, grant fields). At cb97d76 the pick applies all but the last cycle
of each hold, and at 4aab77d the pick names its bus one-hot, `granted` comes from the
requests, and the grant fields are no longer cleared between grants. The same commit wrote
the reservation counts, list numbers and credit changes as tables and started the credit
count at 250, which removed the subtraction of `tx_free - 250` and 98 carry cells in all.

At d1bbbf5 the queue read address is the RAM output's address plus one (200 flip-flops
fewer) and the destination on the grant wires, grant queues and buses is three bits instead
of eight one-hot (144 fewer). No register stage on the buses, the head and grant wires or
the credit returns was removed.

```
d1bbbf5 seed 1: sched.tp_sel -> 10 LUT levels -> sched.con_count  7.76 ns (2.19 logic, 5.57 routing)
d1bbbf5 seed 2: sched.tool_rr -> 10 LUT levels -> sched.tp_sel    7.95 ns (2.19 logic, 5.75 routing)
```

Seeds 3 and 4 on 4bf792f (the same RTL with a comment changed) met 120 MHz as well, both
limited by the tool pick: `tool_rr` through the round robin of eight, the binary pick number
and the select of the stream's bus. At 9381e10 the pick is one-hot under a registered mask,
so the bus and owner of the pick are ORs of its bits, with the same arbitration order (the
random runs switch queues at a last beat exactly as often as before). This cost 25 LUT4 and
33 flip-flops.

```
9381e10 seed 1: sched.t_avail -> 8 LUT levels -> sched.tp_sel        6.83 ns (1.84 logic, 4.99 routing)
9381e10 seed 2: sched.recent_input -> 8 LUT levels -> sched.con_count 7.20 ns (1.84 logic, 5.37 routing)
```

## Open

Every seed now ends in the allocator's pick or grant step, with at least 1.1 ns of slack, so
it is the next place to look if the full design needs more. No run placed the crossbar inside
the whole design.

The LUT budget of the requirements' table (6,000 for the crossbar) is met with carry cells
counted as two LUTs (5,835), but nextpnr's TRELLIS_COMB figure is 6,125. The 40 block RAMs
exceed the table's 32, because five 512-word queues per source need ten RAMs, see the
crossbar notes.

## Reset copies per port (d7b3901)

Since d7b3901 each source and sink takes its own registered copy of the crossbar's reset, and
the central logic a third, all one cycle behind `rst`. We ran the four seeds again on the
crossbar RTL of 6d3e0e5, which is that of d7b3901 (`flow/ooc.sh npb_xbar rtl/xbar/files.f
120 DIR SEED`):

| Seed | 9381e10 | 6d3e0e5 |
|---|---|---|
| 1 | 146.41 MHz | 139.55 MHz |
| 2 | 138.79 MHz | 120.35 MHz |
| 3 | 140.06 MHz | 141.58 MHz |
| 4 | 138.33 MHz | 142.65 MHz |

Every seed meets 120 MHz, seed 2 by 0.02 ns. Its worst path (8.31 ns) runs inside source 1
from a queue's output word register into the start flag of the redirect queue. The unit packs
into 6,136 TRELLIS_COMB and 40 DP16KD. Seed 2's margin is that of one placement, so the
crossbar's path from the queue heads into the start decision is the next to cut.

## Wire-stage decodes and the owner grant register (2215edb)

2215edb decodes the grant cancels by tool in the wire stage, stops clearing the refund length,
adds a wire register to each owner grant and gives each source its own ready register. These
are the crossbar's paths of the full design's run 12 (runs/pnr). Same command, seeds 1 to 4:

| Seed | 6d3e0e5 | 2215edb | Worst path of 2215edb |
|---|---|---|---|
| 1 | 139.55 MHz | 143.10 MHz | 6.99 ns, source 2 queue output word to the source's action |
| 2 | 120.35 MHz | 139.37 MHz | 7.18 ns, source 1 queue output word to the redirect queue's start |
| 3 | 141.58 MHz | 142.49 MHz | 7.02 ns, scheduler `recent` to the reservation counts |
| 4 | 142.65 MHz | 143.45 MHz | 6.97 ns, scheduler tool mask to the tool's list |

Every seed has at least 1.2 ns of slack at 120 MHz. The unit packs into 6,136 TRELLIS_COMB
and 40 DP16KD, as before.

## Owner input rules for full skew (d983b4f)

d983b4f adds three terms to the allocator: a tool may take the second slot of a bus only
while that bus shows no redirect frame, an owner input chains a second frame from one bus
only while no other bus shows one for it, and a bus passed over at an owner input keeps its
turn (crossbar note, Arbitration). The first two are formed at the availability step, the
turn at the pick, and the grant decision is unchanged. `flow/ooc.sh npb_xbar rtl/xbar/files.f
120 DIR SEED` on the crossbar RTL of d983b4f:

| Seed | 6d3e0e5 | d983b4f | Worst path at d983b4f |
|---|---|---|---|
| 1 | 139.55 MHz | 150.11 MHz | source 3, queue 2 output word into the source's `act`, 6.66 ns (5.01 ns routing) |
| 2 | 120.35 MHz | 140.79 MHz | `bus_count` through the bus grant into `owner_rr`, 7.10 ns (5.27 ns routing) |
| 3 | 141.58 MHz | 143.68 MHz | `t_avail` through the tool pick into `tp_sel`, 6.96 ns |
| 4 | 142.65 MHz | 147.15 MHz | `rp_sel` through the input grant into `con_count`, 6.80 ns |

```
d983b4f seed 2: Info: Max frequency for clock 'clk': 140.79 MHz (PASS at 120.00 MHz)
Info: 	        TRELLIS_COMB:    6208/  83640     7%
Info: 	          TRELLIS_FF:    5672/  83640     6%
```

Every seed meets 120 MHz with at least 1.2 ns of slack. The unit packs into 6,208
TRELLIS_COMB (72 more than at 6d3e0e5), 5,672 flip-flops and 40 DP16KD. Seed 2's worst path
now ends in the owner input's round-robin pointer, whose update at the grant takes the new
turn compare, so it is the one path class that the change lengthened. The gain on seeds 1,
2 and 4 is placement noise rather than logic, because the worst paths at 6d3e0e5 were not
touched. `bash tests/unit/xbar/run.sh` gives `xbar: 6 passed, 0 failed`, with the owner input
busy 69.7% in the full-skew runs as before.

On the merge of d983b4f with 2215edb and the later main (f5efbd7), same command:

| Seed | 2215edb | f5efbd7 |
|---|---|---|
| 1 | 143.10 MHz | 136.02 MHz |
| 2 | 139.37 MHz | 138.41 MHz |
| 3 | 142.49 MHz | 147.60 MHz |
| 4 | 143.45 MHz | 141.88 MHz |

Every seed meets 120 MHz, and the unit packs into 6,224 TRELLIS_COMB. The worst paths of
these four seeds were not read.

## Input and credit reset copies (91a5f79)

91a5f79 gives the crossbar's input pipes of the owner lists and transmit FIFOs and the
allocator's credit counts their own registered copies of the reset, one cycle behind it
like the central copy. In run 19 of the full device the central copy reached these
registers after 10.4 ns of routing (runs/pnr). `flow/ooc.sh npb_xbar rtl/xbar/files.f 120
DIR SEED`, seed 1 from `make full`; the crossbar RTL of 8cbeba8 is that of 91a5f79:

| Commit | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| 89f0835 (run 18) | 5,233 | 360 | 5,644 | 134.68 MHz | not run | not run | not run |
| 91a5f79 | 5,228 | 360 | 5,650 | 138.29 MHz | 150.51 MHz | 142.71 MHz | 138.87 MHz |

Every seed meets 120 MHz. Seed 4 ends on a source queue's output word into the start flag
of another queue (7.20 ns, 5.37 ns of it routing). `bash tests/unit/xbar/run.sh` gives
`xbar: 6 passed, 0 failed`.

## Release 2.1 (271199a)

The crossbar of 271199a has the discard grants, the group ends decoded by tool in the
sources (run 24's seed 3 path from `rep_d0_p` into `tp_sel`), the queue head's frame size
registered in two steps and the grant queue entries that carry their list within the tool.
`flow/ooc.sh npb_xbar rtl/xbar/files.f 120 DIR SEED` on a clone of 271199a, 5,810 LUT4, 560
CCU2C and 6,218 FF:

| Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|
| 137.21 MHz | 133.40 MHz | 139.37 MHz | 137.19 MHz |

Every seed meets 120 MHz. The crossbar RTL of e0e90f7 is that of 271199a.
`bash tests/unit/xbar/run.sh` gives `xbar: 9 passed, 0 failed`.

## Release 2.2 (6b2f073)

Release 2.2 drops the scheduler's redundant discard guard on the tool input's bus and adds
the low-tool rule. `flow/ooc.sh npb_xbar rtl/xbar/files.f 120 DIR SEED`, 5,943 LUT4, 572
CCU2C and 6,238 FF:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| ef2728b, rule in the bus arbiter (d9c73f0) | 112.42 MHz | 110.85 MHz | 113.35 MHz | 115.04 MHz |
| 6b2f073, rule at the tool pick (746597a) | 142.21 MHz | 132.29 MHz | 131.48 MHz | 139.28 MHz |

```
ef2728b seed 2: sched.recent -> bus grant (priority class, round robin) -> tool_granted -> tool_reserved -> sched.con_count (DI)
```

In the bus arbiter the rule put a priority class in front of the round robin, on the path
from the grant to the reservation counts, and every seed missed 120 MHz. At the tool pick
it is one more term on a registered request, from registered flags, and the arbiter is the
plain round robin of 2.1 again. `bash tests/unit/xbar/run.sh` gives `xbar: 12 passed, 0
failed`.

## Area recovery of release 2.3, not released

The recovered RTL was placed in full runs 35 to 39 and routed worse than release 2.2's (runs/pnr), so release 2.3 keeps the logic of 2.2 and its figures above. The recovered RTL stays in the history (704462f).

The queue keeps one read address moved by one adder and counts free words in one adder with
the write as its carry, each sink ORs per-input copies cleared unless the beat is for that
input instead of selecting among four buses, and the free count reads zero until ready
through its flip-flops' reset. Packed out of context the crossbar goes from 7,553 to 5,495
TRELLIS_COMB, with 1,960 more flip-flops. `flow/ooc.sh npb_xbar rtl/xbar/files.f 120 DIR SEED`
on 697dd2a:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 6b2f073, release 2.2 | 142.21 MHz | 132.29 MHz | 131.48 MHz | 139.28 MHz |
| 697dd2a, recovered | 132.00 MHz | 132.10 MHz | 136.91 MHz | 131.53 MHz |

```
697dd2a seed 1: sched.t_avail -> sched.tp_list (LSR)
697dd2a seed 3: g_source[0].source.g_queue[0].queue.read_addr -> read_addr (DI)
```

A first version cleared the source's own-input copies from the beat decode and reached
119.88 MHz on seed 3. They are cleared by flags registered when the transfer is taken since
f7af9d9. Seeds 1 and 4 lose 8 to 10 MHz against release 2.2 and every seed stays above 120.
