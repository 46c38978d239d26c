Protocol models
===============

Two Rumur models check the protocols whose ordering and credit rules are the main job of
their blocks. The message model (``models/credit.m``) covers the two credit classes, the
placeholders, the owner's release lists, the parsers' datagram tables, and the discards of
a disabled tool at the owner and at the grant. The pipeline
model (``models/owner_pipeline.m``) follows the owner's match and commit pipeline cycle by
cycle and compares every step with a serial reference. ``make model`` generates, compiles
(``cc -O2 -mcx16``) and runs both into ``build/model/`` and fails on any error or on a run
longer than 300 seconds. ``make model-faults`` plants the faults listed below one at a time
and fails unless each is reported. Neither target is part of CI.

Message model
-------------

The model has two slices. Slice i holds tap i, its parser and crossbar source, owner i and
tool i, and the tool map sends flow f to tool f. With that map the two slices are
interchangeable, so the slice index is a Murphi scalarset and Rumur checks each state
once up to a swap of the slices. Frames, datagrams and contexts are scalarsets too.

* Traffic: unfragmented frames of either flow on either tap, and two datagram slots of a
  first fragment and up to two later fragments each. A datagram picks its owner and flow
  when its first frame (of any kind) arrives. Every fragment takes one cell.
* Parser: admission against the cell pool and the context pool of the owner, the reserve
  round trip for a first fragment that the pools do not cover, the placeholder in the
  release queue of the tool, ``tool_valid`` in the descriptor, and the datagram table.
  The table gets its entry when the first fragment is forwarded and loses it at the close
  notice.
* Source port: one redirect queue and a release queue of two entries per tool.
* Owner: two contexts (closed, holding, released) with the opener's context credit,
  held chains, first tap and the taps sent an open notice, group lists per (tool, tap) and
  free lists per tool, the reserve, and one close notice per notified tap. A datagram takes a closed context when it has none. Each context has an
  open group (flag, list, last frame) beside it, as in the owner's group RAM, which a close
  leaves alone.
* Walker: a FIFO of two chain records per owner, fed by discards and hold expiries. A
  record keeps the cells per source and the reserve of its chain, and the walker frees one
  record a step into the return path. A discard or an expiry waits while the FIFO is full.
* Tool: the scheduler with its placeholder rule, the discard grant, and a transmit FIFO
  whose space is the release credit.
* Returns: cell and context credits travel back on one path per pool and arrive together.
* Hold timeout and reassembly timeout fire at any time as nondeterministic events.

Order rules of the owner
~~~~~~~~~~~~~~~~~~~~~~~~

A datagram's fragments from one tap can reach the tool by three ways: the context's group
lists, an append behind the newest group, and the free list. The owner keeps them in the
order it took them with two rules, and the model follows both:

* Covering. After the release, a later fragment or a repeated first fragment is covered
  only if it has ``tool_valid``, names the context's tool and arrives on the context's
  first tap (the tap of the first fragment that released it). Any other fragment has its
  placeholder answered by a mark and is appended like an uncovered fragment, behind the
  newest group while that group has a frame not yet granted, else into the free list.
* Group wait. Each context counts its frames in a free list that are not yet granted. The
  head frame of a group list is not offered to the scheduler while the count of its
  context is not zero. Marks ahead of it are still taken, and the free list never waits.

Every group of a released context then lies in list (tool, first tap), and a fragment
behind a group from the tap of an earlier free-list frame leaves after that frame. The
count is kept beside the context, like the open group, and survives its close, because a
free-list frame may still wait when the context is reused. It is then only a delay for the
new datagram's groups.

Unexpected messages are errors: a first fragment at a released context (where repeats are
not modelled), a credit that
would raise a pool above its size, a second close notice of one datagram, a close notice
for a datagram that the parser does not hold, and overruns of every queue, list and FIFO.

The order rules of the specification (Flow order) are checked with ghost ranks. Every
frame keeps its arrival rank on its tap. A first fragment places itself and the earlier
fragments of its datagram on its own tap at its rank, and later fragments on that tap
take their own ranks. When a frame leaves its tool, every frame that must precede it but
is still inside is marked, and a marked frame that later reaches a tool is an error.
Fragments of one datagram on one tap are ordered the same way. A marked frame that is
dropped and counted instead constrains nothing.

