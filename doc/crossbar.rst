Crossbar
========

The crossbar (``npb_xbar``, one instance, ``core_clk``) joins the four parsers to the four
owner inputs and the four tool inputs. Each slice has a source port with five queues, one
64-bit source bus that is broadcast to all slices, and two consumers: the input of its owner
engine and the input of its tool port. A central allocator decides which frame crosses next.
A frame starts only when its consumer is reserved for it and, for a tool, when its words are
covered by transmit FIFO credit, so no bus or consumer ever stalls inside a frame.

Structure
---------

==================  ==========================================================================
Block               Contents
==================  ==========================================================================
npb_xbar_queue      one queue: 512 words of 69 bits (data, sop, eop, bytes) in block RAM,
                    an output register that is zero between beats, and a free-word counter
npb_xbar_source     five queues (release queues 0 to 3 by tool, redirect queue 4), a grant
                    queue of two entries, the owner grant port and the source bus register
npb_xbar_sink       owner input and tool input of one slice, each a 4:1 select over the buses
npb_xbar_sched      owner input arbiters, tool schedulers, bus arbiters and tool credit
npb_xbar            the above, plus the register stages on the long wires
==================  ==========================================================================

A queue makes a frame visible when its last word is written. It then reads the frame's D0,
which waits in the RAM output while the head (kind, owner) is reported to the allocator. The
source starts a granted queue one cycle after it takes the grant, from a register, so the
RAM's enable and address come from flip-flops. The queue then copies the D0 and every
following word into its output register, one beat per cycle, and clears that register when
it carries no beat. The RAM's clock-to-out (about 4.3 ns) thus feeds only registers, and the
source bus select is an OR of the five queue outputs and the owner stream register.
``pq_free`` counts a word free again once it has left as a beat, and it is updated in the
cycle after each write, so it never runs ahead of the true figure. ``pq_free`` reads zero
until ``ready``.

Every transfer on a bus is one of three kinds: a redirect frame from queue 4 to an owner
input, a release frame from queue T to tool input T, or an owner release, for which the source
issues ``ol_grant`` and forwards the owner's ``oo_*`` stream to tool input T. Each beat on a
bus carries a 3-bit destination (tool input flag and slice), so a consumer takes the beats
addressed to it.

Pipeline and latencies
----------------------

The source buses and the request and grant wires span the die, so they are registered. The
figures are cycles of ``core_clk`` counted from the RTL, and the line-rate run of the
testbench also measures and checks the last row.

=====================================  =======  ===========================================
Path                                   Cycles   Stages
=====================================  =======  ===========================================
source bus to a remote slice           3        source register, two bus registers
source bus to its own slice            1        source register only
head report to the allocator           2        head register, wire register
allocator decision                     3        availability, consumer pick, bus grant
grant to the source                    2        grant register, wire register
owner grant from the source's take to  1        wire register (the source decides the
the owner                                       grant unregistered in the take cycle)
grant taken to D0 out of the queue     2        start register, output register
consumer done to the allocator         2        output register, wire register
last word written to D0 at a remote    15       2 to load the head, 5 to report and
tool input, all idle                            decide, 4 to start, 4 on the bus and
                                                the input register
=====================================  =======  ===========================================

A consumer that finishes a frame can receive the next one about 13 cycles later when the
bus has to be granted afresh. A bus accepts a second grant while its first transfer runs. A
source takes the next queue frame in the cycle of the last beat of a queue frame, so its D0
follows two cycles after that beat, with one idle cycle between. An owner grant waits until
the transfer before it has ended, because its check needs that transfer's ``group_end``.
After an owner's ``eop`` the source takes the next owner grant, if already decided, a cycle
later, and the grant reaches the owner through its wire register a cycle after that, so
back-to-back owner releases are separated by the owner's own latency plus two cycles.

Arbitration
-----------

