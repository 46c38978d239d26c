Owner engine
============

Each slice has one owner engine (``npb_owner``, ``core_clk``). It writes every redirect
frame into its 32 KB buffer as it arrives, matches the frame to a datagram context, updates
the context's received ranges and then either holds the frame or puts it into one of its
20 release lists. The crossbar grants the heads of those lists, and the owner streams the
granted frame out of its cells.

The engine is split into these modules:

=========  =====================  ==========================================================
Module     File                   Contents
=========  =====================  ==========================================================
owner      npb_owner.sv           buffer and cell-link RAMs, wiring, counter strobes
input      npb_owner_input.sv     cell writes, key extraction, match descriptors
match      npb_owner_match.sv     descriptor queue, fingerprint and key match, commit,
                                  context records, intervals, timer scan, notices
lru        npb_owner_lru.sv       reclaim order of lingering and released contexts
lists      npb_owner_lists.sv     frame entries, release lists, marks, open groups, grants,
                                  head refill and head prefetch bookkeeping, discards
release    npb_owner_release.sv   streamer, head prefetch reads, chain FIFO and walker
free       npb_owner_free.sv      free cell stack, sweep
credit     npb_owner_credit.sv    credit return bus, first-fragment reserve
=========  =====================  ==========================================================

``npb_owner_pkg.sv`` holds the layouts below, ``npb_owner_ram.sv`` and
``npb_owner_lutram.sv`` the two RAM styles.

Ports
-----

The ports are those of the interface note (Owner input, Owner release lists, Owner
discards, Credit returns and reserve, Context notices, Configuration). In addition:

==============  =====  =====  ===============================================================
Port            Dir    Width  Use
==============  =====  =====  ===============================================================
OWNER_ID        param  int    owner number, sent in the owner field of released descriptors
ready           out    1      the sweep after reset has finished
ol_head_words   out    180    list ``L`` at bits ``9L+8 : 9L``
stat_event      out    16     owner counters 0 to 14 of the interface note, bit 15 zero
==============  =====  =====  ===============================================================

The owner accepts nothing while ``ready`` is low: input beats, grants and reserve requests
are ignored. ``cfg_tiny_threshold`` is not used, because the parser's ``tiny_hint`` is the
owner's tiny flag.

Storage
-------

Block RAMs
~~~~~~~~~~

Every block RAM has a registered read port. Together they take 32 DP16KD.

================  ===========  ======  =========================================================
RAM               Size         DP16KD  Contents
================  ===========  ======  =========================================================
buffer            4096 x 72    16      cell ``c`` at words ``4c`` to ``4c+3``, bits 63:0 frame
                                       bytes
cell links        1024 x 18    1       per cell, see below
frame entries     1024 x 36    2       per frame, indexed by its first cell, see below
frame contexts    1024 x 6     1       context of each frame, written when its list operation
                                       is taken and read with the entry at a head refill
context keys      512 x 36     1       context ``k`` at rows ``8k`` to ``8k+7``
descriptor keys   2 x 512x36   2       key of descriptor queue entry ``e`` at rows ``8e`` to
                                       ``8e+7``, one copy for the key check and one for the
                                       key rows of an opened context
descriptor queue  64 x 70      2       per queued frame: high 14 fingerprint bits, start and
                                       end unit, more fragments, length, tiny, reserve,
                                       ``tool_valid``, tool, tap and first cell
descriptor match  64 x 25      1       per queued frame: low 16 fingerprint bits, Next
                                       Header, IP version
context records   64 x 101     3       see below
intervals         2 x 256x27   2       even and odd intervals, row ``4k + pair``, start (13
                                       bits) and end (14 bits) in 8-byte units; rows 256 to
                                       319 of the even RAM hold the key meta
context scan      64 x 27      1       state (bits 2:0) and opening time in microseconds
                                       (bits 25:9), in separate byte lanes, read by the scan
                                       and the job
================  ===========  ======  =========================================================

The spare byte of a buffer word (bits 71:64) holds byte ``i`` of the flow hash in word
``i`` of a frame's first cell, and is unused elsewhere.

Cell link entry (18 bits):

=======  ==============================================================================
Bits     Contents
=======  ==============================================================================
9:0      next cell of the frame, or the next free cell on the stack
15:10    frag_distance (first cell of a frame only)
16       tiny_hint (first cell of a frame only)
17       uses_reserve (first cell of a frame only)
=======  ==============================================================================

Frame entry (36 bits). A frame is named by its first cell, so frame and cell numbers share
one space of 1,024.

=======  ==============================================================================
Bits     Contents
=======  ==============================================================================
35:26    next frame in its list or held chain
25:17    group marks between this frame and the next one
16       the next frame starts a group
15:5     length in bytes
4:3      source tap
2        tool_valid as received
1        overlap
0        duplicate
=======  ==============================================================================

Context record (101 bits):

=======  ==============================================================================
Bits     Contents
=======  ==============================================================================
1:0      tool
3:2      first tap, the tap of the first fragment that released the context
5:4      opener tap, whose context credit a holding context keeps
6        the opener used the reserve
16:7     held chain head
26:17    held chain tail
42:27    frame record of the chain tail
43       last fragment seen
57:44    end of the last fragment in 8-byte units
58       untracked
88:59    fingerprint
96:89    intervals in use, one bit per interval
100:97   taps that were sent an open notice
=======  ==============================================================================

An opened context starts with no interval in use, so the rows of its earlier use are
ignored and the interval RAMs need no sweep.

The key of a context is 288 bits in nine 32-bit slots, row ``r`` being bits
``36r+35 : 36r``. For IPv6 the slots are the source address (0 to 3), the destination
(4 to 7) and the Fragment header's Identification (8). For IPv4 they are the source (0),
the destination (1) and the Identification (2, upper 16 bits zero). The version bit and the
Next Header of the Fragment header (IPv4: the protocol) are kept per context as the key
meta, at row ``256 + k`` of the even interval RAM. An IPv4 key check reads rows 0 to 2, an IPv6 one rows 0 to 7.

Distributed RAMs and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ============  ==============================================================
Store               Size          Contents
==================  ============  ==============================================================
fingerprint banks   16 x 4x16     low 16 fingerprint bits, context ``c`` in row ``c[5:4]`` of
                                  bank ``c[3:0]``
context states      64 x 3        read copy for the handover and C0, written with the context
                                  scan RAM; swept to free after reset, and a close writes free
reclaim links       2 x 64x6      next and previous context in the reclaim lists, which keep
                                  no membership flags because every command names its list
open group          64 x 15       list and last frame of the context's newest group
group tails         64 x 10       last frame of the context's newest group, for the grant check
free flags          64 x 1        the context has a free-list frame not yet granted
free tails          64 x 10       last frame that the context linked into a free list, for the
                                  grant check
list fields         32 x 10..26   per list: marks ahead of the head, head frame, head entry,
                                  tail frame and record, marks behind the tail, one copy per
                                  reader (raw grant, engine, refill pick, prefetch pick and
                                  check)
head prefetch       32 x 50       per list: second cell, link spare bits and flow hash of the
                                  head
operation queue     16 x 89       list operations, three at most, each with its context write
                                  flag
chain FIFO          64 x 23       chain records for the walker (see Walker)
tool enables        4 registers   copy of ``cfg_tool_enable``, sampled when an operation is
                                  taken
notice queue        16 x 44       context notices, each with a set of taps and a flag for
                                  a single tap
open flags          64 registers  context in use, read by the fingerprint stage and the free
                                  choice
group flags         64 registers  the context's newest group has a frame not yet granted
list flags          5 x 20 regs   head valid, head loaded, marks ahead, prefetched, refill busy
head words          20 x 9 regs   ``ol_head_words``
group heads         16 x 7 regs   context of each group list's head frame and its blocked flag
==================  ============  ==============================================================

Input
-----

The input path takes a cell from the free stack at data beats 0, 4, 8 and so on and writes
each beat to word ``4c + (beat mod 4)``. The link of a cell is written when the next cell is
taken, and a one-cell frame writes its first link at the end. Since the link of a frame's
first cell is written with the frame's spare bits, frame data never waits for the match.

The key is taken from a 2-byte shifted copy of the stream (lane ``j`` of shifted word ``k``
is frame byte ``8k - 6 + j``). The IP header starts at ``14 + 4 x vlan_count``, so every
4-byte field of the IP header and of the IPv6 Fragment header (at ``8 x frag_distance``)
falls into one half of a shifted word. The beat and half of each slot are computed from D1,
and each slot is captured when its beat passes. At the end of the frame one descriptor is
written into the descriptor queue.

Match pipeline
--------------

A descriptor goes through a fingerprint stage, a key stage, a handover and an eight-cycle
commit:

======  ===============================================================================
Stage   Work
======  ===============================================================================
F       compare the low 16 bits of the queue head's fingerprint (registered when the head
        arrives) with one row of the 16 fingerprint banks a cycle, four cycles for the 64
        contexts; each row is qualified by the open flags of its cycle
K       for each hit, lowest first: read the key rows of the context and of the descriptor,
        compare them and the key meta (read in the cycle after the pick, compared a cycle
        after its read)
H       handover: take the key stage's result and check that the matched context is still
        open (its state is not free); read the descriptor into the commit and interval
        pair 0 of the candidate
C0      pick the context: the matched one, else the lowest free one, else the reclaim
        victim. Read the matched record and interval pair 1. A new context gets its open
        flag and fingerprint bank row, and its key rows are written from C1 on, one row a
        cycle
C1      record arrives; read interval pair 2, compare pair 0; a reclaim reads the victim's
        record; a new context gets its state, meta and opening time
C2      read pair 3, compare pair 1, take pair 0 into the touched intervals, the merged
        start and end, cover and overlap; a reclaim registers the victim's close notice, which
        is queued at C3
C3      compare pair 2, take pair 1
C4      compare pair 3, take pair 2
C5      take pair 3
C6      completion, merged interval and its slot, new state, list operation, credits,
        notice
C7      write the record, the merged interval and the state, push the list operation,
        return credits, queue the notice; waits while the operation queue is full
======  ===============================================================================