Tool enables
~~~~~~~~~~~~

The host can write a tool's enable bit at any time, and the design reads it at two points
only: the owner when it takes a list operation that would link frames into a list of the
tool (enqueue, splice, append), and the scheduler at each grant. Every such step in the
model therefore takes the bit as a free choice. A state bit with a rule that flips it in
every state reaches the same states with the bits added to each of them, which made the
model about four times larger. With the bit clear:

* a first fragment's held chain and the fragment itself go to the walker as one chain
  record, a covered first fragment counts a group mark into list (T, s), and the context
  is released with its ranges, notice and credits as for a listed fragment;
* a covered later fragment of a released context counts a mark and goes to the walker;
* an append (an uncovered later fragment of a released context) goes to the walker;
* a grant is a discard grant. It takes no release credit, and the frame is dropped where
  it waits, with its list, group close and cells moved as for a sent frame. A mark is
  taken as before.

A discarded first fragment clears its context's open group. A discarded covered later
fragment or append leaves the group as it was. Holds do not sample the bit.

Properties, all checked in every state:

==========================================  ======================================================
Property                                    Form
==========================================  ======================================================
cell credit conservation                    pool counter + cells of admitted, not yet granted
                                            fragments + cells in the walker FIFO + cells on the
                                            return path = pool size, per source and owner
context credit conservation                 pool counter + credits carried by fragments on their
                                            way + credits kept by holding contexts + credits on
                                            the return path = pool size
reserve conservation                        free reserve + first fragments holding it + walker
                                            records holding it = 1 per owner
release credit conservation                 tool credit + frames in the transmit FIFO = FIFO size
no buffer overrun                           every push checks its queue, list or FIFO; holding
                                            contexts per owner at most 2 x context pool
placeholders                                placeholders naming owner o in queue (s, T) = groups
                                            and marks in list (T, s) of o + covered fragments
                                            still on their way
open group                                  an open group names a frame in its own list; the
                                            group of a released context names the last frame of
                                            that context's datagram in the context's list, and
                                            is closed only when the datagram has none there
free-list count                             a context's count = frames that it linked into a
                                            free list and that are not yet granted
no lost or doubled frame                    frames held by the structures = live frames
data                                        a frame is granted only to its flow's tool
flow order                                  as above
drain                                       a state in which no rule other than an arrival is
                                            enabled, with every tool enabled, is the empty state
==========================================  ======================================================

Every rule other than an arrival moves one item a stage on (a frame through queue, owner,
list, walker, FIFO and wire, a credit along its return path, a context towards closed, a
notice to its parser), so without arrivals the state graph has no cycle and every path
ends in a state where none of these rules is enabled. The drain invariant therefore gives
that every reachable state can drain to the empty one. It takes the rules as they stand
with every tool enabled, which offers the fewest grants (a disabled tool may also grant
without credit), so every state drains whatever the enables were on the way to it and
whatever they are kept at from then on. We first wrote drain as a Rumur
``liveness`` property, but its backward fixpoint proved about a thousand states a second
with two million to go, so it cannot finish in the time allowed.

The model is checked at two sizes, each its own run of ``make model``:

============  ==================================================================
Size          Traffic and limits
============  ==================================================================
default       two slices, two datagram slots of a first fragment and up to two
              later fragments, unfragmented frames, three live frames, at most
              three arrivals between two empty states, all pools one, tool enables
              free
order         one datagram slot of a first fragment, up to three later fragments
              and one repeated first fragment, no unfragmented frames, three live
              frames, at most four arrivals, two cells with one context credit and
              one transmit frame, every tool enabled
============  ==================================================================

The default size checks the credits, discards and the order against unfragmented frames.
It cannot reach the owner's order rules. One datagram sends a fragment from tap B into the
free list only after its first group is fully granted, and a fragment of B behind a later
group needs that group and the fragment, four arrivals in all with two cells from B at the
owner, so the group wait needs the order size. A repeated first fragment on tap B behind a
held fragment of B is the shortest case for the covering rule (three arrivals), and the
default size has no repeats. The order size is cut from the message model by
``models/sizes.py``, which fails if one of its constant lines is not found exactly once.
At the order size a repeated first fragment arrives only on a tap other than the first
fragment's and only after the owner has released the context, and a released context
closes only once its datagram has no frame left inside. The settings with two cells at
the default size are checked by hand (Results). Plants that need two cells from one tap
at one owner run at all pools two.

