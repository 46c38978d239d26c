# Protocol model runs

`make model` at commit 2346918 (models/credit.m and models/owner_pipeline.m as committed
there), Rumur v2025.02.02-1, GCC 12.4.0 with `-O2 -mcx16`, three threads, on the shared
15-core machine. Both models report no error, each well inside the 300-second limit.

```
model credit: 2347871 states, 10573870 rules fired in 166s.
model owner_pipeline: 3215705 states, 8813669 rules fired in 77s.
real	4m35.551s
```

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| credit (pools 1/1/1, 2/1/1, 2/2/2, three arrivals per busy period) | 2,347,871 | 10,573,870 | 166 s | no error |
| owner_pipeline (2 contexts, 3 keys, three fragments per busy period) | 3,215,705 | 8,813,669 | 77 s | no error |

## Owner pipeline after the block RAM rework

The pipeline model now follows the owner as built: a handover cycle H between the key
stage and C0, commits from C0 to C7, a four-step job that holds off H while it is pending,
and reclaim order commands registered before they are applied. The old rule "no C0 in the
cycle after a job's close" is gone from the model, because H lies between a close and
every C0 that can go. `make model MODEL_THREADS=2` (a third core was busy with a planted
run), on the model as committed with this record:

```
model credit: 2347871 states, 10573870 rules fired in 257s.
model owner_pipeline: 4754456 states, 12641402 rules fired in 157s.
real	7m30.833s
```

| Model | Before (C0 to C5, three threads) | After (H, C0 to C7, two threads) |
|---|---|---|
| owner_pipeline | 3,215,705 states, 77 s, no error | 4,754,456 states, 157 s, no error |
| credit (unchanged) | 2,347,871 states, 166 s | 2,347,871 states, 257 s |

Both stay inside the 300-second limit, the message model with 43 s to spare on two
threads. Two plants were run by hand on one thread each:

```
view_two_cycles_old: Assertion failed: ...:473.11-86: reclaim while the reference has a free context
	530016 states, 1208443 rules fired in 34s.
fingerprint_in_c0: 4500000 states explored in 291s ... (timeout at 300 s, no report)
```

The first is the hazard found earlier, brought back by picking from an older view. The
second is not reachable at this size, since F meets C0 only while C0 waits with both
contexts holding. The plant `open_right_after_job_close` of `make model-faults` no longer
finds its line, so that target fails until the plant is replaced; it was not run.

## Runs that decided something

The first message model checked drain with a Rumur `liveness` property. Its fixpoint
proved about a thousand states a second with two million left, so drain is now an
invariant (no state but the empty one lacks an enabled non-arrival rule), which holds
because the non-arrival rules form no cycle. The same model with all eight pool
combinations and five arrivals ran past ten minutes. We cut it to three arrivals, made the
slices a scalarset, merged the reserve request with its answer (the parser waits for it
anyway) and settled on three pool combinations.

The pipeline model, written from the owner's hazard rules, failed at once:

```
Assertion failed: models/owner_pipeline.m:452.11-86: reclaim while the reference has a free context
117149 states, 213035 rules fired in 2s.
```

A timer job closed the context that a fragment had matched, and the handover came in the
next cycle. The free pick reads a one-cycle-old view, still saw the context in use, and
reclaimed a released one. The model now keeps C0 out of the cycle after a job's close, and
the owner's rules need the same change (case `model_cex_job_close_then_open`).

With a release queue of two entries the message model, checked strictly, showed a first
fragment sent without `tool_valid` overtaking the earlier frames of its flow:

```
Assertion failed: ...:461.5-78: frame leaves after a frame that had to follow it
2511 states, 3796 rules fired in 0s.
```

The model now exempts such a datagram from the order rules, and the specification must
say so (case `model_cex_full_queue_uncovered`).

| Check | Before | After |
|---|---|---|
| pipeline, C0 right after a job's close | error after 117,149 states | no error, 3,215,705 states |
| message model, full release queue, strict order | error after 2,511 states | exempted, no error |
| message model, liveness property | no result in 10 min | invariant, 166 s |

## Planted faults