A commit takes nine cycles from H to C7. A fragment's F is no earlier than C1 of the
fragment ahead and takes four cycles. The key stage reads one row a cycle and decides two
cycles after the last row, so a candidate costs ``R + 2`` cycles, with ``R`` = 3 rows for
IPv4 and 8 for IPv6, and H can fall in the decision cycle. A pick that finds no hit left
ends the stage with a registered result, so H comes a cycle after it at the earliest. The
commit ahead is then still running, so this costs no cycle. The pick of the lowest hit ends
at the key RAM address, so the lowest hit of rows 0 to 2 is registered a cycle ahead and
only row 3 is searched in the pick cycle. Each row's compare is written into the slice of
row 3 and moved to its own slice in the next cycle, so the compare has a single
destination. Without collisions a fragment that matches a context therefore follows the
one ahead after 10 cycles (IPv4) or 15 cycles (IPv6), and a fragment that opens a context
after 9 (IPv4, the commit) or 10 (IPv6).

The key rows are compared as eighteen 2-bit equalities registered behind the block RAM
outputs, and the decision ANDs them with the earlier rows' result and the meta check. The
meta and the head's meta are registered before their compare, which lands in the cycle
before an IPv4 decision.

Only the low 16 fingerprint bits are kept in the banks, because the key check decides the
match. A bank hit of another datagram costs ``R + 2`` cycles and nothing else. For random
fingerprints and 61 open contexts that happens for about one fragment in a thousand.

The shortest fragments take 10 beats (IPv4, 64-byte frame) and 12 beats (IPv6, 74-byte
frame) on the input. IPv4 keeps up with back-to-back minimum fragments. Back-to-back
minimum IPv6 fragments that all match a context fill the descriptor queue by one entry
every five fragments, and the rate that counts is the full-skew average (see Cycle budget).

Descriptor queue
~~~~~~~~~~~~~~~~

Every fragment between its admission at a parser and its commit holds a context credit.
There are 4 x 15 pooled credits and the reserve, so at most 61 fragments wait for the match
at once, and the 64-entry queue never overflows. A descriptor's key rows are written into
entry ``e mod 64`` of the descriptor key RAMs in the eight cycles after its frame ends. That
entry's previous user came 64 frames earlier. While it was still queued or in its commit,
the 63 frames between it and the new one would be waiting as well, which the 61 credits rule
out.

The queue is kept in two block RAMs, the fields read by F and K (low fingerprint bits,
Next Header, IP version) in one and the rest in the other. They are read at the next entry
in every cycle that can end with a pop (the commit accepts, and the key stage decides or
holds its result), so the new head's read data is there in its first cycle at the head, and
its fingerprint is registered for F in the second. The address is chosen from registers,
not from the pop. A key retry is the only such cycle without a pop. The head's data are
then wrong for one cycle, in which the key stage picks the next candidate and takes the IP
version from the registered meta, and every other reader copies the head again before it
uses it. An entry written in the cycle of its read is current a cycle later, and its
fingerprint is then taken from the descriptor input through a registered bypass. K reads
Next Header and IP version through registers, and the commit the rest, long after that.

The key meta of the candidate is read from the upper half of the even interval RAM in the
cycle after the pick, which comes after C5 of the commit ahead and before the handover of
its own fragment, so it never meets the interval reads of H to C2, and the meta written at
C1 of an opening never meets the interval write of C7. Simulation assertions check both.

An opening writes its state, meta and opening time at C1, from the registered context
number, and not at C0 with its open flag and fingerprint row. At C0 the choice among the
matched, free and victim contexts reached the address pins of three RAMs through six or
seven LUT levels. The fingerprint row and the open flag stay at C0, because the next
fragment's fingerprint stage compares row 0 in C1.

Fingerprint collisions therefore only slow the owner. Each further hit costs ``R + 2``
cycles, and once the queue holds the 61 fragments the credits allow, the parsers refuse
fragments at admission (``CONTEXT_REFUSALS``).

Cycle budget
~~~~~~~~~~~~

At 90 MHz, with one owner taking every fragment (full skew):

===============================  ====================  ==========  =====================
Traffic                          Fragments per second  Cycles per  Input beats per
                                                       fragment    fragment
===============================  ====================  ==========  =====================
64 B IPv4 frames, 84 B on wire   4 x 1.488 M = 5.95 M  15.1        10
74 B IPv6 frames, 94 B on wire   4 x 1.330 M = 5.32 M  16.9        12
530 B frames                     4 x 227 k = 909 k     99          69
===============================  ====================  ==========  =====================

=====================================  ====================  ==========================
Work per fragment                      Cycles                Note
=====================================  ====================  ==========================
fingerprint                            4                     from C1 of the fragment
                                                             ahead
key check                              ``R + 2`` per         overlapped with the commit
                                       candidate             ahead
handover and C0                        2
interval compares and merge, C1 to C5  5                     two intervals a cycle
decision and writes, C6 and C7         2
commit                                 9
timer job                              5                     only between commits
=====================================  ====================  ==========================

A matched IPv4 fragment every 10 cycles leaves about 5 of the 15.1 cycles at IPv4 full skew
for collisions and timer jobs. IPv6 is bound by its fingerprint and key stages, 4 + 1 + 8 + 2
= 15 cycles against 16.9, which leaves 1.9 cycles. A timer job runs while the commit is
idle and delays the next handover only by what the idle cycles do not cover. The unit
testbench measures these periods with a queue backlog of matching and opening fragments
(10.0, 9.0, 15.0 and 10.0 cycles) and checks them against the 15.1 and 16.9 cycles. It also sends
320 minimum fragments back to back and finds them all committed 33 cycles after the last
beat (30 with the single-cycle fingerprint compare). Sixty fragments that each take eight
IPv6 key checks, followed by a first fragment on the reserve, peak at 53 queued.

Context states
~~~~~~~~~~~~~~

======  ==========  ==================================================================
Code    State       Meaning
======  ==========  ==================================================================
0       free
1       holding     no first fragment yet, the frames wait on a chain
2       released    the tool is known, bytes are missing
3       lingering   complete: every unit from 0 to the end of the last fragment received
4       untracked   released, and a ninth disjoint interval was needed
======  ==========  ==================================================================

A holding context that needs a ninth interval keeps a flag and becomes untracked instead of
released when its first fragment arrives.

=======================  ===========================================  ===========================
Context before           First fragment (offset 0)                    Later fragment
=======================  ===========================================  ===========================
none (opened)            released at once: a group of one frame in    holding, chain of one;
                         ``(tool, tap)``, or the free list of the     a mark in ``(D0 tool, tap)``
                         tool without ``tool_valid``; open notice     with ``tool_valid``
holding                  released: held chain and the first frame     appended to the chain; a
                         form one group (or go to the free list);     mark with ``tool_valid``
                         open notice
released, lingering,     covered (``tool_valid``, the context's       same
untracked                tool and its first tap): a group of one
                         frame in ``(tool, first tap)``; otherwise a
                         mark in ``(D0 tool, tap)`` with
                         ``tool_valid`` and an append; open notice
=======================  ===========================================  ===========================

An append puts the frame at the end of the context's newest group while that group has an
entry not yet granted, and otherwise into the free list of the context's tool. The first tap
is the tap of the first fragment that released the context, so a covered fragment of another
tap, or a repeated first fragment of another tap, answers its placeholder with a mark and is
appended. Every group of a context therefore lies in the one list ``(tool, first tap)`` and is
granted in the order it was made, and when the newest group is fully granted, so is every
older one. A group frame that would overtake the context's free-list frames is held back at
the head of its list (see Release output). A fragment that hits a lingering context counts as
late. A released context becomes lingering when
its merged intervals cover unit 0 to the end of the last fragment.

Ranges and flags
~~~~~~~~~~~~~~~~

A fragment covers units ``offset`` to ``offset + ceil(payload / 8)``. Intervals are kept
merged and never touch, so the interval containing the fragment's start and the one
containing its end are unique and give the merged interval directly, without a search.

* duplicate: no payload, or the units lie within one interval,
* overlap: not a duplicate and some units lie inside an interval,
* tiny: the D0 tiny hint.

An untracked context judges no duplicates or overlaps and never completes. The flags are
stored in the frame entry and sent in the released D0.

Release lists
-------------

List ``L = 5T + s`` is the group list of tool ``T`` and tap ``s``; ``L = 5T + 4`` is the free
list of ``T``. A list is a linked list of frame entries. Group marks are not entries: a frame
entry counts the marks between it and the next frame, and each list counts the marks before
its head frame and after its tail frame. A grant of a list whose head count is not zero
sends one mark.

The ``group_end`` of a granted frame is set when the frame is the tail, has marks behind it,
or its next frame starts a group. Free-list frames never set it. The streamed bit is
therefore exactly the list's state at the grant.

List operations run one at a time from a queue that holds three. Each step is computed
from registers in one cycle and applied in the next, and an operation is taken in the cycle
after the last one ended. The cycles below run from the take to the earliest take of the
next operation, without waits:

===========  ===================================================================  ======
Operation    Steps                                                                Cycles
===========  ===================================================================  ======
mark         count one mark behind the tail, or ahead of an empty list's head,    1 more
             ahead of the operation's own steps
hold         write the frame entry, link it behind the chain's tail               2 or 3
enqueue      write the frame entry, link it behind the list's tail                3
splice       write the first fragment, link it behind the chain, link the chain   4
             behind the list's tail
append       write the frame, read the group's open flag and list, find where     4 or 9
             the group's last frame lies, then link the frame behind it (at the
             tail, at the head from the head copy, or inside the list by reading
             and rewriting the last frame's entry, 9 cycles) or enqueue it in
             the free list
free chain   push an expired chain into the walker's FIFO                         2
===========  ===================================================================  ======

An enqueue, splice or append whose tool is disabled is a discard instead (see Discard at
the list decision).

The per-list fields and flags are written through one update port per cycle, taken in this
order: the grant of the cycle before, refill data, an operation's action. A list's head entry
is loaded from the frame RAM (refill) and its prefetch (second cell, spare bits and flow hash)
is read from the link and buffer RAMs. Only then is the head offered in ``ol_head_valid``.