The allocator keeps, per bus, the count of transfers granted and not yet done (at most two,
the running one and one waiting in the source's grant queue), and per consumer the count of
reservations (at most two, and only when both are on the same bus, because frames on one bus
arrive in order).

* Each owner input picks among the redirect queues whose head names it, round robin over the
  sources.
* Each tool scheduler picks among eight candidates, round robin: the four streams (i, T) and
  the four owners' free lists for T. The pick is one-hot, under a registered mask of the
  candidates above the one served last.
* Each bus then grants one of its requesters, round robin over its redirect queue and the four
  tools.

An enabled tool whose transmit FIFO holds 128 words or fewer (``tx_free`` of 376 or more) and
that holds no reservation is low (``tool_low``, registered). At the pick, a tool that is not
low does not ask for bus b while another tool is low, has an available candidate on bus b
(``t_bus_avail``, registered beside ``t_avail``), has not been granted in the last four cycles
(``recent`` clear) and has no owner grant awaiting its report (``owner_wait`` clear). A low
tool never holds back, because two low tools holding back for each other would leave the bus
idle. Without the rule, owner 0's bus at full skew with one tool disabled served tools 0 and 1,
whose FIFOs were full, three times in a row while tool 3's group waited 4 us with an empty
FIFO, and those frames held their cells at owner 0 until a parser refused a fragment
(``skew_full_disabled2``). The rule was first a priority class in each bus arbiter, which cost
the crossbar 18 to 25 MHz out of context. At the pick it adds logic only to the registered step
ahead of the grant, and the bus arbiter is a plain round robin again. With the rule at the pick
(RTL of 4e3e697) the six full-skew long runs (``skew_full``, ``skew_full_disabled0`` to ``3``
and ``skew_full_tagged``) pass with every drop counter at zero.

Three rules keep the owner's own slice at the owner input while its bus streams releases:

* A tool takes a bus only while the bus has no transfer outstanding, or has one and shows no
  redirect frame at the head of its redirect queue, so the second slot is kept for the
  redirect frame.
* An owner input with a frame running takes a second frame from the same bus only while no
  other bus shows a redirect frame for it.
* The owner input's round robin remembers the first bus in turn that showed a frame for it.
  When the input takes another bus because that one was full, the pointer is set just ahead
  of the passed bus, so it is served first once it has a free slot.

At full skew the owner's own bus carries the releases to all four tools, and two releases
fill both of its slots almost all the time. Without the rules the owner input found that bus
full whenever it came free, and the other slices kept the input by taking a second frame
behind each one. In the ``skew_full`` rate run the owner's own first fragments then reached
the owner up to 14.8 us after their end on the tap, against at most 5.1 us for the other
taps. With the first rule alone the owner's own parser in ``skew_min`` stalled on its
outstanding first fragments and its receive FIFO overflowed (``runs/long/README.md``). The
rules are applied at the availability and pick steps, on registered counts and heads, so a
tool that saw the slot free two cycles earlier may still take it, and the grant decision is
unchanged.

Availability, picks and grants are three registered steps, so a grant is decided on state
that is up to two cycles old. The bus count is checked again at the grant. Everything else
that a grant or a group end changes is covered by holding the consumer back: a tool for five
cycles after its grant (until its credit includes the grant), an owner input for two cycles
after its grant, and a tool for two cycles after one of its groups ends. The pick applies
every hold but its last cycle, and the grant step only the grant of the cycle before, so
each bus request is a single gate on registers. The pick names its bus one-hot. A queue head carries
a tag that flips each time the head is taken, so a head that has been granted is not granted
again before its successor is reported.

A tool is also held after an owner grant until the source reports the grant's D0 or its
cancel. The list's head flag reaches the scheduler several cycles late, so a tool granted
again within that time may take a list whose group has just ended, and the source cancels
that grant only after it has held the second slot of the owner's bus for a whole transfer.
An enabled tool seldom has the credit for a second grant so soon, and in ``skew_full`` with
every tool enabled no grant was cancelled. A disabled port's credit never runs out. With
tool 3 disabled, 148 of tool 3's 1,148 grants on owner 0's bus were cancelled this way, at
three in four of its group ends, and parsers 0 and 3 lost 2 and 44 fragments at admission.
With the hold that run is lossless and tool 3 takes its 1,000 frames in 1,000 grants. The
hold ends with the D0, so a tool still queues a second frame behind a running owner
transfer. A discard grant (see Discard grants) holds its tool the same way until the source
reports it, whether queue frame, owner frame, mark or void grant, so one tool's discard
reports come one at a time.

Tool scheduler state
--------------------

Scheduler T keeps, for each source i, a wait flag and an owner number. Stream (i, T) is:

* the head of queue (i, T) while the flag is clear,
* list ``5T + i`` of the named owner while the flag is set.

A placeholder at the head of queue (i, T) is popped at once, without using the bus or the tool
input. The pop sets the flag and records the owner named in the placeholder. The owner's list
is then granted one entry at a time. The flag clears when the source reports a streamed D0 of
that list with ``group_end`` set, and queue (i, T) resumes behind the group. The other sources
and the free lists are served meanwhile. Free list entries need no state.

Owner grants
------------

An owner grant waits in the source's grant queue until the bus is free, so ``ol_grant`` is
issued only after the ``eop`` of the previous transfer of that bus, and an owner never has two
grants outstanding. Because the allocator may decide an owner grant while the previous one is
still streaming, the source checks it once more before issuing it, and cancels it when

* the list is empty by then, or
* the grant was decided while another transfer of the bus was outstanding, that transfer was
  an owner release of the same list, and its D0 carried ``group_end``.

A cancel returns the reservations. A group mark is granted like a frame, holds the tool input
for its single beat and is dropped there, so it never reaches ``ti_*``.

Discard grants
--------------

The allocator samples each tool's ``CONTROL`` enable bit, through two registers from the
host block, once a cycle at the availability step. A tool whose sample reads clear is
available without the credit test, and its pick and grant carry ``grant_discard``. That one
sample decides both, so a discard never reserves words and an enabled grant never skips the
test. A discard grant reserves no transmit FIFO credit and no tool input, and takes a bus
slot only until the source reports it.

A discard grant still writes ``con_bus``, the bus that its tool's reservations are on, as
any tool grant does. Its candidate passed the same consumer test as an enabled one, and the
five-cycle hold after each grant keeps that test current, so at a discard grant the tool
holds no reservation or holds one on the granting bus, and the write changes nothing that is
read. The tool input selects beats by their destination alone. An assertion in the
scheduler checks the rule at every discard grant, and the unit test ``enable_timing`` fails
with two frames at one tool input if discard candidates also skip the consumer test.

The source takes a discard grant only when its bus is idle, so that its report never meets
the end of another transfer.

* A queue frame is skipped in one cycle. The queue reads the frame's size from the head's D0
  while the head waits, moves its read pointer past the frame and frees its words. The
  source reports ``rep_done``, ``rep_free`` and ``rep_discard`` in the cycle after the take.
* An owner grant is issued to the owner as usual, so the owner's lists, groups and marks
  move exactly as for a transfer, and the owner streams the frame from its cells. The
  source keeps the beats off the bus, reports the D0 as usual with ``rep_free`` and, for a
  frame, ``rep_discard``, and reports ``rep_done`` at the ``eop``. The cells come back as
  the owner reads them, so such a frame still takes the owner's read time, but no bus or
  tool input time.
* A void discard grant (list empty or its group ended) reports ``rep_done`` and
  ``rep_free`` but not ``rep_cancel``, because it reserved nothing.

``sched_stat_discards[T]`` pulses once for each frame of tool T discarded at the grant. A
tool with its enable clear takes a grant at most every five cycles, more often than the
statistics block's bound for one strobe, so the pulse goes on a strobe of its own (interface
note, Counter sources). A frame granted while the bit was set is still discarded at the
tool port if the bit is clear when its D0 arrives, and counted there.

