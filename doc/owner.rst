Owner engine
============

Each slice has one owner engine (``npb_owner``, ``core_clk``). It writes every redirect
frame into its 32 KB buffer as it arrives, matches the frame to a datagram context, updates
the context's received ranges and then either holds the frame or puts it into one of its
20 release lists. The crossbar grants the heads of those lists, and the owner streams the
granted frame out of its cells.

The engine is split into six modules:

=========  =====================  ==========================================================
Module     File                   Contents
=========  =====================  ==========================================================
owner      npb_owner.sv           buffer and cell-link RAMs, wiring, counter strobes
input      npb_owner_input.sv     cell writes, key extraction, match descriptors
match      npb_owner_match.sv     descriptor queue, fingerprint and key match, commit,
                                  context records, intervals, timer scan, notices
lru        npb_owner_lru.sv       reclaim order of lingering and released contexts
lists      npb_owner_lists.sv     frame entries, release lists, marks, open groups, grants,
                                  head refill and head prefetch bookkeeping
release    npb_owner_release.sv   streamer, head prefetch reads, expiry walker
free       npb_owner_free.sv      free cell stack, sweep
credit     npb_owner_credit.sv    credit return bus, first-fragment reserve
=========  =====================  ==========================================================

``npb_owner_pkg.sv`` holds the layouts below, ``npb_owner_ram.sv`` and
``npb_owner_lutram.sv`` the two RAM styles.

Ports
-----

The ports are those of the interface note (Owner input, Owner release lists, Credit returns
and reserve, Context notices, Configuration). In addition:

==============  =====  =====  ===============================================================
Port            Dir    Width  Use
==============  =====  =====  ===============================================================
OWNER_ID        param  int    owner number, sent in the owner field of released descriptors
ready           out    1      the sweep after reset has finished
ol_head_words   out    180    list ``L`` at bits ``9L+8 : 9L``
stat_event      out    16     owner counters 0 to 13 of the interface note, bits 14 and 15 zero
==============  =====  =====  ===============================================================

The owner accepts nothing while ``ready`` is low: input beats, grants and reserve requests
are ignored. ``cfg_tiny_threshold`` is not used, because the parser's ``tiny_hint`` is the
owner's tiny flag.

Storage
-------

Block RAMs
~~~~~~~~~~

=============  ===========  ======  ============================================================
RAM            Size         DP16KD  Contents
=============  ===========  ======  ============================================================
buffer         4096 x 72    16      cell ``c`` at words ``4c`` to ``4c+3``, bits 63:0 frame bytes
cell links     1024 x 18    1       per cell, see below
keys           512 x 36     1       context ``k`` at rows ``8k`` to ``8k+7``
frame entries  1024 x 36    2       per frame, indexed by its first cell, see below
=============  ===========  ======  ============================================================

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

The key of a context is 288 bits in nine 32-bit slots, row ``r`` being bits ``36r+35 : 36r``.
For IPv6 the slots are the source address (0 to 3), the destination (4 to 7) and the
Fragment header's Identification (8). For IPv4 they are the source (0), the destination (1)
and the Identification (2, upper 16 bits zero). The version bit and the Next Header of the
Fragment header (IPv4: the protocol) are kept per context in a small distributed RAM. An
IPv4 key check reads rows 0 to 2, an IPv6 one rows 0 to 7.

Distributed RAMs and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  ================================================================
Store               Size       Contents
==================  =========  ================================================================
descriptor queue    16 x 383   one entry per frame: key, Next Header, fingerprint, start and
                               end unit, flags, length, tap, tool, first cell
context record      64 x 89    tool, first tap, opener tap and reserve flag, held chain head
                               and tail, tail frame record, last-fragment flag and end,
                               untracked flag, fingerprint
intervals           64 x 216   eight intervals of start (13 bits) and end (14 bits) in 8-byte
                               units, end zero when unused
key meta            64 x 9     IP version, Next Header
open time           64 x 17    microsecond count at opening
reclaim links       2 x 64x6   next and previous context in the reclaim lists
open group          64 x 15    list and last frame of the context's newest group
head prefetch       32 x 50    per list: second cell, link spare bits and flow hash of the head
state, fingerprint  registers  64 x 3 and 64 x 30, read in parallel by the match
group flags         registers  64 open flags and 64 x 10 group tails, compared at each grant
list registers      registers  per list: head marks, head frame, its entry and words, load and
                               prefetch flags, tail frame, tail record, tail marks
==================  =========  ================================================================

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

A descriptor goes through a fingerprint stage, a key stage and a commit stage:

======  ===============================================================================
Stage   Work
======  ===============================================================================
F       compare the queue head's fingerprint (registered when the head arrives) with the 64
        context fingerprints
K       for each hit, lowest first: read the key rows, compare them and the key meta
C0      pick the context: the matched one, else the lowest free one, else the reclaim
        victim; a new context gets its fingerprint, state, meta and opening time, and its
        key rows are written from C1 on, one row a cycle