Pipeline model
--------------

The pipeline model is the owner engine as its design note describes it (Match pipeline,
Timers, reclaim and expiry, Hazard rules), at two contexts, three keys, two key rows and
three units of 8 bytes. Keys K0 and K1 share a fingerprint and differ in key row 1, K2 has
its own fingerprint. The owner's fingerprint banks hold one context per row at this size,
so F takes two cycles where the owner takes four. Every rule firing is one ``core_clk``
cycle, in which the environment may queue a descriptor, decides whether the context that
the timer scan checks is due, and may grant the last frame of an open group.

======  ==================================================================================
Stage   Work in the model
======  ==================================================================================
F       one context a cycle (a row of the fingerprint banks), its fingerprint and open
        flag as they stand at the start of that cycle; not started in a C0 cycle, and no
        earlier than two cycles after the descriptor is queued or the fragment ahead is
        handed over
K       per hit, lowest first: row 0 and row 1 read (as at the cycle start), decision two
        cycles after the last row
H       in the decision cycle or later, with the commit idle and no job pending: the
        matched context is kept only if it is still open
C0      the matched context, else the lowest free context in the one-cycle-old view of the
        open flags, else the head of the lingering list, else of the released list; a new
        context takes its open flag and fingerprint here, and a reclaimed victim keeps its
        state and opening time. Waits while a job runs
C1      a new context's state (released for a first fragment, else holding) and opening
        time written; key row 0 written
C2      key row 1 written
C3..C6  pass through
C7      record and state written, group flag set by a first fragment, append checked,
        reclaim order command issued (registered a cycle later, applied a cycle after that)
scan    one context a cycle: state read, registered a cycle later and checked the cycle
        after; a due context drops the read behind it, and the scan starts again after it
job     after the scan finds it due, with the commit idle or waiting in C0: read, load,
        check (state and opening time), close
======  ==================================================================================

The serial reference holds, per key, the record, the last-fragment order and the group
flag. A fragment takes effect in the reference at its C0, a job at its close and a grant in
its cycle. C7 compares the written record and the duplicate flag with the reference's, C0
compares the match or the reclaim victim, and a job compares the record it read. Whenever
the pipeline is empty, every context must equal the reference entry of its key, and no two
contexts may hold one key at any time. A close or a victim choice while a reclaim order
command is still on its way is an error. A context's open flag must be set exactly when
its state is not free, except between C0 and C1 of its opening. A ghost key is written at
C1 beside the opening time, the scan carries it with the time it read, and a job may close
only the datagram of that key. The job's own check compares the opening time with the one
it read, so without the ghost an opening time that is never rewritten would pass.

An opening is split over two cycles, as in the owner (owner engine note, Match pipeline).
At C0 the context gets its open flag, set only for a free context because a reclaim victim
is open already, and its fingerprint bank row. At C1 it gets its state, key meta and
opening time, written from the registered context number. The readers are:

* F, which qualifies each row by the open flags of its cycle and can compare row 0 in C1;
* the free pick of C0, from the open flags of the cycle before;
* H and C0, which read the matched context's state;
* the scan and the job, which read the state and the opening time from one RAM.

Only the scan can read a context between C0 and C1. It sees the old state and opening
time there, free for a fresh context and the victim's for a reclaim, and a job started
from that read drops itself on the new opening time. The key meta has no variable of its
own in the model. It is written at C1 with key row 0 and read by K after the pick, later
than row 0.

These are the stalls and bypasses in the model. They are the owner's hazard rules 1 to 8
and the group flag part of rule 14:

===  ============================================  ============================================
#    Hazard                                        Resolution
===  ============================================  ============================================
1    a fragment opened or reclaimed at C0 and the  stall: F not started in C0, and not in the
     next fragment's F                             cycle after H; each row with the open flags
                                                   of its own cycle, which C0 sets, so a row
                                                   compared in C1 sees the new context
2    key rows of a new context and the next        none: rows written at C1 and C2, read from
     fragment's key check                          C3 on, after the two F cycles