The update port is registered. A decision is held for one cycle in a pending write, and the
list fields, flags and frame entry are written in the cycle after it, which keeps the
decision logic off the write ports of the RAM copies. Every reader of a list (the raw grant,
the engine, the refill pick and the prefetch pick) compares its list with the pending one and
takes the pending value of each field the write carries, so a reader sees exactly what it
would see if the write had landed with the decision. The flags are kept the same way, as the
register value with the pending write laid over it. The frame RAM has no bypass, because an
entry is read at least two cycles after it is written. Whether an engine link reaches the
head copy (the list holds one frame) is registered beside the pending write and applied to
its enable in the write cycle, so the head and tail compare stays off the update decision.

A refill is picked in two registered steps. The lists that need a refill are registered,
and the lowest of them is picked a cycle later, so a refill issues two cycles after the need
it answers. An issue drops the two picks made from needs taken before its list was marked
busy, which allows one refill every three cycles.

A prefetch reads the link RAM and four buffer words, so it runs only while the streamer is
idle, in practice in the gap between two streamed frames, and a grant aborts it. At full
skew the owner streams back to back, so about one list is prefetched per frame, and every
granted list needs a new prefetch for its next head. The prefetch pick is therefore round
robin from registered needs: the lowest needing list above the one accepted last, else the
lowest. With the lowest list first, a group released to tool 3 waited up to 5.5 us for its
prefetch while the lists of tools 0 to 2 were granted and prefetched again, and its tool
started late.

The open groups use the same scheme. Each context's open flag, list and last frame are kept
in two distributed RAMs, one read with the next operation's context and one with the granted
frame's context, and written through one pending write. The engine sets, moves or clears a
group, and the grant of a group's last frame closes it. An engine action already waits in a
grant's cycle, and the last step of an append inside a list and the last step of a discard
wait as well, so the two never write in the same cycle, and the grant alone selects the
context of the group write. A grant's close is decided from two compares of the granted
frame, one with the RAM's last frame and one with the pending write's, and the context
compare picks one. Both group RAMs are cleared by the sweep after reset.

An append takes the group's list at step 1, or the free list when the group was closed at
the take. A grant that closes the group from step 1 on is registered, and the free list is
loaded a cycle after it. Step 3 waits for that cycle, so a grant compare never reaches the
list registers.

The data of an engine action do not depend on its stall, which gates only the enables. The
engine's view of its own list (head valid, head loaded) is taken from the flag registers
selected by the list, with the pending write checked by list number beside them. An append
at the head waits for the head entry with last cycle's loaded flag. The flag of the
engine's list can only be cleared by a grant of its head, which during an append at the
head is the group's last frame, so that grant also closes the group and the append does
not act in the next cycle. The unit testbench has one append at the head and never makes
it wait, so this wait is not exercised in simulation.

The operation queue's space is registered for the match's C7. It is computed for both
outcomes of the cycle's push, and the push, which comes late from C7, only selects one.

Free-list order
~~~~~~~~~~~~~~~

A group frame must not leave ahead of the free-list frames that the engine linked before it
for the same context. We keep a free flag per context (a 64 x 1 distributed RAM) and the
last frame that each context linked into a free list (a 64 x 10 distributed RAM), and for
each group list the context of its head frame and a blocked flag.

* Every link that ends in a free list sets the flag of the operation's context and writes
  the frame as the context's last frame. These are the enqueue or splice of a first fragment
  without ``tool_valid`` (the first fragment is the last frame of a splice) and an append
  whose group was closed. The set is taken from the pending write of the update port.
* A grant from a free list reads the last frame of the granted frame's context, as the
  group tails are read, and compares it with the granted frame. On a match the flag is
  cleared one cycle later, by a registered clear. A free link of the same context pending in
  the grant cycle is compared instead of the RAM.
* When the head record of a group list is written (the first link into an empty list, or a
  refill), the list takes the head's context and copies its flag into the blocked flag. The
  registered clear of a context drops the block of every group list whose head names it.

Free lists wait for nothing but tool credit, and a group list waits only for free-list
frames, so no wait cycle can form, and a block ends when the context's last free-list frame
is granted. A discard grant is an ordinary grant here and clears the flag in the same way.
A discard at the list decision links nothing and leaves the flag as it was. A set and the
registered clear never meet, so the flags need one write port. The sweep after reset clears
the flags. The last-frame RAM is not swept, because a frame in a free list has always
written its context's entry.

The flag is sampled when the head is loaded and not watched afterwards. A head that was
loaded before a free link of its context was linked before that frame and may leave first.
A context that is closed and reused keeps its flag, so the groups of a new datagram can wait
for the old datagram's free-list frames. That only delays them. With groups made only from
the first tap's placeholders (Context states), the frames of one datagram leave in the order
the engine linked them.

Release output
~~~~~~~~~~~~~~

The owner takes the head from its flags, head words and the grant reader's copies of the
list fields in the grant cycle, so the descriptor leaves the
owner three cycles after the grant cycle and the frame's words follow without a gap. A mark
leaves two cycles after the grant. The interface note allows 8 cycles; the specification's
bus budget for 530-byte full skew asks for at most 6 from grant to bus, registers included.

A head frame is offered in ``ol_head_valid`` once its entry is loaded and its prefetch is
done, and in a group list only while its blocked flag is clear (see Free-list order). Marks
ahead of a blocked head are still offered. The blocked flag is a register, so it adds one
input to the last gate of the offer.

The streamer reads one word a cycle. A cell's link is read with its first word and arrives
two cycles later, before the cell's last word, and the cell is freed after its last word is
read. The frame's cells are returned to its source's pool (or free the reserve) after its
last cell.

A frame that was already in a list when its tool was disabled gets a discard grant, and
the owner does not see the difference. The grant, the list update, the group close and the
mark are the same, and the streamer reads the frame and frees its cells as above. The
crossbar source keeps the beats off its bus (crossbar note, Discard grants). So such a
frame costs the owner its read time, one cycle per word, and its cells come back at the
same time as for a sent frame, but it takes no time on the bus or at the tool input.
Freeing a frame's cells without reading its words would need the frame's last cell in its
entry, to splice the chain onto the free stack, and is not done. The frames of an
operation taken while the tool is disabled never enter a list (see Discard at the list
decision).

Discard at the list decision
----------------------------

The list engine samples the enable of the operation's tool in the cycle it takes the
operation from its queue, from the ``tool enables`` register (one register behind
``cfg_tool_enable``). An append takes the context's tool, carried in the operation, and an
enqueue or a splice the tool of its list. Holds, marks and free chains are not sampled.
With the bit clear the operation is a discard, and its frames are never linked. The take
loads it into the engine as an operation of its own kind (``OP_DISCARD``), with a flag for
a splice, so the steps and stalls of a listed frame carry no term of the sample; in run 29
of the full device that term had reached the pending entry of the update port. The match
has already written the context's state, ranges and flags, queued the notice and returned
the credits at C7, so a discard changes only what the lists engine does:

===========  ===================================================================  ======
Operation    Steps of a discard                                                   Cycles
===========  ===================================================================  ======
enqueue      write the frame entry, then push the frame as a chain of one,        3
             count a mark for a group and clear the open group of a first
             fragment
splice       write the first fragment's entry, link it behind the held chain,     4
             then push the chain from its head to the first fragment, count a
             mark for a group and clear the open group
append       write the frame entry, then push the frame as a chain of one         3
===========  ===================================================================  ======

The cycles count as for the list operations, and an append's own mark adds one ahead. The
frame entry is written although the frame is never linked, because the walker reads the
frame's length and source tap from it, and the splice links the first fragment so that the
walker follows the held chain into it. The sample is final: the frames are freed even when
the tool is enabled again before the walker reaches them.

The first step of a discard waits, writing nothing, while the walker's FIFO is full. Only
the list engine pushes into the FIFO, one operation at a time, and the walker only takes
from it, so room seen at the first step is still there at the discard's last step. A free
chain waits in the same way at its single step. The last step of a discard waits in a
grant's cycle because it may clear the open group (rule 18), and a discard with a mark also
waits as a mark does while its list's update port is taken.

An enqueue or a splice with ``tool_valid`` would have started a group in the list
``(T, s)``. Its discard counts one group mark there instead, so the parser's placeholder
is still answered by exactly one group or mark. The crossbar serves that mark with a
discard grant while the tool is disabled, or as an ordinary mark once it is enabled. An
append's own mark (a fragment with ``tool_valid`` that is not covered, into the list of its
D0 tool) is made as before, and a free-list enqueue needs no mark.

A discarded first fragment, the enqueue or splice that releases the context, clears the
context's open group, as a first fragment without ``tool_valid`` does. The match marks that
operation (``OP_RELEASE``), which tells it apart from the enqueue of a covered later
fragment or of a repeated first fragment. A discarded covered later fragment or append
leaves the open group as it was. The group therefore never names a freed frame, and a
group listed before the disable keeps its place, so that a fragment listed after the
enable lands behind its last frame (specification, Owner engine, Discard at the list
decision, for what the other choices break).

Timers, reclaim and expiry
--------------------------

A scan reads one context each cycle from the context scan RAM, registers the read data and
checks it the cycle after, because the block RAM's clock-to-output delay leaves no time for
the age compare. A due context drops the read behind it, stops the scan and becomes a
pending job, which holds off the next handover. The job starts when the
commit is idle or waits in C0 for want of a context, and takes four more cycles: it reads
the record, state and opening time, checks them again (the context may have been reopened
since the scan) and closes the context:

* holding, open for ``HOLD_TIMEOUT`` microseconds: a free chain operation pushes the chain
  into the walker's FIFO, the walker frees each frame's cells and returns them to its
  source (``HOLD_EXPIRED_FRAGMENTS``), and the opener's context credit is returned
  (``HOLD_EXPIRIES``);
* released, lingering or untracked, open for ``REASM_TIMEOUT``: close notice,
  ``REASSEMBLY_CLOSES``.

Reclaim keeps two lists of contexts, lingering and released or untracked, each ordered by
the commit of their last fragment. The victim is the head of the lingering list, else the
head of the released list; a holding context is in neither list.

Credits and reserve
~~~~~~~~~~~~~~~~~~~

Cells and context credits are added per source into counters and sent round robin over the
sources, at most 63 cells and one context per message and one message in three cycles. A
message is chosen from registered copies of the counters and subtracted two cycles later,
and the two cycles without a choice let the copies catch up with the subtraction. At the
highest fragment rate an owner takes a fragment every 15 cycles, which returns one message's
worth of credit, so the counters never back up. The reserve is granted to one
requester at a time, the lowest source first; a request in the cycle the reserve is freed is
granted. A fragment with ``uses_reserve`` returns no context credit and frees the reserve
when its cells are freed.