Transmit FIFO credit
--------------------

Each grant of an enabled tool reserves 250 words, the largest frame, because the allocator
sees no word counts. When the frame's D0 reaches the tool input, the difference to ``ceil(L/8)`` is
returned (all 250 for a mark), and each data word written on ``ti_*`` is returned as it
passes. The tool input reports ``L/8`` rounded down and whether ``L`` has tail bytes, and the
allocator forms the change from a table of the events and one addition. The count starts at
250 after reset, and a tool is offered a frame only while

``tx_free >= 250 + words reserved and not yet written``

so no frame can overrun the 512-word FIFO. The change, the count and the comparison are three
registered steps, and with the two steps of the pick this is why a tool is held back for five
cycles after a grant.

The return of a written word is delayed by ``FREE_LAG`` (3) cycles after the tool input's
report, so ``tx_free`` may show a written word up to four cycles late without an overrun.
A simulation assertion checks that the count is back at 250 once a tool has had no
reservation and no grant for ``FREE_LAG`` + 4 cycles.

``ol_head_words`` is not used.

Statistics
----------

``sched_stat_groups[T]`` pulses once for each placeholder group of tool T whose end has been
streamed, an empty group (a mark alone) included (counter 6, TX_GROUPS), and
``sched_stat_owner_frames[T]`` once for each frame granted from an owner to tool T (counter
7, TX_OWNER_FRAMES), sent or discarded at the grant, when the source reports its D0.
TX_OWNER_FRAMES counts no mark, and neither does it count the frames that an owner frees
for a disabled tool, because they are never granted. Streams to one tool hold its input
one at a time, and discards hold the tool until they are reported, so at most one pulse
per tool and cycle is needed. ``sched_stat_discards`` is described under
Discard grants. The statistics block adds it, together with the owners' reports of frames
freed for the same tool, into TX_DISABLED_DISCARDS (interface note, Counter sources).