3    two commits on one record                     stall: H only with the commit idle
4    record written at C7, read at C0 or by a job  none, by rule 3
5    a job and a commit on one record              stall: no H while a job is pending, a job
                                                   starts only with the commit idle or waiting
                                                   in C0, and C0 waits while a job runs
6    a job closes the matched context before the   H checks the open state: the fragment opens
     handover                                      a new context
7    a job scanned for a context that is           the job compares the opening time and drops
     reopened before it runs                       itself. A scan read at C0 or C1 of an
                                                   opening sees the old state and opening
                                                   time, which C1 writes
8    the free pick from a one-cycle-old view of    none: H separates a job's close from every
     the open flags, reclaim order commands a      C0 that can go; checked by the assertions
     cycle late
14   a grant of a group's last frame and a later   the grant clears the flag only if the frame
     use of the context                            is the group's tail
===  ============================================  ============================================

Rules that the model had to fix
-------------------------------

Writing the models required these decisions. They are stated as rules for the
specification.

* The owner tells a covered fragment from an uncovered one only by ``tool_valid``, so the
  parser sets it exactly when it writes the placeholder, and writes the placeholder only
  for an admitted fragment, after the reserve answer.
* A fragment with ``tool_valid`` whose context is not released (closed by a timeout or a
  reclaim while the close notice was on its way, or still holding) answers its
  placeholder at once with an empty group and is then handled as uncovered. Without the
  empty group the scheduler waits at the placeholder for ever.
* A fragment that arrives after its context closed is held in a new context and expires.
  It has no place in its flow, and the order rules bind only frames that reach a tool.
* A datagram whose fragment was sent without ``tool_valid`` because the release queue had
  no room leaves the flow-order rules, towards the earlier frames of its flow as well as
  within itself.
* A first fragment that reaches the owner after a repeat of it on another tap finds the
  context released from the repeat's tap, so the owner answers it with a mark and an
  append, and it can overtake earlier frames of its flow on its own tap. The model found
  this at once (a repeated first fragment released the context ahead of the original and
  the original left from the free list ahead of an unfragmented frame of its tap). The
  specification (Flow order) gives the datagram its place at the copy that the owner takes
  first, while the model's ghost ranks place it at the copy that arrives first at its tap,
  so the order size lets a repeat arrive only after the release, where the two agree.
* A context's group flag names its group by the group's last frame. A grant clears the
  flag only when it grants that frame, so the group of an earlier use of a reclaimed
  context changes nothing.
* Cell and context credits of one pool return on one path and are counted together.
* A first fragment on the reserve takes no pool credit and returns none. The reserve is
  free again when that fragment is granted.
* Holding contexts per owner are at most the sum of the sources' context credits
  (4 x 15), because a reserve fragment is a first fragment and never holds.
* The owner samples a tool's enable once per list operation, when it takes the operation,
  and a hold does not sample it. A frame decided while the bit was clear is freed even if
  the bit is set before the walker reaches it.
* A discarded operation that would have started a group in list (T, s) counts one mark
  there instead: a first fragment with ``tool_valid`` and a covered later fragment. An
  append's discard and a free-list enqueue's discard need no mark.
* The open group is kept per context and survives the context's close, as in the owner.
  So a first fragment must write it in every outcome: set for a listed covered fragment,
  cleared for an uncovered or a discarded one. A discarded later fragment must not touch
  it, because the group listed before the disable still waits for its last frame, and an
  append made after the enable must land behind that frame.
* A discard grant closes the group of its frame and pops the placeholder at the group's
  end exactly as a sent frame does, and reserves no release credit.
* The walker FIFO takes a whole chain per record, and a record holds the cells and the
  reserve until it is walked. An expiry and a discard share the FIFO and wait only while
  it is full.
* Owner pipeline: F and K use registers and key rows as they stand at the start of the
  cycle. A job checks the context's opening time against the one seen by the scan. A C0
  that can go never falls in the cycle after a job's close; the owner keeps this with its
  handover cycle.
* Owner pipeline: F and the free pick read the open flags, which an opening sets at C0,
  and never the state, which it writes at C1. F can compare row 0 in C1 and would miss the
  new context there.

Faults found in the plan and the notes
--------------------------------------