C1      read the context record and intervals; a reclaim sends its close notice
C2      compare the fragment's units with the eight intervals
C3      merge the touched intervals, flags
C4      completion, new intervals, new state, list operation, credits, notice
C5      write the record and intervals, push the list operation, return credits, count
======  ===============================================================================

The key stage reads one row a cycle and decides two cycles after the last row, so it takes
``R + 4`` cycles per candidate from the fingerprint stage, with ``R`` = 3 rows for IPv4 and
8 for IPv6. A fragment starts its fingerprint stage in C1 of the fragment ahead, so without
collisions a fragment is committed every 7 cycles (IPv4) or 12 cycles (IPv6). The shortest
fragments take 10 beats (IPv4, 64-byte frame) and 12 beats (IPv6, 74-byte frame) on the
input, so the pipeline keeps up with back-to-back minimum fragments. The unit testbench
sends 320 minimum fragments back to back and finds the last one committed 26 cycles after
its last beat, with at most 7 descriptors queued.

The descriptor queue holds 16 frames. Extra time comes from fingerprint collisions (each
further hit costs ``R + 4`` cycles), timer jobs (three cycles, only between commits) and a
full list operation queue. Sixteen entries cover 160 cycles of IPv4 minimum frames at full
rate. An overflow loses a descriptor and its cells, and is caught only by a simulation
assertion.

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
released, lingering,     covered (``tool_valid`` and the context's    same
untracked                tool): a group of one frame in ``(tool,
                         tap)``; otherwise a mark in ``(D0 tool,
                         tap)`` with ``tool_valid`` and an append;
                         open notice
=======================  ===========================================  ===========================

An append puts the frame at the end of the context's newest group while that group has an
entry not yet granted, and otherwise into the free list of the context's tool. A fragment
that hits a lingering context counts as late. A released context becomes lingering when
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

List operations, one at a time from a 4-entry queue. Each step is computed from registers
in one cycle and applied in the next, and an operation starts in the cycle after the last
one ended:

===========  ===================================================================  ======
Operation    Steps                                                                Cycles
===========  ===================================================================  ======
mark         count one mark behind the tail, or ahead of an empty list's head     2
hold         write the frame entry, link it behind the chain's tail               2 or 4
enqueue      write the frame entry, link it behind the list's tail                4
splice       write the first fragment, link it behind the chain, link the chain   6
             behind the list's tail
append       write the frame, read the group's open flag and list, find where     6, or
             the group's last frame lies, then link the frame behind it (at the    about 11
             tail, at the head from the head copy, or inside the list by reading   inside
             and rewriting the last frame's entry) or enqueue it in the free list  a list
free chain   hand an expired chain to the walker                                  2
===========  ===================================================================  ======

The per-list registers are written through one update port per cycle, taken in this order:
the grant of the cycle before, refill data, an operation's action. A list's head entry is
loaded from the frame RAM (refill) and its prefetch (second cell, spare bits and flow hash)
is read from the link and buffer RAMs; only then is the head offered in ``ol_head_valid``.

Release output
~~~~~~~~~~~~~~

The owner takes the head from registers in the grant cycle, so the descriptor leaves the
owner three cycles after the grant cycle and the frame's words follow without a gap. A mark
leaves two cycles after the grant. The interface note allows 8 cycles; the specification's
bus budget for 530-byte full skew asks for at most 6 from grant to bus, registers included.

The streamer reads one word a cycle. A cell's link is read with its first word and arrives
two cycles later, before the cell's last word, and the cell is freed after its last word is
read. The frame's cells are returned to its source's pool (or free the reserve) after its
last cell.

Timers, reclaim and expiry
--------------------------

A scan reads one context each cycle and checks it the next. A due context stops the scan
and becomes a job, which runs between commits, checks the context again and closes it:

* holding, open for ``HOLD_TIMEOUT`` microseconds: the chain goes to the walker, which frees
  each frame's cells and returns them to its source (``HOLD_EXPIRED_FRAGMENTS``), and the
  opener's context credit is returned (``HOLD_EXPIRIES``);
* released, lingering or untracked, open for ``REASM_TIMEOUT``: close notice,
  ``REASSEMBLY_CLOSES``.

Reclaim keeps two lists of contexts, lingering and released or untracked, each ordered by
the commit of their last fragment. The victim is the head of the lingering list, else the
head of the released list; a holding context is in neither list.

Credits and reserve
~~~~~~~~~~~~~~~~~~~

Cells and context credits are added per source into counters and sent round robin over the
sources, at most 63 cells and one context per message. The reserve is granted to one
requester at a time, the lowest source first; a request in the cycle the reserve is freed is
granted. A fragment with ``uses_reserve`` returns no context credit and frees the reserve
when its cells are freed.

Hazard rules
------------