Walker
------

The walker frees the cells of whole chains, the held chain of an expired context or the
frames of a discard, and returns them to their sources. Its work comes from the chain FIFO,
a distributed RAM of 64 records, which it reads in the order the list engine wrote them,
one chain at a time. A discard pushes its frame alone, head and tail the same, or for a
splice the held chain from its head to the first fragment. A free chain pushes the
context's held chain.

Chain record (23 bits):

=======  ==============================================================================
Bits     Contents
=======  ==============================================================================
9:0      head frame
19:10    tail frame
20       discard, else hold expiry
22:21    tool of a discard
=======  ==============================================================================

=====  ======  ============================================================================
Step   Cycles  Work
=====  ======  ============================================================================
pop    1       take the next record, once per chain
frame  4       read the frame entry (next frame, length, source tap) on the frame RAM
               port, the request and three cycles to the data
cell   3       read the cell's link on the link RAM port and wait two cycles for it; the
               cell then waits in a push buffer for the free stack while the next
               link is read
=====  ======  ============================================================================

Without waits a frame of ``c`` cells takes ``4 + 3c`` cycles, 10 for a 64-byte frame and 55
for a 530-byte fragment (17 cells). A cell whose link is back moves to the push buffer only
when the buffer is empty or pushed in that cycle, and otherwise waits for it. The first
version pushed each cell before reading the next link, four cycles a cell, and at full
skew with a disabled tool the chains waiting for it held up to 68 cells of a source at
owner 0. With a frame's last cell the walker hands the frame's
cells to the credit module, which returns them to the source's pool, or frees the reserve
when the link of the first cell has ``uses_reserve`` set. The walker waits for the frame
RAM port while the engine reads a group's last entry or a refill pick is registered, for
the link RAM port while the streamer, a stack pop or a prefetch uses it, and for the free
stack while a cell freed by the streamer is pending.

The list engine's push into the FIFO is registered, because the engine decides it from its
stall. The count and ``chain_space`` include it two cycles after the engine's last step,
and the engine's next look at ``chain_space`` is at least that late (the take, then step 1
of the next operation).

A discard or a free chain waits only while the FIFO holds 64 records. An assertion checks
that no record is pushed into a full FIFO. The specification (Owner engine, Discard at
the list decision) gives what a full FIFO costs and when it can fill.

Chains are never linked to one another through the frame RAM. The walker reads a frame's
entry once, as it starts on the frame, and pushes the frame's first cell, which is also its
frame number, onto the free stack soon after (four cycles without waits). A link written
into the tail entry of the chain being walked would be missed once that entry had been
read, and once the cell was freed the write would land in the entry of a new frame.
Linking chains in walker registers would merge an expiry chain with a discard chain, and
the walker could not tell which counter and tool to report.

Each frame leaves the owner on exactly one of three strobes:

==============  ========================  ===================================================
Strobe          Counter                   Raised
==============  ========================  ===================================================
stat_event[11]  FRAGMENTS_RELEASED        by the streamer at the grant of a frame, discard
                                          grants included
stat_event[4]   HOLD_EXPIRED_FRAGMENTS    by the walker with the cells of each frame of an
                                          expiry chain
stat_event[14]  DISABLED_DISCARDS         by the walker with the cells of each frame of a
                                          discard chain, as ``discard_valid``, with the
                                          record's tool on ``discard_tool``
==============  ========================  ===================================================

The streamer and the walker can raise their strobes in the same cycle, so they are kept
apart. The owner's identity on these counters is in the specification (Drop points).

Hazard rules
------------

These are the stalls and bypasses of the design. The pipeline model (see the protocol model
notes) has exactly rules 1 to 8 and the group flag part of rule 14, and no others.

===  ==================================================  =========================================
#    Hazard                                              Resolution
===  ==================================================  =========================================
1    a context opened or reclaimed at C0 and the next    stall: F is not started in C0, and the
     fragment's fingerprint compare                      head is seen only a cycle after the pop,
                                                         so F is no earlier than C1. Each bank row
                                                         is compared with the open flags of its
                                                         own cycle, and no C0 falls inside F
2    key rows of an opened context and the next          none needed: rows are written from C1,
     fragment's key check                                one a cycle in row order, and read from
                                                         C5, one a cycle
3    two commits on one record, intervals or state       stall: H only with the commit idle and no
                                                         key row left to write, so H follows C7
                                                         and C0 is two cycles after it
4    record and intervals written at C7 and read at      none needed, by rule 3
     H to C2 or by a job
5    a job and a commit                                  stall: while a job is pending, no H; a
                                                         job starts only with the commit idle or
                                                         waiting in C0 for a context, and C0 does
                                                         not go while a job runs
6    a job closes the matched context before the         H checks the state of the matched context
     handover                                            (a close writes free), and the fragment
                                                         opens a new one
7    a job scanned for a context that is reopened        the job compares state and opening time
     before it runs                                      again and drops itself. A scan read at
                                                         C0 or C1 of an opening still sees the
                                                         context's old state and time, which
                                                         C1 writes
8    free choice from the open flags of the cycle        none needed: H lies between a job's close
     before, reclaim order commands taking effect        and any C0 that can go, so the view at C0
     three cycles late (registered, lists read, lists    is taken after the close. The only C0 in
     written)                                            the cycle after a close is one waiting
                                                         for a context, which waits one cycle
                                                         more. Order commands (C0, C1, C7, job
                                                         close) are at least two cycles apart and
                                                         three cycles ahead of the next victim
                                                         choice
9    list operations and their commits                   operations run in commit order; C7 waits
                                                         while the operation queue holds three.
                                                         Chains are walked in the order their
                                                         operations were taken. A free chain or
                                                         a discard waits at its first step while
                                                         the walker's FIFO holds 64 records, and
                                                         room seen there holds until its push,
                                                         because only the engine pushes
                                                         (simulation assertion: no push into a
                                                         full FIFO)
10   a grant and the granted list                        answered from the list registers and
                                                         RAM copies in its own cycle and applied
                                                         in the next; the engine does not act on
                                                         the granted list in either cycle
11   an engine step and a grant or refill of its list    a step is computed in one cycle and
                                                         applied in the next, and computed again
                                                         when a grant or refill wrote its list
                                                         or the grant of its group's last frame
                                                         closed the group
12   list updates in one cycle                           one per cycle: grant, then refill data
                                                         (a cycle behind a grant), then the engine.
                                                         The update is written a cycle after its
                                                         decision (rule 17)
13   the engine and a refill of the same list            the engine does not act on a list while
                                                         its refill is in flight (one cycle longer
                                                         for the registered read address), and no
                                                         refill of the operation's list is issued;
                                                         an append inside a list blocks refills
                                                         of that list until it rewrote the last
                                                         frame's entry. Needs are registered and
                                                         the issue rechecks the block and the
                                                         engine's list; the two picks after an
                                                         issue are dropped (simulation assertion:
                                                         no issue while the list's refill is in
                                                         flight)
14   an append and the grant of its group's last frame   the group flag is read when the operation
                                                         is taken; a grant clears it only if it
                                                         grants the group's tail, and the frame
                                                         then goes to the free list. A grant in
                                                         the take cycle is compared with the group
                                                         a cycle later (simulation assertion).
                                                         The free list is loaded a cycle after
                                                         the closing grant, and step 3 waits for
                                                         it. After step 3 no grant can close the
                                                         group: an append inside a list has its
                                                         group's last frame behind the head and
                                                         blocks the refills that would load it
15   a grant and the prefetch of a head                  a head is offered only with its entry
                                                         loaded and its prefetch done; a grant
                                                         takes the buffer port, and the prefetcher
                                                         starts again later
16   a freed cell and the free stack                     it joins the stack only after its link
                                                         was read, and the stack is read only when
                                                         no freed cell waits. Room among the ready
                                                         cells is judged before the cycle's take
17   a list field, flag or open group read in the        bypass: the reader takes the pending
     cycle after the decision that writes it             write of its own list or context.
                                                         Simulation assertions compare every
                                                         bypassed value with the RAM a cycle later
                                                         and check that no frame RAM read meets a
                                                         pending entry write