* Owner hazard rules 5 and 6. Suppose a job closes the context that a fragment matched,
  and the handover follows in the next cycle. The fragment must open a new context, but
  the one-cycle-old view still shows the closed context in use. The fragment then reclaims
  another released context (or waits) although a context is free, and the reclaimed
  datagram's later fragments expire. The fix in the first model: no C0 in the cycle after a
  job's close. The owner as built resolves it with its handover cycle (H lies between the
  close and C0, so the view at C0 already shows the context free), and the current model
  follows the owner. Case ``model_cex_job_close_then_open`` and the owner testbench's
  handover scenario.
* The parser sends a fragment without ``tool_valid`` when its release queue is full, and
  calls the loss of order limited to that datagram. The model shows that the datagram also
  overtakes the earlier frames of its flow on its tap, which the specification's flow-order
  rules forbid without exception. The exception must be stated there and in the
  testbench's chains. Case ``model_cex_full_queue_uncovered``.
* The specification appends uncovered fragments to the datagram's first group, and the
  owner notes append them to the context's newest group. Both pass the message model at
  its size (``APPEND_NEWEST``). The model runs the owner's rule, and the specification
  should say the same.

* The owner let a later fragment overtake earlier fragments of its own datagram from the
  same tap: those waited in the free list while it was appended behind a newer group,
  or a repeated first fragment on their tap formed a group of its own. The message model
  did not reach it at its default size. The covering and group-wait rules above close it,
  and plants ``group_head_ignores_free_list`` and ``covered_on_any_tap`` bring each case
  back at the order size.

Counterexamples
---------------

Every counterexample met while writing the models is kept as a case: an event list, one
event a line, in ``tests/cases/``. A line is ``<step> <event> <field>=<value> ...``, with
taps, owners and tools named by slice (A, B). Lines ``model``, ``config``, ``note`` and
``planted`` describe the run, and ``expect`` lines give the required outcome of the
correct design (``expect with_fault`` the outcome the fault produced).

=========================================  ============  ==================================================
Case                                       Model         Cause and fix
=========================================  ============  ==================================================
model_cex_late_fragment_after_close        message       first order check too strict: a fragment that
                                                         arrived after the reassembly timeout was later
                                                         dropped; the check now marks and fails on delivery
model_cex_credit_after_grant               message       conservation counted a granted fragment's cells
                                                         twice; cells count until the grant
model_cex_group_partly_granted             message       the placeholder invariant counted groups by their
                                                         first frame, which a partly granted group has lost
model_cex_full_queue_uncovered             message       specification gap, above
model_cex_no_group_append                  message       planted fault: no append, the free list lets L2
                                                         overtake L1 of the same tap
model_cex_job_close_then_open              pipeline      owner hazard rules, above
model_cex_second_first_fragment            pipeline      the reference opened a group for a second first
                                                         fragment of a released context
model_cex_fingerprint_stage_early          pipeline      planted fault: F reads the view of the cycle
                                                         before and opens a second context for K1
=========================================  ============  ==================================================

Checks seen to fail
-------------------

``make model-faults`` plants each fault into a copy of its model and requires the named
report. A plant that edits a line not found exactly once in its model fails the run. A plant
shown to be equivalent stays in the list without a report, and the model with it must then
find no error. The figures are from one run with ``MODEL_THREADS=3``, the two order
plants on the models as committed with this table and the others on the message model
before the owner's order rules.

======================================  ========  ==================================================  =========  =====
Fault                                   Model     Report                                              States     Time
======================================  ========  ==================================================  =========  =====
no_group_append                         message   frame leaves after a frame that had to follow it    604,054    31 s
cell_credit_returned_twice              message   cell credit conservation                            2,607      0 s
no_empty_group_for_closed_context       message   every placeholder is answered by exactly one group  71,461     3 s
                                                  or mark
no_hold_timeout                         message   only the empty state waits for arrivals             100        0 s
context_credit_kept_on_match            message   context credit conservation                         6,315      1 s
discarded_later_fragment_clears_group   message   open group is not its datagram's newest group       122,743    4 s
discarded_append_clears_group           message   open group is not its datagram's newest group       3,069      0 s
discarded_later_fragment_opens_group    message   open group names a frame that has left its list     53,743     2 s
discarded_first_fragment_keeps_group    message   open group names another datagram's group           24,612     1 s
discarded_group_without_mark            message   every placeholder is answered by exactly one group  181        0 s
                                                  or mark