Block RAM
---------

Each queue of 512 words of 69 bits takes two DP16KD in 512 x 36 mode, so the crossbar uses
5 x 4 x 2 = 40 block RAMs. The requirements' table allows 32, and the architecture lists 8 per
source. The count follows from the queue sizes of the interface:

* A DP16KD holds 18,432 bits and is at most 36 bits wide, so a 69-bit word takes two of them
  side by side, and a 512-word queue fills both.
* Five queues of 512 x 69 bits are 176,640 bits per source, and eight DP16KD are 147,456. Even
  with sop, eop and bytes rebuilt from the D0 length, five queues of 512 x 64 bits are 163,840
  bits, so eight RAMs cannot hold them at any width or packing.
* Nine RAMs would be the bound on bits alone, but only for the five queues in one store of
  2,560 words, and no DP16KD aspect ratio gives that depth at 64 bits for less than ten.

Eight RAMs per source give 2,048 words of 72 bits (in 2048 x 9 mode), an average of 409 words
per queue. That means queues below the interface's 512 words, for example a 512-word redirect
queue and four 384-word release queues, or a shared store with a limit per queue. Either way a
release queue holds less than two largest frames (251 words each), so the parser drops release
frames earlier under contention, and a shared store has a single read port for five heads.
Both change the interface, so we keep its figure and record the miss (40 against 32). The
device has 208 block RAMs.

Logic
-----

Out of context the crossbar takes 5,115 LUT4 and 360 carry cells, 5,835 LUT sites with two
per carry cell (nextpnr reports 6,125 TRELLIS_COMB), 5,631 flip-flops, 40 DP16KD and no
multiplier. It reaches 146.4, 138.8, 140.1 and 138.3 MHz on seeds 1 to 4. The requirements'
table allows 6,000 LUTs. The eight 4:1 consumer selects of 69 bits (about 1,700 LUTs) are the
largest part, and the queue pointers and free counters hold most of the carry cells (15 per
queue).

The input registers of the owner lists and transmit FIFOs and the allocator's credit counts
each take their own registered copy of the reset, one cycle behind it like the central copy.
In the full device one copy across all of them took 10.4 ns to route.

The source bus select is an OR because every input is zero outside its beats, which a
synchronous reset of the output registers gives at no LUT cost. Small arithmetic in the
allocator (reservation counts, list numbers, credit changes) is written as tables, so it maps
to LUTs rather than carry chains.

Rates
-----

The unit testbench offers the rates of the architecture's "Rates and sizes" section and
counts cycles. The tool models drain at line rate (25/18 bytes per cycle, plus 20 bytes of
preamble and gap per frame).

======================================  ===========================================================
Run                                     Result
======================================  ===========================================================
line rate, 64-byte frames, tap i to     2,000 frames per tap offered one per 60.5 cycles,
tool i + 1                              every frame written to its queue on arrival, last frame
                                        delivered 120,970 cycles after the start (60.48 per frame)
full skew, 530-byte fragments, 4 taps   1,200 fragments, one per 396 cycles per tap, the owner
into owner 2 at 1 Gb/s each             input busy 69.7% of the cycles, every fragment released
                                        to tools 0 to 3 through the free lists, release list
                                        never above one entry, owner latency 2 and 8 cycles