These are the stalls and bypasses of the design. A Murphi model of the pipeline should
have exactly these and no others.

===  =========================================================================================
#    Rule
===  =========================================================================================
1    Fragment ``n+1`` enters the fingerprint stage no earlier than C1 of fragment ``n``, so it
     sees a context that ``n`` opened or reclaimed.
2    The key rows of a context opened at C0 are written from C1, one row per cycle in row
     order; a key check reads its first row no earlier than C2 and one row per cycle, so every
     row is read after it is written.
3    Commits do not overlap: C0 of ``n+1`` follows C5 of ``n`` and the end of its key writes.
4    The context record and intervals are written at C5 and read at C1 of the next commit or
     by a job. No bypass is needed, since rule 3 orders them.
5    A job never overlaps C0 to C5, except that a commit stalled in C0 for want of a context
     lets a job run. At the handover the matched context is checked to be still in use; if a
     job closed it after the match, the fragment opens a new context.
6    The free context is chosen from a one-cycle-old view of the states; every state change
     is at least one cycle ahead of a C0. Reclaim-order commands take effect one cycle late
     and are at least two cycles ahead of the next victim choice.
7    List operations run in commit order; a commit waits in C5 while the operation queue is
     full. An expiry's chain is walked only after the operations queued before it.
8    A grant is answered from the list registers in its own cycle and the list is updated in
     the next cycle; the engine applies no action on the granted list in either cycle.
9    An engine step is computed from registers in one cycle and applied in the next. It is
     computed again when, in the cycle between, a grant or refill wrote its list or the grant
     of its group's last frame closed the group.
10   One list update per cycle: grant, then refill data (which waits one cycle behind a
     grant), then the engine.
11   The engine does not act on a list while a refill of that list is in flight, and no
     refill of the list the current operation works on is issued. An append inside a list
     blocks refills of that list from reading the last frame's entry to rewriting it.
12   An append reads its group's flag at its first step; a grant of the group's last frame
     before the append links the frame clears it, and the frame goes to the free list.
13   A head is offered for a grant only with its entry loaded and its prefetch done. A grant
     takes the buffer port from the prefetcher, which drops its work and starts again later.
14   A freed cell joins the stack only after its link was read, and the stack is read only
     when no freed cell waits.
===  =========================================================================================

Meeting points
--------------

================================================  ==============================================
Meeting                                           Outcome
================================================  ==============================================
Two fragments of one context                      committed in arrival order, the second sees
                                                  the first (rules 1 to 4)
Timer job and a fragment of that context          job before the handover: the fragment finds
                                                  the context closed and opens a new one; else
                                                  the fragment first
Reclaim and later fragments of the victim         the victim is closed at C0; they open a new
                                                  context
Grant of a group's last frame and an append       same cycle or earlier: the frame goes to the
                                                  free list; an append linked earlier moves
                                                  the group's end
Grant and a refill or prefetch of the same list   cannot meet: only loaded, prefetched heads
                                                  are offered
Streamer, prefetch, stack and walker on the       streamer, stack pop, prefetch, walker; the
link RAM read port                                streamer never waits
Reserve request and reserve free                  the free counts first
Context credits of one source in one cycle        both counted
================================================  ==============================================

Decisions
---------

* Both timeouts count from the context's opening, in ``tick_us`` microseconds.
* The last-fragment time is the time of the context's most recent fragment. Reclaim order
  is kept as the order of those commits, which also breaks ties within a microsecond.
* An open notice carries the tap of the first fragment being processed, which for a second
  first fragment is its own tap. A close notice carries the datagram's first tap.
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

* Fingerprint collisions slow the key stage by ``R + 4`` cycles per extra hit. The fragment
  key of the specification is fixed and public and the Toeplitz hash is linear, so colliding
  datagrams are easy to craft. Enough of them overflow the descriptor queue, which the design
  does not survive.
* The descriptor queue, the free stack and the mark counts are protected by simulation
  assertions only.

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
reclaim                64 contexts, the lingering one first, then the oldest released one, a
                       touched one moved behind, a holding one skipped; notices in order
expiry                 hold expiry of three taps' fragments and a 48-cell frame, the mark of a
                       stale placeholder, credits held until the expiry and then all returned
reserve                grant, refusal while busy, release after the frame, two requests at once,
                       no pool credit for reserve frames
untracked              nine disjoint intervals, later fragments keep releasing, no late
                       fragments, closes at the reassembly timeout
positions              appends at the head, inside and at the tail of a list, with a mark
                       between two groups
rate                   320 minimum IPv4 and IPv6 fragments back to back, 96 reclaims, groups in
                       arrival order in every list
end of run             every cell handed out and freed once; credits, fragments in and out
                       conserved
=====================  ============================================================================

Not covered by the unit testbench: reset in mid-traffic, the hold expiry of a chain while
one of its frames is mid-walk at a reset, and mark counts near the limit.
