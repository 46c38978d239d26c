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

## Not checked

Five of the eight pool combinations, more than three arrivals (message model) or three
fragments (pipeline model) between idle states, and everything the notes list under
"What the models leave out".