`make model-faults` plants eleven faults, five in the message model and six in the
pipeline model, and each is reported with its expected message (see the protocol model
notes, Checks seen to fail). One run missed `fingerprint_stage_sees_old_registers`: the
planted line mixed the old state view with current fingerprints, and one of the three
threads first hit a read of an undefined fingerprint. The plant now reads both views
consistently, and three repeated runs and the full set report the intended message.

```
fault no_group_append: caught, 'frame leaves after a frame that had to follow it' after 910311 states, 3002336 rules fired in 46s.
fault open_right_after_job_close: caught, 'reclaim while the reference has a free context' ...
planted faults: 11 caught, 0 missed
```

### After the handover rework

Four pipeline plants still found their lines. `no_handover_check` now removes the state
check at H, where the handover decides whether the matched context is still open. `open_right_after_job_close` was replaced by `view_two_cycles_old`,
which adds a second view register and lets C0 pick a free context from it. A plant may
now edit several lines, and every one of them must be found exactly once, else the plant
fails (seen with one line of `view_two_cycles_old` altered, and before the change with the
old plant). `make model-faults MODEL_THREADS=2` on models/credit.m of 8ba4644 and
models/owner_pipeline.m of 161ccab:

```
fault no_group_append: caught, 'frame leaves after a frame that had to follow it' after 717274 states, 2293341 rules fired in 60s.
fault view_two_cycles_old: caught, 'reclaim while the reference has a free context' after 176743 states, 395782 rules fired in 5s.
planted faults: 11 caught, 0 missed
real	4m49.963s
```

| Plant (pipeline) | States to report | Time |
|---|---|---|
| fingerprint_stage_sees_old_registers | 15,925 | 0 s |
| key_rows_written_a_cycle_late | 19,506 | 1 s |
| no_handover_check | 30,741 | 1 s |
| job_does_not_recheck | 456,725 | 12 s |
| grant_without_tail_compare | 259,607 | 7 s |
| view_two_cycles_old | 176,743 | 5 s |

The five message-model plants were caught as before, the slowest (`no_group_append`) in
60 s. Each plant was run once, so a report message that depends on which thread finds
an error first was not tried again.

## Not checked

Five of the eight pool combinations, more than three arrivals (message model) or three
fragments (pipeline model) between idle states, and everything the notes list under
"What the models leave out".

## Owner pipeline with the stepped fingerprint stage

The fingerprint stage now compares one context a cycle, as the owner compares sixteen a
cycle over four cycles, and the scan checks a context two cycles after its read, as the
scan RAM is read a cycle ahead and registered once more. `make model MODEL_THREADS=2` on
the model of 51c3001, and `make model-faults` on the same tree:

| Model | States | Time | Result |
|---|---|---|---|
| owner_pipeline, stepped fingerprint stage (2762489) | 5,439,650 | 201 s | no error |
| owner_pipeline, plus the registered scan (51c3001) | 5,373,584 | 204 s | no error |
| credit (unchanged) | 2,347,871 | 231 s | no error |

The planted faults gave 11 caught and one equivalent. The plant that writes the key rows a
cycle late is now harmless at the model's size, since the stepped fingerprint stage
reaches the key check at least a cycle later, so it is listed as equivalent and the model
must find no error with it. A plant two cycles late is caught. No plant covers the new scan
stage.

## Owner pipeline with the opening writes at C1

Since 91a5f79 the owner sets an opening's open flag and fingerprint bank row at C0 and
writes its state, key meta and opening time at C1 from the registered context number. The
model still wrote the state and opening time at C0, so the cycle in between was not
checked. Now it follows the owner. F and the free pick read the open flags (F as they
stand in its cycle, the pick a cycle old), H and C0 read the state, and the scan and the
job read the state and opening time. A reclaim keeps the victim's state and opening time
until C1, as the owner never writes the free state there. A first fragment's opening
writes the released state at C1, the others the holding state.

Two checks were added. An invariant requires the open flag to be set exactly when the
state is not free, except between C0 and C1 of an opening. A ghost key is written beside
the opening time at C1 and travels with the scan, and a job may only close the datagram
of that key. The job's own check compares the opening time with the one its scan read, so
an opening time that was never rewritten passed it.