discard_grant_takes_credit              message   release credit conservation                         53         0 s
group_head_ignores_free_list            order     frame leaves after a frame that had to follow it    61,565     3 s
covered_on_any_tap                      order     open group is not its datagram's newest group       86         0 s
fingerprint_stage_sees_old_registers    pipeline  context opened for a key the reference holds        21,155     0 s
fingerprint_stage_reads_state           pipeline  context opened for a key the reference holds        19,380     0 s
opening_time_not_written                pipeline  job closed a datagram that its scan did not find    167,802    2 s
                                                  due
opening_state_written_at_c2             pipeline  a context is open exactly when its state is not     97         0 s
                                                  free
key_rows_written_a_cycle_late           pipeline  equivalent: no error found                          5,417,354  83 s
key_rows_written_two_cycles_late        pipeline  context opened for a key the reference holds        19,410     0 s
no_handover_check                       pipeline  matched a key the reference does not hold           45,164     0 s
job_does_not_recheck                    pipeline  job closed a context opened after its scan          428,845    7 s
grant_without_tail_compare              pipeline  grant closed another datagram's group               28,289     0 s
view_two_cycles_old                     pipeline  reclaim while the reference has a free context      150,264    1 s
======================================  ========  ==================================================  =========  =====

The six discard plants are the three open-group sequences of the design review (a
discarded later fragment that sets the group, one that clears it, and a discarded first
fragment that leaves it), the append's own case, a discarded group without its mark, and
the discard grant that reserves release credit. ``discarded_first_fragment_keeps_group``
needs a context that is reused by another datagram: datagram A's covered first fragment
waits in list (B, A) at owner B, A's context closes at the reassembly timeout with its
group still open, and datagram B's first fragment takes that context while tool B is
disabled, so B's released context names A's frame. ``no_group_append`` now also sets the
pool setting to all pools two, because the default setting cannot reach it.

The two order plants run at the order size. ``group_head_ignores_free_list`` removes the
group wait. Its trace, with owner and tool B: a later fragment L1 arrives on tap B before
the first fragment F on tap A, F is released and granted, L1 then goes to the free list,
a covered later fragment L2 on tap A forms a new group, and a repeated first fragment on
tap B is appended behind L2. L2 and the repeat are granted and sent while L1 still waits in
the free list, and L1 is reported when it is sent. ``covered_on_any_tap`` removes the first
tap from the covering rule. A repeated first fragment on tap A then forms its own group
in list (T, A) although the datagram's first tap is B, which the open-group invariant
reports before any frame leaves. With the two newest-group assertions removed as well, a
run by hand reports the flow order after 9,363 states: a later fragment of tap A held
before the first fragment waits in list (T, B) with it, and the repeat from tap A is sent
ahead of it.

Three plants cover the opening writes of C0 and C1. ``fingerprint_stage_reads_state``
qualifies F's rows by the state instead of the open flags, and F's row 0 in C1 then misses
the context that C0 opened. ``opening_state_written_at_c2`` writes the state and opening
time a cycle late. ``opening_time_not_written`` leaves the opening time of every opening
as it was, so a job scanned before a reclaim closes the new datagram. The plants
``fingerprint_stage_sees_old_registers`` and ``view_two_cycles_old`` now act on the open
flags and their one-cycle-old view, which replaced the state in F and in the free pick.

The pipeline plants follow the handover cycle. ``key_rows_written_a_cycle_late`` became
equivalent with the four-cycle fingerprint stage, because the key check now reads row 0
after the two F cycles (four in the owner), so ``key_rows_written_two_cycles_late`` was
added for rule 2. ``no_handover_check`` hands a match to C0
without checking at H that its context is still open. ``view_two_cycles_old`` replaces
the plant of the first model that removed the guard against a C0 right after a job's
close. That guard is gone with the handover cycle, so the plant now lets C0 pick a free
context from a view two cycles old, which brings the hazard of owner rules 5 and 6 back.
A further plant, F allowed in C0, was not reported within 300 seconds (4.5 million states):
at this size F can meet C0 only while C0 waits with both contexts holding, and the three
fragments allowed per busy period leave no fourth one to start F then. It is not in the
list.

A C0 that leaves the group flag of the context it opens was also tried. It is not a fault
here, because every close and reclaim already clears the flag.

What the models leave out
-------------------------