18   a grant's group close and an engine group update    stall: an engine action waits in a
                                                         grant's cycle, and so do the last step
                                                         of an append inside a list and the last
                                                         step of a discard, which may clear the
                                                         group (simulation assertion: no group
                                                         update in a grant's cycle)
19   a free-list grant and a free link of the same       bypass: the grant compares the granted
     context                                             frame with the pending link's frame
                                                         instead of the RAM, so the grant of an
                                                         older frame leaves the flag set. The
                                                         clear is registered, and a link is
                                                         decided outside a grant's cycle, so the
                                                         set and the clear never meet
20   a group head load and the clear of its context      a load is decided outside a grant's
                                                         cycle, so it never meets the registered
                                                         clear (simulation assertion). A clear
                                                         decided in the load's cycle finds the
                                                         new head context a cycle later. Reset
                                                         clears the flags and blocks with the
                                                         lists (simulation assertions: no grant
                                                         of a blocked head, no block by a context
                                                         whose flag is clear)
===  ==================================================  =========================================

Meeting points
--------------

================================================  ==============================================
Meeting                                           Outcome
================================================  ==============================================
Two fragments of one context                      committed in arrival order, the second sees
                                                  the first (rules 1 to 4)
Timer job and a fragment of that context          job found before the handover: the fragment
                                                  finds the context closed and opens a new one
                                                  (the free one if any); else the fragment first
Reclaim and later fragments of the victim         the victim is closed at C0; they open a new
                                                  context
Grant of a group's last frame and an append       same cycle or earlier: the frame goes to the
                                                  free list; an append linked earlier moves
                                                  the group's end
Grant and a refill or prefetch of the same list   cannot meet: only loaded, prefetched heads
                                                  are offered
Streamer, prefetch, stack and walker on the       streamer, stack pop, prefetch, walker; the
link RAM read port                                streamer never waits, and the walker, for
                                                  discards and expiries alike, also waits
                                                  while a prefetch holds its link read back
Engine, refill and walker on the frame RAM read   the engine's read of a group's last entry,
port                                              then a refill, then the walker, which also
                                                  waits while a refill pick is registered
Grant and a discard's group clear                 the clear waits for a cycle without a grant
                                                  (rule 18)
Discard and expiry chains in the walker           walked in the order the engine pushed them,
                                                  each frame counted on its own strobe
Tool enable write and an operation of that tool   decided by the copy at the take; a discard
                                                  is freed even when the tool is enabled
                                                  before the walker reaches it
Reserve request and reserve free                  the free counts first
Context credits of one source in one cycle        both counted
Covered fragment of a tap other than the first    a mark in its own list, and the frame appended
tap, after the release                            behind the newest group or into the free list
Group head and free-list frames of its context    the head is offered from the cycle after the
                                                  clear of the last free frame (rule 20)
Grant of a free frame and a free link of the      the flag stays set with the new last frame
same context                                      (rule 19)
Context reused while its old free frames wait     the new datagram's groups wait for them
================================================  ==============================================

Decisions
---------

* Both timeouts count from the context's opening, in ``tick_us`` microseconds. The top level
  passes ``tick_us`` to each owner through two registers, and the owner registers it once
  more near its timers, so its microseconds begin three cycles after those
  of the register block.
* The last-fragment time is the time of the context's most recent fragment. Reclaim order
  is kept as the order of those commits, which also breaks ties within a microsecond.
* An open notice carries the tap of the first fragment being processed, which for a repeated
  first fragment is its own tap. The context records every tap that was sent an open notice,
  and its close sends one close notice to each of them, lowest tap first. Every parser table
  entry made by an open notice is therefore cleared, and a parser that got none for the
  context gets no close notice either.
* A first fragment without ``tool_valid`` releases the context into the free list of its D0
  tool, and the context has no open group.
* A released D0 carries the list's tool, ``OWNER_ID`` as owner and ``tiny`` equal to
  ``tiny_hint``; the other fields are as received.
* The marks between two frames of a list are counted in 9 bits. They answer placeholders
  that wait in one parser release queue of 512 words, behind the frames around them, so at
  most 510 can lie between two frames. A larger count is caught by a simulation assertion
  only.
* A fragment end that is not a multiple of 8 bytes is rounded up to the next unit.
* The reserve answer waits for ``ready``; requests before it are ignored.

Limits
------

* Fingerprint collisions slow the key stage by ``R + 2`` cycles per extra hit. The fragment
  key of the specification is fixed and public and the Toeplitz hash is linear, so colliding
  datagrams are easy to craft. They slow the owner until its sources refuse fragments at
  admission, but cannot overflow the descriptor queue (see Descriptor queue).
* The free stack, the mark counts and the notice queue are protected by simulation
  assertions only. The notice queue takes at most two entries per commit (a reclaim's close
  and an open) and one per job, and sends one notice a cycle, so it stays nearly empty.
* Out of context the owner meets 120 MHz on seeds 1 to 4 (see Area and timing).

Verification
------------

``tests/unit/owner/run.sh`` builds the testbench with Verilator and prints
``owner: N passed, M failed``. The testbench builds real IPv4 and IPv6 fragments (VLAN tags,
IPv6 extension headers before the Fragment header), models the crossbar's grants, checks
every released frame byte for byte against what was sent, its D0 fields, the three-cycle
grant latency and the gapless stream, and checks credits, notices, reserve answers and
counters:

=====================  ============================================================================
Scenario               Checks
=====================  ============================================================================
first last             held fragments and the first one leave as one group in arrival order;
                       nothing leaves while holding; credits; open and close notices
later                  IPv6 behind a VLAN tag and an extension header; covered fragment as a
                       group; uncovered fragments appended; a disagreeing placeholder answered by
                       a mark; free list after the group is granted; late duplicate and overlap
collision              six datagrams with one forced fingerprint, keys differing only in the IPv4
                       or IPv6 identification, the first source byte or the Next Header
burst                  eight datagrams on one fingerprint, sixty later fragments of the last one
                       (fifteen per source) and a first fragment on the reserve back to back;
                       the queue peaks above 16 and every frame leaves in arrival order
repeated first         repeated first fragments from three taps: one open notice each, and one
                       close notice to each of the three taps at the reassembly timeout
reclaim                64 contexts, the lingering one first, then the oldest released one, a
                       touched one moved behind, a holding one skipped; notices in order,
                       including a close notice to the tap of a repeated first fragment
expiry                 hold expiry of three taps' fragments and a 48-cell frame, the mark of a
                       stale placeholder, credits held until the expiry and then all returned
reserve                grant, refusal while busy, release after the frame, two requests at once,
                       no pool credit for reserve frames
untracked              nine disjoint intervals, later fragments keep releasing, no late
                       fragments, closes at the reassembly timeout with a notice to both taps
positions              appends at the head, inside and at the tail of a list, with a mark
                       between two groups
rate                   320 minimum IPv4 and IPv6 fragments back to back, 96 reclaims, groups in
                       arrival order in every list
handover               every context released; a job closes the context that a later fragment
                       has matched and the handover follows in the next cycle (timed from the
                       scan position and checked); the fragment takes the freed context, with
                       no reclaim and no other close notice
match period           four fragments that take eight IPv6 key checks each, with 48 minimum
                       fragments that match (or 40 that open a context) queued behind them and the
                       grants held; the mean commit period over the commits with a fragment
                       waiting behind them is at most the specification's full-skew budget,
                       15.1 cycles for 64-byte IPv4 and 16.9 for 74-byte IPv6 frames
rule 18                a grant that closes a one-frame group, aimed at the last step of an append
                       inside the same list (the meeting is checked); a second placeholder of the
                       same datagram then lands behind the first; list order, group ends, marks
scan meets write       a first fragment's commit writes the state of a holding context, due for
                       its hold expiry, in the cycle the scan reads it: no expiry, and the held
                       fragment leaves with it; a last fragment's commit meets the scan read of a
                       context due for its reassembly close, with four fragments behind: the
                       context is found due no later than one scan round (64 cycles) after and
                       closed once
discard held           two held chains freed at their first fragment for a disabled tool, one
                       first fragment with ``tool_valid`` and one without: nothing released, a
                       mark for the placeholder only, every cell and credit back, notices as for
                       a release, ``DISABLED_DISCARDS`` and ``discard_tool`` per frame, no expiry
discard later          while the bit stays clear: a covered later fragment, appends with no
                       placeholder and with one of another tool, a covered repeated first
                       fragment; a mark for each covered one, the append's own mark in its D0
                       tool's list, every discard reported under the context's tool
append across          a group listed while enabled, two appends discarded, and after the enable
                       an append inside the list behind the group's last frame
group set              a covered later fragment discarded behind a listed group, its cells taken
                       by the next frame; after the enable an append joins the listed group
first clears           a context closed with its group still listed is reopened by a discarded
                       first fragment; after the enable its append goes to the free list
append leaves          appends discarded behind the group of a held chain; after the enable an
                       append joins that group and nothing enters the free list
discard reserve        a reserve first fragment alone and one behind a held chain freed: no pool
                       credit for the reserve frame, held cells back to their sources, the
                       reserve granted again
beside expiry          a discard decided just before a hold expiry and one just after it: the
                       walker frees them in that order (discard, expiry, discard), each frame in
                       its own counter
walker full            48 holding contexts due at once (the hold timeout is lowered) and 40
                       discards behind them: the walker queue fills, operations wait, every
                       frame is counted and every cell comes back
enable change          frames listed before a disable are released by the owner; discards decided
                       before an enable are freed after it while a frame decided after it is
                       listed; the bit counts at the decision, not at the frame's arrival; a
                       clear or a set in the cycle before the take counts, one in the take's
                       own cycle does not (aimed from a calibration frame, the take checked)
holds wait             every tool disabled in turn, tool 0 included: later fragments with and
                       without ``tool_valid`` held in three contexts, none discarded, their
                       cells and the openers' context credits kept, the marks in their D0
                       tools' lists; a first fragment of an enabled tool releases its chain in
                       order, one of the disabled tool frees its chain then (``DDD``), and the
                       third chain expires as an expiry (``EE``); identity after each round
reset                  every context holding, released or lingering, then a reset while a
                       fragment comes in and a frame leaves; ``ready`` low in reset and high
                       within 1,200 cycles; a fragment in the first cycle of ``ready``; 64 new
                       contexts without a reclaim, no stale expiry or close, notices of new
                       contexts only
end of run             every cell handed out and freed once; credits and fragments conserved,
                       before the reset and after it
=====================  ============================================================================

The testbench drives ``cfg_tool_enable`` directly, since no register stage stands in front of
the owner here. It notes which frame took each cell, so a discarded frame is checked by its
own cells coming back without a release. The walker's strobes are logged in order, one entry
per expired or discarded frame. After every scenario, once traffic has drained, it checks
the owner identity ``FRAGMENTS_IN`` = ``FRAGMENTS_RELEASED`` + ``HOLD_EXPIRED_FRAGMENTS`` +
``DISABLED_DISCARDS`` exactly and that ``discard_valid`` has equalled ``stat_event[14]`` in
every cycle and come with the walker's cell return.

Run at commit 71e3146: ``owner: 7929 passed, 0 failed`` in about two seconds. Three of the
new scenarios were seen to fail on a planted fault, each reverted:

=================================================  ==========================================
Planted fault                                      Result
=================================================  ==========================================
free view two cycles old (as if C0 followed a      handover: a reclaim, the fragment not in
job's close directly)                              the freed context, an extra close notice
descriptor queue of 16 entries                     burst: descriptor queue overflow assertion
close notice to the first tap only                 repeated first, reclaim and untracked:
                                                   close notices missing or out of place
=================================================  ==========================================

The registered update port is checked by simulation assertions in the lists module (rules
17 and 18), which run in the unit testbench and the top-level short list. With the registered
port (e3bee7c) the unit testbench gives ``owner: 7929 passed, 0 failed`` and the top-level short
list passes all 24 scenarios and the model check. These faults were planted one at a time and
reverted:

=================================================  ==========================================
Planted fault                                      Result
=================================================  ==========================================
engine's tail fields without bypass                engine bypass assertion at 12.8 us
grant reader's fields without bypass               grant bypass assertion at 13.0 us
refill or prefetch head frame without bypass       refill or prefetch bypass assertion
group or group tail read without bypass            group bypass assertions at 12.8 us
refill issued without its list check               refill need assertion at 1,566 us
prefetch flag not cleared by a new head            head words assertion at 13.0 us
last step of an inside append not waiting for a    not caught then, since no scenario made a
grant                                              closing grant meet that step (see rule 18)
=================================================  ==========================================

The frame RAM assertion (no read meets a pending entry write) was not seen to fail.

The last four scenarios were added later, and with them the unit testbench gives
``owner: 12822 passed, 0 failed``. Holding the grants does not back up the descriptor queue,
because the lists take every frame, so the match period scenario builds its backlog with
colliding fragments instead. It measures these periods over the 39 to 47 commits of minimum
fragments that had another fragment waiting behind them:

==========================  ===================  ====================
Fragments behind a backlog  Cycles per fragment  Specification budget
==========================  ===================  ====================
IPv4, matching              10.0                 15.1
IPv4, opening               9.0                  15.1
IPv6, matching              15.0                 16.9
IPv6, opening               10.0                 16.9
==========================  ===================  ====================

Both scan meetings land on the aimed cycle. The simulator's block RAM returns the old word
when a read meets a write, so in the first meeting the scan sees the holding state, the job
finds the context released and drops itself, and in the second the context is found due two
cycles after the meeting and closed five cycles later. The other outcomes that a DP16KD may
give in that cycle (the new word or a mix) are not simulated.

Each new check was seen to fail on a fault planted in a copy of the design outside the
repository:

=================================================  ==========================================
Planted fault                                      Result
=================================================  ==========================================
fingerprint stage started only with the commit     match period: 17.0 cycles for IPv4 and
idle                                               22.0 for IPv6 matching fragments; burst:
                                                   descriptor queue overflow assertion
state sweep stopped after 32 contexts              reset: 22 stale hold expiries, 10 stale
                                                   closes with their notices, 44 cells freed
                                                   twice, credits over; reclaim order
                                                   assertion
last step of an inside append not waiting for a    rule 18: the second placeholder ahead of
grant                                              the first, one inside append instead of
                                                   two; group close assertion
job closing without its own check                  scan meets write: the released context
                                                   expires, a frame's bytes are corrupted
due found by a read that met a write dropped,      scan meets write: found 66 cycles after the
with the bound one cycle tighter                   meeting, one cycle over; with the real
                                                   bound this fault passes, because one scan
                                                   round is allowed
=================================================  ==========================================

Not covered by the unit testbench: the hold expiry of a chain while
one of its frames is mid-walk at a reset, a commit waiting in C0 because every context is
holding (the credits rule it out), and mark counts near the limit.

The ten discard scenarios were added for release 2.2. The walker full scenario lowers
``cfg_hold_us`` from 511 to 20 microseconds once the 48 contexts are held, so all of them
fall due within one scan round. Twenty-four discards follow at once and sixteen more once
two thirds of the expiry jobs are done, so the last jobs find the queue full. With the
walker at three cycles a cell (ef2728b, merged at 9e1bd26) the queue peaked at 64 records,
discards waited 219 cycles and expired chains 24 cycles for room, and the descriptor queue
peaked at 8 entries. The aimed takes of the enable change scenario come 26 cycles after
their D0. The run gave ``owner: 13676 passed, 0 failed`` in about five seconds of
simulation.

Every new check was seen to fail on a fault planted in a copy of the design outside the
repository, 49 faults in all, planted in the design of ef2728b. These are the ones in the
discard path:

==============================================  ===============================================
Planted fault                                   Result
==============================================  ===============================================
enable never sampled (nothing discarded)        every discard scenario: frames released where
                                                marks were expected, identity still exact
discarded first fragment leaves the open group  first clears: the new datagram's append lands
                                                behind the stale group in list 5
discarded covered fragment becomes the group    group set: the append is linked behind the
                                                reused frame and lost, cells short
discarded append clears the group               append across, append leaves: the append after
                                                the enable goes to the free list
discard also counted as an expiry               walker events ``EDEDEDEDED``, identity off
discard reported under the fragment's D0 tool   discard later: three of six discards under
                                                other tools
no mark for a discarded group                   the placeholders' marks missing in seven
                                                scenarios
reserve frame's cells returned to a pool        discard reserve: pool credit for the reserve
                                                frame, the reserve not granted again
queue full at 32 records, or a single record    walker full: peak 32 or 1 of 64; beside
                                                expiry: one chain waiting, not two
queue full never reported                       walker full: records overwritten, 47 of 48
                                                frames expired, queue overflow assertion
discard pulse a cycle late                      every scenario: strobe and cell return apart
enable delayed by 40 cycles                     nine discard scenarios: frames listed or freed
                                                against the sample at the decision
enable taken without the register, or through   enable change: the changes in the take's cycle
two                                             count, or those in the cycle before do not
take held a cycle after an enable change        enable change: aimed takes a cycle late
every walked chain counted as a discard         beside expiry: ``DDDD``; expiry: nothing expired
discarded frames' cells not credited            credits short in every discard scenario
walker frees newest chain first                 beside expiry: ``DDD``, the expired chain never
                                                walked
discarded first fragment keeps the context      discard held: the freed chains expire later
holding
grant of a disabled tool counted as a discard   enable change: two discards for listed frames
discard record pushed twice                     walker events ``DDDDDDDD``, cells freed twice
==============================================  ===============================================

The other faults were planted in older logic that the new scenarios also check (the mark
list of a hold or an append, notices of a discarded first fragment, ``FIRST_FRAGMENTS``,
``RESERVE_USES``, duplicates and late fragments of a discarded context, close notices,
the free choice, the reserve answers and the descriptor queue depth, where the walker full
scenario's overflow count needs a queue of 4 entries to fire). One check, that the
hold expiry of the beside expiry scenario is still 34 microseconds ahead, fails only on a
microsecond counter that counts two a tick, and under that fault the collision burst hangs
first, so it was seen with that scenario run alone. The check of list contents left over
after each scenario is the older one of the settle step and was not aimed at.

The holds wait scenario was added because no earlier scenario disabled tool 0. A hold names
no list, so the engine derives tool 0 for it, and a fault that tests the hold's kind
together with its mark bit (``queue_head[OP_KIND +: 4]``) turns every marked hold into a
discard while tool 0 is disabled. That fault passed the other scenarios. The scenario
lowers ``cfg_hold_us`` to 200 microseconds so that the third chain expires within each
round. With it the unit testbench gives ``owner: 14167 passed, 0 failed``. Under the fault
the first failures are in the tool 0 round (three holds discarded, walker events ``DDD``
while holding, the released chain missing its marked frame), and the lists' pending entry
assertion then stops the run. With the error limit raised, the run ends with
``owner: 13581 passed, 167 failed``. The later rounds then fail as well, because of the
cells corrupted in the tool 0 round.

Two more hold-related faults were planted while looking for other gaps. Both were already
caught without the new scenario:

=================================================  ==========================================
Planted fault                                      Result
=================================================  ==========================================
enable term of the take joined by ``||``, so       every scenario: each listed frame replaced
every listed operation is discarded                by a mark
a discard's chain tail linked at step 2 for every  a splice discard never finishes, time-out
discard (``e_step == 3'd2 || e_discard_splice``)
=================================================  ==========================================

We found no other fault in the hold path that the earlier scenarios miss, but the search
was short. Faults that show only while tool 0 is disabled are now reached by the holds wait
scenario.

Five scenarios check the first-tap rule and the free-list order. They grant one list at a
time where the order matters, and two of them aim a grant at a step of the list engine:

=====================  ============================================================================
Scenario               Checks
=====================  ============================================================================
other tap              a repeated first fragment and a covered fragment of tap 2 join the group of
                       tap 0 in list 5, with two marks in list 7; after the group is granted, a
                       covered fragment of tap 2 goes to free list 9 with its mark, and one of
                       tap 0 is a group again
behind free            four uncovered fragments of tap 2 in free list 9, then a
                       covered fragment of tap 0 and two appended fragments of tap 2; the group
                       is held back while any of the four waits, offered within 100 cycles of the
                       fourth grant, and tap 2's fragments leave in arrival order
clear meets load       a group held back by one free frame, then the grant of a second free frame
                       aimed so that its registered cycle is the head load of the next group
                       (the meeting is counted): the group is offered
reused context         a closed context reused while its old free frame waits: the new group is
                       held back until that frame is granted; then the old last free frame granted
                       in the cycle of the new datagram's first free link (counted), and the new
                       group held back by the new free frame
discard last free      an append discarded at the list decision links nothing, and the group
                       waits for the grant of the last free frame with its tool disabled
=====================  ============================================================================

After every scenario the settle step also checks that no context has a free frame waiting
and no list is blocked. In the reclaim scenario the repeated first fragment of tap 3 is
answered by a mark in list 8 and appended to free list 9, which releases three frames.

With these the unit testbench gives ``owner: 18963 passed, 0 failed``. Run on the design
without the two rules, it fails 19 checks, in every one of these scenarios and in the
reclaim scenario. Two faults were planted in a copy of the design and
reverted:

==================================================  ==========================================
Planted fault                                       Result
==================================================  ==========================================
the grant compares the RAM's last frame only,       reused context: the group is offered while
without the pending free link                       the new free frame waits
the clear applied in the grant cycle, not           assertion of rule 20 in an earlier
registered                                          scenario; without it, the block assertion
                                                    in clear meets load; without both, clear
                                                    meets load: list 5 never offered again,
                                                    lists not drained
==================================================  ==========================================

Area and timing
---------------

``flow/ooc.sh npb_owner rtl/owner/files.f 120`` at commits 71e3146 and 27f2dc5, seed 1 (yosys 0.69,
nextpnr-ecp5 0.11, LFE5U-85F speed 8, out of context). LUT sites count LUT4, two per CCU2C
and two per DPR16X4.

==========================================  ======  =====  =======  ======  ======  ======  =========
Run                                         LUT4    CCU2C  DPR16X4  Sites   FF      DP16KD  Fmax
==========================================  ======  =====  =======  ======  ======  ======  =========
before the block RAM rework                 14,284  575    530      16,494  8,631   20      72.3 MHz
block RAMs, lists in distributed RAM        6,857   412    280      8,241   5,520   28      92.5 MHz
plus 64-entry queue and per-tap close       7,228   416    352      8,764   5,547   28      83.7 MHz
notices (71e3146)
plus reclaim lists in two registered        7,235   414    352      8,767   5,578   28      95.1 MHz
steps (27f2dc5)
==========================================  ======  =====  =======  ======  ======  ======  =========

The first two rows were measured with the same flow on the two earlier states of the
rework and are quoted, not rerun here. The 64-entry descriptor queue and the tap sets add 523 LUT sites,
against the budget of 5,000 LUTs per owner, which the owner still misses by far. The target
of 120 MHz is missed as well. The worst path at 71e3146 (11.95 ns, 9.1 ns of it routing)
runs in the lists engine, from ``ready`` through the raw grant and the engine's list view
into the update valid and a write enable of a list field RAM, the same path class as in the
second row. At 27f2dc5 the reclaim lists no longer limit (95.1 MHz); the
worst path (10.5 ns) runs from the engine's action list through the group-end compares, the
stall and the end of the operation into the next operation's list.

Registered update port
~~~~~~~~~~~~~~~~~~~~~~

We then registered the list update port (rule 17) and took the list engine's paths apart
one at a time, running seeds 1 and 2 after each step. The area figures are those of seed 1,
and the synthesis is the same for both seeds.

=========  ====================================================  ======  =====  =======  =====  =====  ==========  ==========
Commit     Change                                                LUT4    CCU2C  DPR16X4  Sites  FF     Seed 1      Seed 2
=========  ====================================================  ======  =====  =======  =====  =====  ==========  ==========
4255294    starting point                                        7,254   416    352      8,790  5,579  90.00 MHz   91.16 MHz
e09d70c    registered update port, frame entry write, bypasses   7,500   416    346      9,024  5,750  84.13 MHz   89.37 MHz
1cd29c9    open groups in RAM, stall off the engine's data       7,217   414    346      8,737  5,700  96.43 MHz   95.25 MHz
be5916d    refill recheck by list, registered marks flag         7,254   414    346      8,774  5,701  98.64 MHz   100.20 MHz
cdf0101    head and tail compares per bypass case                7,306   416    346      8,830  5,701  95.87 MHz   100.59 MHz
f079c93    queue count for ``op_space``, credit message split    7,355   434    346      8,915  5,705  104.46 MHz  102.29 MHz
c6befab    refill recheck of block and engine list only,         7,246   431    346      8,800  5,685  107.57 MHz  104.23 MHz
           group flag compares in parallel
d3942ee    engine reads head marks and link through the grant's  7,248   431    330      8,770  5,685  106.34 MHz  104.76 MHz
           copies
=========  ====================================================  ======  =====  =======  =====  =====  ==========  ==========

Every 120 MHz miss from c6befab on is on the match side. On both seeds the worst path
runs from the fingerprint hits through the lowest-hit pick (a carry chain) into the key RAM
read address (``match.hits`` to ``match.key_ram``, 9.3 to 9.6 ns). The lists module placed
alone at c6befab's predecessor 0c8bf52 reaches 117.36 MHz (seed 1) and 117.88 MHz (seed 2).
Its worst paths there are the engine's stall through the refill-busy select into the step
registers, and the next operation's group read into the group flag taken with it, both
about 8.5 ns. The second was cut at c6befab, and the lists module was not placed alone
again after that.

The lists module synthesized alone takes 2,539 LUT sites at 4255294 and 2,422 at d3942ee. The registered port and its bypasses
cost about 330 sites, which the open-group flags in RAM (364 LUT4 fewer), the head-frame
copy of the prefetch check, the one-hot grant register and the two engine copies of the
head fields more than repay. The credit module grew from 410 to 453 sites for its split
message, so the owner as a whole stays at about 8,800 LUT sites, far above its 5,000.

Merged engine
~~~~~~~~~~~~~

The LUT site count above undercounts distributed RAM. nextpnr packs a DPR16X4 into six LUT
positions (four RAM LUTs and two RAMW LUTs), so the figures below count LUT4, two per CCU2C
and six per DPR16X4, which is the "Total LUT4s" line of nextpnr's utilisation report. With
the match side in block RAM (32 DP16KD), the list side above and the credit message taken
from registered counts, the owner at 34ee2ec packs into 7,980 TRELLIS_COMB and reaches
113.51 MHz on seed 1 and 112.82 MHz on seed 2. Both seeds end in the list engine, at the
refill pick into the head-frame RAM's write data (8.8 ns, 6.3 ns of it routing). The owner
stays above its 5,000 LUTs and below 120 MHz.

Refill pick and list choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At be078c4 the owner missed 120 MHz on both seeds by about 0.5 ns. The worst path ran from
the engine's list through the refill needs and the lowest-set carry chain into the head
frame read of the pick. We changed these paths, rerunning seeds 1 and 2 after each step:

* the refill needs are registered and the pick is made from them a cycle later,
* the free list is chosen beside the next list's one-hot decode instead of in front of it,
  and a grant in the cycle an operation is taken is compared with its group a cycle later,
  which takes the compare off two chained distributed RAM reads,
* the head link write of a one-frame list is resolved in the pending write.

Area is that of seed 1, in LUT positions (LUT4, two per CCU2C, six per DPR16X4, the "Total
LUT4s" line of the placer's report).

=========  =============================================  =========  =====  ==========  ==========
Commit     Change                                         Positions  FF     Seed 1      Seed 2
=========  =============================================  =========  =====  ==========  ==========
be078c4    starting point                                 7,694      3,682  113.51 MHz  112.82 MHz
1aef873    refill needs registered                        7,753      3,702  117.70 MHz  115.01 MHz
14ebf7d    list choice, group flag, head link write       7,707      3,716  117.65 MHz  120.32 MHz
=========  =============================================  =========  =====  ==========  ==========

Seed 2 meets 120 MHz at 14ebf7d and seed 1 misses it by 0.17 ns, on a path in the match
(fingerprint hits through the retry decision and the queue pop into the match result).
Taking the retry's hits from a register removed that path, but the next run reached only
116.01 MHz (seed 1) and 116.85 MHz (seed 2) at 52 more LUT positions, with the worst paths
moved to the engine's frame entry write data and to the input's cell links. That change was
not kept. The owner at 120 MHz on both seeds is therefore not met.

Block RAM ports in the full device
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first place and route of the whole broker (netlist of be078c4), ``core_clk`` reached
70.03 MHz. The worst path (14.28 ns, 11.91 ns of it routing) ran from the crossbar's
``oi_valid`` flop through the input's data beat, the free stack's room and pop decision, the
prefetch and walker grants and the link RAM address mux into the link block RAM, which was
placed 40 columns from the owner's logic. Out of context the owner is compact, so this
chain did not show there. In the full device an owner's 32 block RAMs are spread along the
block RAM rows, so every block RAM input should be at most two LUT levels from a flop.

We counted the LUT levels from a flop or block RAM output (a carry chain counts once, a
distributed RAM read once) to every DP16KD input of the synthesized owner. At the starting
point 21 RAM port groups were deeper than two levels. We changed the following:

* the free stack's pop request is a flop, set from the next values of its conditions, and
  room among the ready cells is judged before the cycle's take, so a pop after a take in a
  full pair starts a cycle later. The pair is then full again two cycles before the next
  take, which comes four beats later at the earliest,
* the free stack's write enable comes from a flop (``stack_push_ready``), its queue head is
  a flop, and the sweep keeps the next cell number in a flop instead of an adder,
* the streamer's link read and the prefetch's wish to read its link are flops, and the read
  address mux is split into two kept halves, so it is two LUT levels from flops,
* the lists engine registers the queue's filled flag and decodes the context write of an
  operation when it enters the queue, so the frame context write enable is two levels from
  the queue counters,
* the match keeps commit phases C0 and C7 as flags beside ``c_phase``, which takes the phase
  decode off the odd interval write enable and the record and interval read addresses.

Simulation assertions compare each new flop with the expression it replaces, and check that
every granted link read finds its own address on the mux and that no stack pop meets a link
write of its address.

==============  ===============  ==============
Link RAM port   Levels before    Levels after
==============  ===============  ==============
read address    9                2
write enable    5                2
write data      3                2
==============  ===============  ==============

The 13 groups left are all in the match: the descriptor queue read address (7 levels, from
the match result through the queue pop), the context key read address (6, the candidate
pick's carry chain), the scan RAM address and data (7 and 6, from the timer job), the even
interval RAM write port (5, from the opening decision at C0), its read address (3, the key
meta read) and the descriptor key write data (3, the row mux of the input). Most of these
would add a cycle inside the match's cycle budget, which leaves 1.9 cycles for IPv6 at full
skew, so they were not changed here.

=========  ==============================================  =========  =====  ==========  ==========
Commit     Change                                          Positions  FF     Seed 1      Seed 2
=========  ==============================================  =========  =====  ==========  ==========
14ebf7d    starting point                                  7,707      3,716  117.65 MHz  120.32 MHz
943138f    link RAM and frame context ports from flops     7,704      3,740  122.59 MHz  118.40 MHz
6d818da    commit phase flags                              7,708      3,742  116.36 MHz  122.65 MHz
=========  ==============================================  =========  =====  ==========  ==========

Out of context the owner neither gains nor loses overall. Its worst paths at both commits
run in the lists engine's grant and list choice, and one seed of each misses 120 MHz. The
whole broker has not been placed and routed with these changes.

Logic depth on four seeds
~~~~~~~~~~~~~~~~~~~~~~~~~

At 08af884 only seed 2 of seeds 1 to 4 met 120 MHz. The failing paths had nine LUT levels
and about 6.2 ns of routing, in the list engine's next-list choice, its stall and the
prefetch pick. An estimate of the arrival time at every endpoint of the synthesized
netlist showed about a dozen such path classes across the list engine, the match and the
release. We took them apart without changing a match period or the grant latency:

* the list engine takes an append's list from registers and moves it to the free list a
  cycle after a closing grant (rule 14), compares group closes and head and tail positions
  per bypass case, computes ``op_space`` for both outcomes of the push, waits for a head
  entry on last cycle's loaded flag, lets the walker and the refill read address follow the
  registered pick, picks prefetches from registered needs, and keeps the refill arrival in
  a flop,
* the match registers the key row compare as 2-bit equalities, the remaining hits and both
  metas, ends a pick without hits in ``K_DONE``, ORs the exclusive state writes, writes
  each fingerprint row into the row 3 slice only, and reads the descriptor queue's next
  entry in every cycle that can end with a pop,
* the head copies' address follows the raw grant, and ``ready`` gates only what the grant
  does,
* the streamer compares its read count with the last word's index.

``flow/ooc.sh npb_owner rtl/owner/files.f 120``, LUT positions of seed 1:

=========  =========  =====  ==========  ==========  ==========  ==========
Commit     Positions  FF     Seed 1      Seed 2      Seed 3      Seed 4
=========  =========  =====  ==========  ==========  ==========  ==========
08af884    7,708      3,742  116.36 MHz  122.65 MHz  119.40 MHz  118.32 MHz
7c39564    7,742      3,707  126.60 MHz  123.18 MHz  128.73 MHz  122.07 MHz
e2210d5    7,718      3,722  126.79 MHz  128.40 MHz  123.21 MHz  124.35 MHz
7ee1025    7,692      3,722  128.22 MHz  124.16 MHz  125.88 MHz  131.10 MHz
32952cb    7,698      3,722  128.37 MHz  125.96 MHz  124.33 MHz  132.68 MHz
=========  =========  =====  ==========  ==========  ==========  ==========

From 7c39564 on every seed meets 120 MHz. At 32952cb the owner has 10 fewer LUT positions
than at 08af884, and its slowest seed reaches 124.33 MHz. The worst paths left run from the
engine's step into the frame entry write data, from the hits through the row 3 pick into
the key RAM address and from the free view through the opening's decode into the open
flags, with four to eight LUT levels and about 6 ns of routing. A one-hot of the free view
took that decode away for 0.9 MHz on two seeds but 163 more LUT positions, and was
reverted. The out-of-context run does not time paths from input ports, so the path
from the crossbar's grant through the head copies' address is not in these figures.

The new simulation assertions (exclusive state writes, the queue successor, the remaining
hits register, no group update in a grant's cycle, every pop with its read) were each seen
to fail on a fault planted in a copy of the design outside the repository. Reading the IP
version from the queue output after a key retry, instead of from the registered meta, fails
the burst scenario. Two further checks, on an append at the head and on a grant after an
append's step 3, could not be made to fire by a planted fault and were replaced by the
argument in the text.

Match endpoints of the full device
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the place and route of the whole broker at 3820ef9 (run 12, ``core_clk`` at 90 MHz),
these match endpoints missed or nearly missed ``core_clk`` on some seeds: the clock enable
of ``acc_start`` (-1.69 ns), the clock enable of ``hits`` (-0.48 ns), the data input of
``open_flags`` (-0.08 ns), and the enable of ``job_kind`` and the data input of
``scan_index`` (+0.05 and +0.22 ns). An owner spreads over about 80 by 20 tiles there, and
routing is 60 to 70% of each of these paths, so we cut logic levels at each endpoint, above
all on the clock enables. The causes were:

* the interval accumulators (``acc_start``, ``acc_end``, ``touched``, cover and overlap)
  were updated from the pair compares in the same cycle, so each enable carried the 13- and
  14-bit carry chains and the mask select by pair index,
* the top hit slice was loaded only at the fire, whose condition reads ``head_seen`` and
  ``c_phase``, and every slice was cleared only after the hit check,
* an opening set its open flag through the decode of ``chosen``, which waits for the free
  view, the match select and the victim select,
* the job's context and kind were loaded only when the scan found a context due, so their
  enables waited for the age subtraction and compare, and ``scan_index`` chose its next
  value by the same decision.

We changed the following, keeping every commit phase and match period:

* the interval pairs are read a cycle earlier, pair 0 at H. ``c_kctx`` follows the
  candidate in every phase but C0, so it names a matched context in the handover cycle.
  Only an opening can follow a pick at once or wait in C0, and its pairs are ignored. Each
  pair is compared at C1 to C4, and the registered results are taken from C2 to C5 with a
  mask that shifts by a pair a cycle,
* the top hit slice is loaded in every idle cycle (``fp_row`` is 0 there), a pick clears
  its hit without the hit check, and the candidate and its row count are taken at every
  pick,
* only an opening of a free context sets an open flag, from the decode of ``first_free``
  and an enable kept apart from ``c0_go``. A reclaim victim's flag is already set, because
  a reclaim needs every flag set in the free view of the cycle before, and no close falls in
  the cycle before a C0 that goes (rule 8),
* ``job_index`` and ``job_kind`` are loaded in every scan cycle, and ``scan_index`` is
  set from ``job_index`` while a job is pending.

The pipeline model reads the record and its interval at C0. Reading the intervals from H
instead returns the same data, since only C7 writes them and H follows C7 (rule 3), so the
model was not changed.

Levels are the longest chain of LUT4 and CCU2C cells from a launching flop, in the
broker netlist of ``flow/synth.sh`` (the worst of the four slices) and in the owner netlist
of ``flow/ooc.sh``. The broker netlist after the change is that of 49103a8, whose logic is
that of b8cda3c.

==================================  ==========  ==========  ==========  ==========
Endpoint                            Broker,     Broker,     Owner,      Owner,
                                    f6fad7c     49103a8     f6fad7c     b8cda3c
==================================  ==========  ==========  ==========  ==========
``acc_start``, enable / data        11 / 11     2 / 2       10 / 11     2 / 2
``acc_end``, enable / data          11 / 11     2 / 2       10 / 11     2 / 2
``touched``, cover, overlap enable  10          0 to 1      9 to 10     0 to 1
``hits``, enable                    6           3           7           3
``open_flags``, enable / data       none / 8    5 / 4       none / 8    5 / 4
``job_kind``, ``job_index`` enable  13          2           13          2
``scan_index``, data                13          4           13          4
``candidate``, enable               6           1           4           1
==================================  ==========  ==========  ==========  ==========

The new compare flags take 8 or 9 levels, most of them carry chain, and each drives one flop.
The age compare still reaches ``job_pending``, ``scan_valid`` and ``scan_read_valid`` in 12
or 13 levels, and ``job_kind``'s data input in 11. The broker netlist has 408 LUT4 fewer
(43,756), 6 CCU2C and 288 flip-flops more, and ``scripts/check_slices.py`` passes on it.
Out of context, on seeds 1 to 4:

=========  =========  =====  ==========  ==========  ==========  ==========
Commit     Positions  FF     Seed 1      Seed 2      Seed 3      Seed 4
=========  =========  =====  ==========  ==========  ==========  ==========
f6fad7c    7,698      3,722  128.37 MHz  125.96 MHz  124.33 MHz  132.68 MHz
325ac53    7,835      3,794  128.55 MHz  128.97 MHz  127.89 MHz  127.45 MHz
b8cda3c    7,679      3,794  128.73 MHz  122.03 MHz  133.56 MHz  131.39 MHz
=========  =========  =====  ==========  ==========  ==========  ==========

At 325ac53 the open flags were set from separate decodes of the free view and the victim,
which cost 138 LUT4. The worst path of seed 2 at b8cda3c is the row 3 pick from
``hits_top`` into the key RAM address (8.19 ns, 5.58 ns of it routing), which was also
seed 2's worst path before. The whole broker has not been placed and routed with these
changes.

The new simulation assertions (the C1 and early phase flags, no meta read at H, the
candidate's context in ``c_kctx`` at a matched H, no matched commit waiting in C0, an empty
mask after C5) were each seen to fail on a fault planted in a copy of the design outside the
repository. An assertion that a reclaim victim's flag is set could not be made to fire by a
planted fault and was replaced by the argument above.

Opening writes and notice queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 18 of the full-size place and route missed ``core_clk`` on seed 3 by 0.19 ns, from the
registered free view ``any_free`` through ``c0_go`` and ``chosen`` into the write address of
the even interval RAM (the key meta). The same cone reached the state RAM and the scan RAM
with 0.12 and 0.14 ns to spare. An opening now writes its state, meta and opening time at
C1 from ``c_ctx``, so all three addresses come from registers. The commit registers of C0
(``c_ctx``, ``c_open``, ``c_reclaim``, ``c_prev_state`` and the key row counters) load in
every C0 cycle and no longer wait for ``c0_go``. The pipeline model writes them at C1 as well
(protocol model notes, Pipeline model). Between C0 and C1 only the scan reads the
state and opening time, and rule 7 covers what it sees there.

Seed 4's worst path ran from the notice queue's distributed RAM through the taps left in the
head entry into the read pointer (0.20 ns to spare). An entry now carries a flag for a single
tap, set at its push, and after the first notice of an entry the remaining taps are kept in
registers, so the read pointer is one LUT behind the RAM. The notices leave in the same
cycles as before, and an assertion compares the last-tap decision with the taps left. The
queue's write data no longer waits for ``op_space``, which only the C7 push needs.

Seed 2's worst path was the route of ``tick_us`` into owner 0's microsecond counter
(10.80 ns with no logic). Each owner now registers the strobe once.

Run 19 left two owner paths within 0.9 ns of the period: the group end of a grant
(``release_group_end``, 0.51 to 0.87 ns to spare on every seed) and the lists' pending entry
(``p_entry``, 0.46 ns on seed 3). The group end is now combined from three registered parts
behind the grant (the list holds one frame, marks follow the head, the next frame starts a
group), so the last AND sits between those registers and the release's descriptor, which
takes it in the same cycle as before. The record half of the pending entry is read only
with its record flag, which only a refill and the link of a list's first frame set, so it
is taken from those two alone and no longer passes the tail record bypass and the action
select. An assertion checks that no other update sets the flag.

The head marks and head link had one copy each for the grant and the engine since d3942ee,
whose read address followed the raw grant. The out-of-context runs do not time that path,
and in run 21 of the full-size place and route it failed core_clk by 0.76 ns on seed 4, from
the crossbar's grant register 29 columns away through the shared copy's address, the link
bypass and the action select into the pending entry. Each field now has a copy read at the
engine's list, like the head frame and the tail fields, which costs 16 DPR16X4 per owner.
The engine still waits for a cycle without a grant before a mark or an append at the head,
so the list behaviour is unchanged, and the check of the engine's head copies now runs in
grant cycles too.