`make model MODEL_THREADS=2` on the model of 83763f0 (no change since 6c07edf), of
6ce32a2 (the C1 writes) and of 03b350d (plus the ghost key), Rumur v2025.02.02-1 and
GCC 12.4.0 on the shared 15-core machine:

```
model credit: 2347871 states, 10573870 rules fired in 183s.
model owner_pipeline: 5230064 states, 13555184 rules fired in 118s.
real	5m16.715s
```

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| owner_pipeline, opening at C0 (83763f0, run alone) | 5,373,584 | 13,983,698 | 122 s | no error |
| owner_pipeline, opening writes at C1 (6ce32a2) | 5,230,064 | 13,555,184 | 119 s | no error |
| owner_pipeline, plus the ghost key (03b350d) | 5,230,064 | 13,555,184 | 118 s | no error |
| credit (unchanged) | 2,347,871 | 10,573,870 | 183 s | no error |

The state count fell by 143,520 because the free pick's view is two flags instead of two
states. The ghost key adds no state, since it follows the key and the opening time. No
counterexample was found, so no new case was written and no owner hazard is reported.

Two probes, run by hand on one thread and not committed, show that the new cycle is
reached. An invariant that forbids a scan read of a reclaimed victim between C0 and C1
failed after 321,420 states, and one that forbids a pending job for a context reclaimed
after its scan failed as well. The owner's rule 7 answers both, and the model drops the
job on the opening time.

`make model-faults MODEL_THREADS=2` on 03b350d gave 14 caught and one equivalent
(`key_rows_written_a_cycle_late`, 5,417,354 states and no error in 133 s), in 4 min 57 s:

```
fault fingerprint_stage_reads_state: caught, 'context opened for a key the reference holds' after 14364 states, 23377 rules fired in 1s.
fault opening_time_not_written: caught, 'job closed a datagram that its scan did not find due' after 164229 states, 332007 rules fired in 3s.
fault opening_state_written_at_c2: caught, 'a context is open exactly when its state is not free' after 317 states, 383 rules fired in 0s.
planted faults: 14 caught, 1 equivalent, 0 missed
```

| Plant (pipeline) | Before (51c3001) | After (03b350d) |
|---|---|---|
| fingerprint_stage_sees_old_registers | 15,754 | 14,006 |
| fingerprint_stage_reads_state | not planted | 14,364 |
| opening_time_not_written | not planted | 164,229 |
| opening_state_written_at_c2 | not planted | 317 |
| key_rows_written_two_cycles_late | 19,056 | 15,231 |
| no_handover_check | 34,750 | 31,292 |
| job_does_not_recheck | 633,351 | 434,323 |
| grant_without_tail_compare | 290,219 | 231,781 |
| view_two_cycles_old | 178,346 | 166,998 |

`fingerprint_stage_reads_state` is the stale read that the owner avoids by keeping the
open flag at C0: F compares row 0 in C1, before the state is written. The opening time
plant is not caught without the ghost key, since the model does not count time. Planted by
hand into the model of 6ce32a2, it ran to the end with no error (1,440,212 states, 32 s):
the job closes the new datagram, and the reference follows it. `fingerprint_stage_sees_old_registers` and `view_two_cycles_old` were
moved to the open flags with the lines they edit.

Not checked: a scan read that meets a write of the same context, which the block RAM may
answer with a mixed word (the model returns the old one), the key meta as a variable of
its own (it is written at C1 with key row 0 and read after the pick), and everything the
notes list under "What the models leave out".

## Message model with the tool enables

The message model now follows the owner discards of release 2.2. A tool's enable is read
where the owner takes a list operation and where the scheduler grants, a discarded chain
goes to a walker FIFO of chain records per owner, a discarded group is answered by a mark,
and a grant of a disabled tool is a discard grant. Contexts are now two per owner, taken
by datagrams as they open, with the open group kept beside each context through its close,
so that a context reused by another datagram can carry a stale group. A new invariant
checks the open group, and the placeholder invariant counts groups and marks.

The first version kept each enable as a state bit with a rule that flips it in any state.
It was stopped at ten minutes, with about 4.6 million states still queued over the three threads:

```
thread 1: 11180000 states explored in 588s, with 16157297 rules fired and 1603523 states in the queue.
```

The enables are read at the samples only, so each sample became a free choice, which
reaches the same states without the bits. That still ran past 20 minutes with every pool
setting (14.8 M states explored at the 1,200-second cut, no error). We measured the parts
on smaller runs:

| Variant (three arrivals unless noted, one thread) | States | Time |
|---|---|---|
| new contexts and walker, enables never cleared, three pool settings | 3,933,961 | 747 s |
| two arrivals, everything | 142,823 | 35 s |
| two arrivals, no walker stage | 76,238 | 17 s |
| two arrivals, no discards at all | 59,116 | 11 s |
| two arrivals, no discard of release queue frames | 142,823 | 35 s |
| all pools one, at most one unfragmented frame alive | 3,385,331 | 804 s |
| all pools one, walker FIFO of one record | 3,074,181 | 729 s |
| all pools one, walker FIFO of three records | 3,397,041 | 807 s |

Most of the growth is the walker stage in front of the credit return path. The owner holds
a discarded chain's cells until its walk, so it stays. A profile showed most of the time
in Rumur's symmetry sort of the frame scalarset, and three frame numbers (the arrival
budget) in place of four cut the time by a quarter with the same states. A walker FIFO of
two records keeps the order of two chains and the wait on a full FIFO. The cut that
remains is the pool setting: `make model` checks all pools one, and the two settings with
two cells were run by hand on the committed model.

`make model MODEL_THREADS=3` on the committed models, machine otherwise idle:

```
model credit: 3383137 states, 20203148 rules fired in 223s.
model owner_pipeline: 5230064 states, 13555184 rules fired in 73s.
real	5m16.516s
```

| Model | Before (three pool settings) | After |
|---|---|---|
| credit, all pools one (make model) | part of 2,347,871 states, 166 s | 3,383,137 states, 20,203,148 rules, 223 s |
| credit, two cells, one context, one frame (by hand, two threads) | part of the above | 4,547,821 states, 26,824,550 rules, 481 s |
| credit, all pools two (by hand, two threads) | part of the above | 5,010,244 states, 29,636,621 rules, 522 s |
| owner_pipeline (unchanged) | 5,230,064 states, 118 s on two threads | 5,230,064 states, 73 s |

No run found an error on the intended design, so there is no new counterexample case.
The credit run leaves 77 s to the limit on an idle machine. Under the load that other jobs
put on the shared machine while this was written (load average above 20) the same model
ran at about half that speed, so `make model` can fail on time there.

`make model-faults MODEL_THREADS=3` gave 20 caught and one equivalent in 6 min 21 s. The
six new plants are each reported with their message:

```
fault discarded_later_fragment_clears_group: caught, "open group is not its datagram's newest group" after 122743 states, 353697 rules fired in 4s.
fault discarded_append_clears_group: caught, "open group is not its datagram's newest group" after 3069 states, 4921 rules fired in 0s.
fault discarded_later_fragment_opens_group: caught, 'open group names a frame that has left its list' after 53743 states, 137890 rules fired in 2s.
fault discarded_first_fragment_keeps_group: caught, "open group names another datagram's group" after 24612 states, 58307 rules fired in 1s.
fault discarded_group_without_mark: caught, 'every placeholder is answered by exactly one group or mark' after 181 states, 307 rules fired in 0s.
fault discard_grant_takes_credit: caught, 'release credit conservation' after 53 states, 112 rules fired in 0s.
planted faults: 20 caught, 1 equivalent, 0 missed
```

`no_group_append` is not reachable at all pools one. Run there, the model ended with no
error after 3,371,001 states in 251 s, so the plant now also sets all pools two and is
caught after 604,054 states. The other old plants are caught at the new default.

Not checked: the flip of an enable as a state bit (replaced by the free sample, which
reaches the same states), the discard at the tool port, the owner's operation queue and a
walker FIFO deeper than two records, the counters that the walker raises, and everything
the notes list under "What the models leave out". The Rumur package was not on this
machine and was installed from the distribution for these runs.

## Message model with the owner's order rules