======================================  ===========================================================

Verification
------------

``tests/unit/xbar/run.sh`` builds the testbench with Verilator and runs these tests:

=================  ==========================================================================
Run                Traffic
=================  ==========================================================================
random_1 to 3      random traffic, seeds 1 to 3, owner latency drawn from 1 to 8 (fixed at 8
                   in random_2), ``tx_free`` lagging writes by 2 cycles (4 in random_3)
line               line rate, 2,000 minimum frames per tap
skew_2, skew_8     full skew, owner latency 2 and 8
disable_1, 2       random traffic while one tool at a time is disabled for 200 to 3,000 cycles
flood              tool 2 stalled while its queues and owner 1's entries fill, then disabled,
                   then enabled for a round of random traffic
enable_timing      tool 1's enable changed at the edges of its transfers, then every 1 to 40
                   cycles with every source and owner feeding it
low_tool_1, 2      tools 0 to 2 kept full from owner 0's lists and tool 3 in bursts from an
                   empty FIFO, owner latency 8 (drawn from 1 to 8 in low_tool_2)
=================  ==========================================================================

The random runs mix redirect frames, release frames, placeholders answered by groups of 0 to
3 entries (ended by a mark, or by ``group_end`` on the last fragment), free list entries,
lengths from 1 to 2,000 bytes and heads that appear up to 400 cycles late.

Every test checks that every frame arrives exactly once, whole, with consecutive beats and in
queue order per source and consumer, that each group arrives at its placeholder's position,
that no transmit FIFO exceeds 512 words, that no owner is granted twice or without a head,
and that the statistics strobes match the groups, owner frames and discards. After the
traffic every tool's reservation must be back at 250 words and its ``tx_free`` at 512. The
random runs also check that a source switches between queue frames at a last beat, with the
next D0 two cycles after it, and the line-rate run checks the idle latency of 15 cycles.

Every test also runs a model of the low-tool rule and the bus arbiters. It registers its view
at the rising edge, as the scheduler does, and compares at the falling edge:

* ``tool_low``, rebuilt from ``tool_enable``, ``tx_free`` and the tool input's reservation
  count, is compared every cycle.
* Each of the 16 bits of ``tp_sel`` is compared every cycle. Bit 4T + b is expected when tool
  T's round robin over ``t_avail`` under ``tool_mask`` lands on a candidate on bus b, T is not
  held (``recent``, the group end holds, ``owner_wait``), and either T is low or no other tool
  u is low with a candidate on bus b in ``t_avail``, ``recent`` of u zero and ``owner_wait`` of
  u clear.
* Every grant of every bus is compared with the plain round robin over its requests (``req``).

Every input of the pick is a register or a registered report, and the candidates of u on bus b
in ``t_avail`` are exactly the term that the scheduler registers as ``t_bus_avail``, so the
model follows the scheduler cycle by cycle and needs no looser property check.

A frame discarded at its grant must be the next one of its stream and belong to a tool that
has been disabled. In ``flood`` every frame for tool 2 must be discarded and its queues left
empty, and the frames of the second round must be delivered. ``enable_timing`` must see
discard grants beside a reservation and an enabled grant on another bus right after a
discard grant (see Discard grants).

``low_tool`` loads bus 0 from owner 0's free lists. Tool 0's MAC is stopped for 1,000 to
4,000 cycles at a time, tool 1 runs at half its line rate and tool 2 at line rate. Tool 3
gets 300 bursts of one to four entries of 64 to 600 bytes, from its free list or as a group
behind a placeholder, each once its FIFO has drained and its last grant is 1,360 cycles old.
Three bursts in four wait up to 2,000 cycles for bus 0 to carry two transfers while another
tool, with credit and nothing on its way, waits for a slot, so that the next slot is
contested. The testbench's tool model keeps no margin out of ``tx_free``, so there a tool is
low at 136 words or fewer. The test checks:

* that whenever tool 3 is low, has a candidate and credit and is not held, at most one
  transfer of bus 0 ends before its grant (one more for each other low tool served first),
  and no tool that is not low is granted once tool 3's pick has asked,