Message model:

* four slices (two are modelled), more than one cell per fragment, more than three
  arrivals between empty states, and five of the eight combinations of pool sizes; the
  default run checks one combination (all pools one), and the settings with two cells
  were run by hand on the model of the Results;
* at the order size one datagram, no unfragmented frames and no tool discards, a repeat
  only after the release, and no reassembly close while the datagram has a frame inside,
  so a repeat never meets a reopened context;
* at all pools one a tap has at most one fragment at one owner outside the reserve, so the
  default run cannot reach an append behind a group that holds an earlier fragment of the
  append's own tap (plant ``no_group_append`` runs at all pools two);
* the shared source bus and the beat timing of the fabric (a transfer is one step);
* the owner's operation queue (an operation is taken when its frame arrives), its order
  across sources, and the cycle between the take and the walker FIFO test, so a discard
  waiting for FIFO space is modelled as an operation not yet taken;
* a walker FIFO of two records where the owner has 64, frames freed one by one within a
  record, and the counters that the walker raises (``DISABLED_DISCARDS``,
  ``HOLD_EXPIRED_FRAGMENTS``) and the counter identities;
* the discard at the tool port of a frame granted while the bit was set (a granted frame
  is sent);
* the parser's limit of four outstanding first fragments and its table lookup by
  fingerprint (a datagram is known by its identity, so table collisions are out);
* second first fragments at the default size, more than one repeat, duplicates, overlaps, a disagreeing tool, untracked contexts and
  the lingering state (complete and released contexts behave alike here), and reclaim,
  which the pipeline model covers;
* resets, the lowest-source-first order of reserve grants, and the crossing of the
  transmit FIFO (space is returned when the frame leaves).

Pipeline model:

* 64 contexts, eight intervals (one interval is kept, so a second disjoint range makes a
  context untracked), the real 3 and 8 key rows, a descriptor queue deeper than one, and
  more than three fragments between idle states;
* sixteen fingerprint banks compared in one cycle (the model compares one context a
  cycle) and the 16-bit filter (a filter hit of another key is a fingerprint collision,
  which keys K0 and K1 already have);
* the list operations and hazard rules 9 to 16, except the group flags and their
  comparison at each grant;
* a commit that waits for its opened context's key rows (IPv6 rows end at C8, after C7,
  which two key rows never reach);
* credits, notices, cell chains and the work of C1 to C6 (done at C7);
* the length of the timeouts (a scanned context is due when the environment says so);
* a scan read that meets a state or opening time write of the same context. The model
  returns the old word, where the block RAM may return a mixed one. A wrong due is dropped
  by the job's check and a missed one is found 64 cycles later, which the model does not
  show;
* a job whose context was reopened after its scan and whose new datagram is due by its
  own opening time. The owner closes it, and the model drops every such job.

Results
-------

Rumur v2025.02.02-1, generated C compiled with ``cc -O2 -mcx16`` (GCC 12.4.0),
``--deadlock-detection stuck``, three threads. The message model rows at the default and
order sizes are from the models as committed with this table, each run alone with the
same commands as ``make model``. The pipeline row and the two rows by hand (the remaining
pool settings, set with ``FIRST_POOL`` and ``LAST_POOL``, two threads each) are from the
message model before the owner's order rules and were not run again. The run records are
in ``runs/model/``.

====================================  ==========  ============  ======  ========
Model                                 States      Rules fired   Time    Result
====================================  ==========  ============  ======  ========
credit, all pools one                 3,240,785   19,283,368    296 s   no error
credit_order (order size)             743,714     3,171,478     49 s    no error
owner_pipeline                        5,230,064   13,555,184    73 s    no error
credit, two cells, one context, one   4,547,821   26,824,550    481 s   no error
transmit frame (by hand)
credit, all pools two (by hand)       5,010,244   29,636,621    522 s   no error
====================================  ==========  ============  ======  ========

No run of the message model found an error on the intended owner discards, so the enable
gave no new counterexample and no new case in ``tests/cases/``. The default size takes
296 s of the 300 allowed on a machine shared with other jobs, and one ``make model`` run
under a load average near 20 passed the limit at 2.9 million states, so that size must be
cut or given more threads before it can be relied on. The three settings
together take about 13 million states and 20 minutes, which is why the default run keeps
one of them.