The owner let a later fragment overtake earlier fragments of its own datagram from the
same tap. Those waited in the free list while the later one was appended behind a newer
group, or a repeated first fragment on their tap formed a group of its own. The message
model did not find it, because at its default size one datagram cannot send a fragment
into the free list and then another from the same tap behind a later group.

The model now follows the two order rules of the owner (protocol model notes, Order rules
of the owner). A fragment after the release is covered only on the context's first tap
with the context's tool, every context counts its free-list frames not yet granted, and
a group's head frame is not offered while that count is not zero. A new invariant checks
the count. Repeated first fragments, unfragmented-frame and discard limits became
constants, and `models/sizes.py` cuts an order size from the model (one datagram, a first
fragment, three later fragments and one repeat, four arrivals, two cells, no unfragmented
frames, every tool enabled), which `make model` runs as `credit_order`.

The first order size allowed a repeat at any time and found a first fragment overtaken by
its own repeat. The repeat reached the owner first, released the context from its own tap,
and the original was appended to the free list ahead of an unfragmented frame of its tap:

```
Assertion failed: credit_order.m:605.5-78: frame leaves after a frame that had to follow it
246967 states, 677625 rules fired in 10s.
```

The Flow order rules did not say which first fragment gives the datagram its place. The
specification now gives it to the copy that the owner takes first, which the model's ghost
ranks (first at the tap) do not follow, so the repeat arrives only after the release, where
the two agree, and the race stays unchecked (README, known issues). The size then ran past the
limit. One unfragmented frame gave more than 9.6 million states at 575 s, none gave
6.1 million at 396 s, with tool discards still free 3.25 million at 202 s. Without
discards it finished at 4.4 million states in 287 s, so we also kept a context from
closing while its datagram has a frame inside:

| Order size, three threads | States | Time | Result |
|---|---|---|---|
| one unfragmented frame, discards | over 9,630,000 | stopped at 600 s | none |
| no unfragmented frame, discards | over 6,090,000 | stopped at 400 s | none |
| no discards | 4,436,341 | 287 s | no error |
| no discards, one context | 3,764,213 | 215 s | no error |
| no discards, close only when drained (committed) | 743,714 | 49 s | no error |

Runs of the committed models, three threads, on the shared machine with other jobs
running (load average 4 to 20):

| Model | Before | After |
|---|---|---|
| credit, default size | 3,383,137 states, 279 s | 3,240,785 states, 296 s |
| credit_order | not run | 743,714 states, 49 s |

The group wait removes interleavings, so the default size has fewer states, but each
state costs more. `make model` itself failed on time once (2,880,000 states at 249 s,
killed at 300 s, load average near 20), so `owner_pipeline` and `credit_order` were not
reached in that run. The two figures above come from the same binaries run alone.

`make model-faults MODEL_THREADS=3` gave 22 caught, 1 equivalent and 0 missed in
8 min 29 s. The two new plants:

```
fault group_head_ignores_free_list: caught, 'frame leaves after a frame that had to follow it' after 61565 states, 168735 rules fired in 3s.
fault covered_on_any_tap: caught, "open group is not its datagram's newest group" after 86 states, 116 rules fired in 0s.
```

Without the group wait, the owner sends a later fragment and a repeat from tap B behind a
new group of tap A while an earlier fragment of B waits in the free list. Without the first
tap in the covering rule, the open-group invariant reports the repeat's own group first.
With that invariant's two newest-group assertions also removed, the flow order property
reports it by hand after 9,363 states. With both rules removed the open-group invariant fails after 93 states. A
free-list grant that keeps its count fails the new invariant after 2,106 states.

Not checked: the race in which a repeat reaches the owner before the first fragment, more
than one repeat, repeats at the default size, tool discards and reassembly closes with
frames inside at the order size, and the two pool settings by hand, which were not run
again with the order rules.

`make model` on the working tree of bbf0ec6 with eight threads (`MODEL_THREADS` now 8), the
machine running two nextpnr jobs beside it, passed every model within the limit:

```
model credit: 3240785 states, 19283368 rules fired in 108s.
model owner_pipeline: 5230064 states, 13555184 rules fired in 34s.
model credit_order: 743714 states, 3171478 rules fired in 19s.
```