* that from 5,000 cycles on, while the traffic lasts, tools 0 to 2 never become low and every
  tool with a candidate and credit is granted within 1,360 cycles,
* that while a tool waits, each transfer on bus 0 ends within 90 cycles of the one before,
* that at least 20 grants of tool 3 were made while the pick of another tool was held back
  for it, and that tool 0 was granted while its MAC was stopped.

The bound of 1,360 cycles follows from the rule. Once the FIFOs have filled only tool 3 can be
low, as the second check confirms. It takes at most four grants in one wait, because a burst
has at most four entries and the next burst comes no sooner than 1,360 cycles after tool 3's
last grant. The bus round robin has no class, so a tool that is not low is passed out of turn
only by a grant to tool 3 that the hold-back lets through, and that grant leaves the round
robin just past tool 3. Before tool 2, the last of the loaded tools, is granted, the bus can
thus serve tools 0 and 1 once each at the start, and tool 3 followed by tools 0 and 1 once each
for each of tool 3's four grants, 14 grants in all. A grant takes the slot that a transfer end
frees, so tool 2 gets the slot of the fifteenth end at the latest. Transfer ends come at most
90 cycles apart (a 600-byte frame's 76 beats, the owner latency of 8 and the grant and report
registers, 85 measured and checked by the third item), so the wait is at most 1,350 cycles, and
1,360 with the allocator's three steps after the last end. While tool 3 is not low no tool is,
so tool 3 then waits for its turn in the plain round robin, well within the bound.

The two runs give, with the rule and with ``tp_sel`` built without the hold-back:

==============================================  ===================  ======================
Figure, low_tool_1 and low_tool_2               With the rule        Without the hold-back
==============================================  ===================  ======================
cycles of picks against the pick model          0 and 0              207 and 163
grants of tool 3 later than the first slot      0 and 0              41 and 42
most transfer ends before a grant of tool 3     1 and 1              3 and 2
longest wait of tool 3 from ready while low     83 and 78 cycles     153 and 136 cycles
longest wait of any tool                        197 and 199 cycles   205 and 171 cycles
==============================================  ===================  ======================

Each check was seen to fail on a fault planted in a copy of the scheduler or the testbench:

==============================================  ==========================================
Fault                                           Report
==============================================  ==========================================
no hold-back (``tp_sel`` without the low term)  pick model in random_1, random_2, both
                                                disable runs and both low_tool runs, tool
                                                3's first-slot check in low_tool
low tools hold back too                         pick model, and two low tools holding back
                                                for each other stop bus 0, so random_2,
                                                disable_2 and both low_tool runs end at
                                                the watchdog
``owner_wait`` left out of the hold-back        pick model in both disable runs (305 and
                                                372 cycles)
``recent`` left out of the hold-back            pick model in random_1, random_2 and both
                                                disable runs (1 to 11 cycles)
hold-back whether or not the low tool has a     pick model in nine runs, and in low_tool
candidate (``t_bus_avail`` term dropped)        the wait bound (tool 0 waits up to 3,419
                                                cycles), tools 0 to 2 below the mark and
                                                transfer ends up to 724 cycles apart
credit term dropped from ``t_bus_avail``        pick model in disable_2 only (1 cycle),
                                                because a low tool nearly always has credit
reservation term dropped from ``tool_low``      ``tool_low`` comparison in all twelve runs
low tier of the earlier bus arbiter put back    bus model in random_1, random_3 and
                                                disable_2
owner latency 30 instead of 8 in low_tool_1     transfer ends up to 108 cycles apart
tool 0's MAC never stopped                      no grant of tool 0 with its MAC stopped
10 bursts instead of 300                        2 grants of tool 3 with a pick held back
                                                for it, fewer than 20
==============================================  ==========================================

Assertions in the RTL check that a queue starts, pops or skips only with a head, that a bus
and a consumer input take one beat at a time, that a source's grant queue never overflows,
that a tool gets at most one D0 report, discard and cancel per cycle, that a discard grant
finds its tool idle or reserved on the granting bus, and that the credit count stays between
250 and 762 and returns to 250 at idle.

The following were not run: resets in mid-traffic, an owner that changes a head entry after
showing it, redirect frames on the bus that ``low_tool`` loads, and any floorplanned placement
of the bus registers.
