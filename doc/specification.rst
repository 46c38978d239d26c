Specification
=============

The broker is four identical slices on one LFE5U-85F. Slice ``i`` receives tap ``i``,
parses and hashes every frame, and sends it over a 4x4 crossbar in one of two credit
classes. An unfragmented frame travels in the release class straight to the tool port
that the tool map gives its flow. A fragment travels in the redirect class to the owner
slice picked by its fragment hash. The owner keeps one context per datagram, holds early
fragments until the first fragment names the flow, and then releases them, in the release
class, to the flow's tool port in the flow's order. Four tool ports transmit on RGMII.

This note states what the design does, as seen at the pins, the registers and the
internal streams, and derives its sizes and limits. Field layouts, register addresses and
stream signals are in the interface note, and sections of that note are cited by title.
Every number a testbench needs is given once, here or there.

Clocks
------

============  ==========================  ================================================
Clock         Frequency                   Source
============  ==========================  ================================================
rx_clk[i]     125 MHz, within 100 ppm     RXC of tap PHY ``i``
tx_clk        125 MHz                     PLL from the 25 MHz oscillator
core_clk      90 MHz                      PLL from the same oscillator (25 x 18 / 5)
spi_sclk      up to 20 MHz                host
============  ==========================  ================================================

``tx_clk`` and ``core_clk`` come from one oscillator, so the tool ports and the core have
no drift between them. Each tap drifts on its own. A tool port's share of the traffic is
measured at ``tx_clk``, so a tap running 100 ppm fast that sends everything to one tool
exceeds that tool's rate by 100 ppm.

Every signal that crosses between these clocks goes through one of the structures below.
The full-size flow lists every crossing of the routed design by its destination register
and checks its delay against the shorter of the two periods (runs/pnr).

==============================  ======================  =====================================
Crossing                        Per instance            Structure
==============================  ======================  =====================================
Frames, tap to core             one per tap             ``npb_async_fifo``, Gray pointers
                                                        through two-flop synchronizers
Frames, core to tool            one per tool            the same FIFO, read side in ``tx_clk``
Counter events and byte         one per tap and tool    ``npb_event_cross``, counts and an
amounts                                                 accumulator handed over by a toggle
Tag settings, core to tool      one per tool            ``npb_word_cross``, a 68-bit word
                                                        held through a four-phase handshake
SPI accesses                    one                     level handshake with held address
                                                        and data in ``npb_spi``
Status bits (link, clock,       per bit                 two-flop synchronizers (``npb_sync``)
ready, tx up)
Resets                          per domain and copy     ``npb_reset_sync`` and the pair
                                                        reset of each FIFO (``npb_pair_reset``)
==============================  ======================  =====================================

Tap receive MAC
---------------

The receive MAC samples RXD and RX_CTL on both edges of its own RXC (rx_clk domain).
RX_DV is RX_CTL on the rising edge, RX_ER is RX_CTL on the rising edge xor the falling
edge. While RX_DV is high the MAC strips the preamble and the SFD (0xD5) and collects the
frame from the destination address to the FCS. The frame length ``L`` counts those bytes.
An SFD is accepted after any number of preamble bytes, none included. After its reset the
MAC waits for RX_DV low, so it never starts inside a frame. The bytes pass the input
registers at the pins and one more register stage before the MAC acts on them.

Each frame is checked when RX_DV falls, and a frame that fails is dropped whole and
counted once, by the first check that applies in this order:

#. RX_ER asserted anywhere in the frame (``RX_ERRORS``),
#. ``L`` above 2,000 bytes (``RX_GIANTS``), of which the MAC stores only 2,000,
#. ``L`` below 64 bytes (``RX_RUNTS``),
#. a bad FCS (``RX_FCS_ERRORS``),
#. tap disabled in ``CONTROL`` or core not ready at the SFD, receive FIFO closed before
   the frame's last word is written, or no room in it for the next word
   (``RX_FIFO_DROPS``).

A good frame is written into the receive FIFO (512 words of 72 bits), and the write
pointer is published when its last word is written, one rx_clk cycle after the MAC sees
RX_DV fall. So the parser sees only whole good frames (interface note, Receive FIFO
output). ``RX_FRAMES`` and ``RX_BYTES`` count them, FCS included. A frame cut by a reset
of the tap's rx_clk domain is counted in ``RX_CUT_FRAMES`` instead (Drop points, Tap
accounting).

Between frames (RX_DV and RX_ER low) the PHY sends in-band status on RXD. Bit 0 is link
up. The MAC reports it in ``STATUS`` bits 11:8 and counts every up-to-down transition in
``RX_LINK_DOWNS``. Only 1000 Mb/s operation is supported.

Events of the rx_clk domain reach the statistics block through a crossing in the MAC, so
a counter is updated within a few microseconds of its event, or when RXC returns if it
stopped within a few cycles of the event. ``RX_FRAMES`` is counted in core_clk from the
frame's commit, within eight core_clk cycles, and needs no RXC after the commit.

Parser and hashes
-----------------

The parser reads whole frames from its receive FIFO into its frame store, counts them in
``FRAMES_IN`` and parses the headers in ``core_clk``. It never forwards a partial frame.

Headers
~~~~~~~

The FCS is never part of the frame where a header, or the four transport bytes of the
ports (Flow hash and tool), must lie inside the frame or end within it, although ``L``
counts it.

* Up to two VLAN tags are skipped, each with TPID 0x8100 or 0x88A8, in either position.
  After two tags the next EtherType is taken as it is, so a third tag makes the frame
  non-IP.
* IPv4 (EtherType 0x0800) needs version 4, a header length of at least 20 bytes and the
  whole header, options included, inside the frame. A datagram is fragmented when MF is
  set or the offset is not zero. Its first fragment has offset 0.
* IPv6 (EtherType 0x86DD) needs version 6 and the 40-byte header inside the frame. The
  parser walks the extension headers Hop-by-Hop (0), Routing (43), Fragment (44),
  Destination Options (60), Authentication (51, length ``(n+2) x 4``), Mobility (135),
  HIP (139) and Shim6 (140), one per cycle. The walk stops at the first other value (the
  upper-layer protocol), or at a Fragment header with a non-zero offset.
* The walk is bounded. A seventh extension header, or one that would end beyond byte 256
  of the frame (counted from the destination address) or beyond the end of the frame,
  stops it. Such a frame is counted in ``IPV6_CHAIN_LIMIT``. It is hashed on its
  addresses and on the Next Header value where the walk stopped, with both ports zero,
  and it is handled as unfragmented unless the rule below makes it a first fragment.
* An IPv6 datagram is fragmented when the walk meets a Fragment header with a non-zero
  offset or M set. An atomic fragment (offset 0, M clear) is walked over and the frame is
  unfragmented. Only the first Fragment header of a chain counts.
* A frame whose walk stops at the bound after it has passed a Fragment header with
  offset 0 and M set is a first fragment. Passed means that the Fragment header was one of
  the first six extension headers and ended within byte 256 and within the frame. The
  fragment fields, the fragment hash, the owner and the fingerprint come from that Fragment
  header as for any first fragment, and the frame is admitted and sent to its owner like
  one, so its later fragments reach the same tool. Its protocol is the Next Header value
  where the walk stopped, which is an extension header, so only the ``TINY_THRESHOLD``
  test can set its tiny hint. A frame that reaches the bound before such a Fragment
  header is unfragmented. A Fragment header that is itself the seventh header or ends
  beyond byte 256 or the frame is not taken, whatever its offset and M flag, so the frame
  is unfragmented and counted in ``IPV6_CHAIN_LIMIT``.
* A frame with any other EtherType, or an IP frame too short for its header, is non-IP
  (``NON_IP``).

Flow hash and tool
~~~~~~~~~~~~~~~~~~

The flow hash is the Toeplitz hash with the host's 352-bit key (interface note, Register
map, for the bit order) over one of these tuples, fields in network byte order:

=================  ============================================================  =====
Frame              Tuple                                                         Bits
=================  ============================================================  =====
IPv4               address A, address B, protocol, port A, port B                104
IPv6               address A, address B, protocol, port A, port B                296
non-IP             MAC A, MAC B, EtherType after the VLAN tags                   112
=================  ============================================================  =====

For input bit ``j`` (bit 0 is the most significant bit of the first tuple byte) that is
set, the 32 key bits ``K[j]`` to ``K[j+31]`` are xored into the result, ``K[j]`` into
result bit 31.

* The pair is sorted so that both directions of a connection hash alike. A and B are the
  source and destination, with their ports, unless the source is greater than the
  destination as an unsigned big-endian number, or they are equal and the source port is
  greater. Then addresses and ports are swapped together. MAC addresses are sorted the
  same way.
* The protocol is the IPv4 protocol field, or for IPv6 the Next Header value at which the
  walk stopped.
* Ports are taken for TCP (6), UDP (17) and SCTP (132) when the first four transport bytes
  are in the frame. Otherwise both ports are zero and stay in the tuple.
* A first fragment is hashed as an unfragmented frame. A later fragment has no flow hash.

The tool is ``TOOL_MAP[flow_hash[7:0]]``.

Fragment hash, owner and fingerprint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fragment hash uses the same Toeplitz rule with the host's 352-bit fragment key
(``FRAG_KEY0`` to ``FRAG_KEY10``, whose power-up value is the reset value of the flow key)
over an unsorted tuple:

======  ====================================================================  =====
Frame   Tuple                                                                 Bits
======  ====================================================================  =====
IPv4    source, destination, protocol, identification (16 bits)               88
IPv6    source, destination, Next Header of the Fragment header,              296
        identification (32 bits)
======  ====================================================================  =====

The Next Header of the Fragment header is the same in every fragment of a datagram, so
all of them reach one owner. The owner is ``frag_hash[1:0]`` and the fingerprint
``frag_hash[31:2]``. A commit of the flow key or map never moves a datagram between
owners. A commit that changes the fragment key does (Fragment key, below).

Fragment key
~~~~~~~~~~~~

With the public power-up key anyone on the monitored link can solve the linear hash for
identifications whose fingerprints share the table's tag bits (fingerprint bits 2:0) or
collide in full at one owner. A parser whose searched tables all share the tags falls to
1.07 Mframe/s (parser note, Crafted identifications). So the host writes a random key,
which the registers never return. For a key drawn uniformly the Toeplitz hash is a
universal family. For any two distinct tuples the difference of their hashes is the key
matrix applied to a non-zero vector, which is uniform over 32 bits. The three tag bits
therefore agree with probability 1/8 and the 30 fingerprint bits with 2^-30, whatever
tuples the sender chooses, and the owner of a datagram is equally unknown to the sender.

A commit that changes the fragment key in traffic moves every open datagram to another
owner and fingerprint:

* Later fragments of a datagram begun before the commit miss its context and open a
  holding context at the new owner. These can take a tap's whole pool there, so for up to
  ``HOLD_TIMEOUT`` after the commit fragments of that tap, including those of datagrams
  begun after it, can be refused at admission. Every refusal is counted
  (``ADMISSION_DROPS_OWNERk``, ``CONTEXT_REFUSALS``), and the holding contexts expire as
  usual (``HOLD_EXPIRIES``, ``HOLD_EXPIRED_FRAGMENTS``).
* Contexts opened under the old key are not cleared. They are never matched by a
  fragment hashed under the new key, except when owner and all 30 fingerprint bits agree,
  and each one closes at its own timeout.
* Datagram table entries made under the old key stay until their contexts close. A later
  fragment hits one only when all 30 fingerprint bits agree, and the hit is answered as any
  stale entry, with a placeholder that its owner releases as an empty group.

Without loss, the key is changed this way: clear the tap enables in ``CONTROL``, wait
``REASM_TIMEOUT`` so that every context closes, write ``FRAG_KEY0`` to ``FRAG_KEY10``,
write ``COMMIT``, and set the tap enables again.

Fragment fields
~~~~~~~~~~~~~~~

* The payload length of a fragment is the IPv4 total length less the header length, or
  the IPv6 payload length less the extension headers up to and including the Fragment
  header.
* A fragment covers the 8-byte units from ``offset`` to ``offset + ceil(payload / 8)``,
  end excluded. Ranges, overlaps and duplicates are judged in these units.
* The tiny hint is set for a first fragment that holds fewer transport bytes than the
  fixed header of its protocol (TCP 20, UDP 8, SCTP 12, ICMP 8, ICMPv6 8, and none for
  other protocols), and for a fragment with M set whose payload is
  below ``TINY_THRESHOLD`` when that register is not zero.

Routing and admission
~~~~~~~~~~~~~~~~~~~~~

An unfragmented frame (``UNFRAGMENTED``) is written whole into the release queue of its
tool, with one D0 beat. When the queue lacks room for it, it is dropped and counted in
``RELEASE_QUEUE_DROPS``. Release queues never stall the parser.

A fragment needs its owner's admission. The parser keeps, per owner, a pool of 240 cells
and 15 context credits (interface note, Credit returns and reserve). A fragment of ``L``
bytes is admitted when the pools hold ``ceil(L/32)`` cells and one context credit, and it
takes them. Otherwise:

* a first fragment asks that owner for the reserve (63 cells and one context). On a grant
  it is sent with ``uses_reserve`` set and counted in ``RESERVE_GRANTS``. On a refusal it
  is dropped,
* a later fragment is dropped.

A first fragment is dropped before these tests, whatever the pools hold, while four first
fragments of its parser are outstanding (Datagram table and placeholders). It takes no
credit, asks for no reserve and gets no placeholder.

A dropped fragment is counted in ``ADMISSION_DROPS_OWNERk`` of its owner, and also in
``CONTEXT_REFUSALS`` when the context credit was missing, except for a drop on four
outstanding first fragments, which counts only in the former. ``CONTEXT_REFUSALS`` is therefore
a part of the admission drops, not an addition to them. This is the only place where a
fragment is dropped for lack of space. ``FRAGMENTS`` counts the fragments sent to owners,
so the fragments offered by a parser are ``FRAGMENTS`` plus its four admission counters.

An admitted fragment is written into the redirect queue with D0, D1 and its bytes. The
parser waits for room in that queue, which always comes because the owner input drains it
without waiting on any release credit.

Datagram table and placeholders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser knows the tool of a fragment in two cases: a first fragment (from its flow
hash), and a later fragment whose datagram is in the parser's datagram table
(``TABLE_HITS``). The table mirrors every owner context whose first fragment this parser
forwarded. It holds 256 entries (4 owners x 64 contexts), filled and emptied by the
owners' context notices (interface note, Context notices), and up to four outstanding
first fragments that were sent but whose open notice has not yet come back. An entry
leaves only when its owner closes the context. The table is looked up by owner and
fingerprint. A matching outstanding first fragment of the owner takes priority over the
table. Two live datagrams of one owner can have equal fingerprints, and among entries whose
fingerprint matches in full the one with the lowest context number gives the tool.

When the tool ``T`` of an admitted fragment is known, the parser writes a placeholder
naming the owner into its release queue for ``T`` (``PLACEHOLDERS``) and sets
``tool_valid`` in the fragment's D0. The placeholder is written just ahead of the
fragment, after any reserve answer, and never for a dropped fragment. When the release
queue for ``T`` has no free word for the placeholder, the fragment is sent without one,
with ``tool_valid`` clear, and counted in ``UNCOVERED_FRAGMENTS``. The owner handles it as
uncovered. A fragment whose tool the parser does not know is sent the same way but not
counted. A missing placeholder changes nothing for any other frame. A first fragment that
finds four first fragments of its parser outstanding is dropped at admission (Routing and
admission), so that every forwarded first fragment is in the table and the parser never
waits for an open notice.

Crossbar
--------

The crossbar runs in ``core_clk`` with 64-bit paths. Each slice has one source port with
five queues of 512 words (four release queues, one per tool, and the redirect queue), and
one source bus, pipelined and seen by every slice. The owner of the slice sends its
releases on the same bus. At every slice two consumers take frames from the buses: the
owner input and the tool input. Each consumer takes one whole frame at a time from any
bus, and each bus carries one frame at a time. The diagonal (a slice to its own
consumers) uses the same bus with fewer register stages.

* A frame becomes eligible when its last word is in its queue. Frames of one queue leave
  in queue order.
* Redirect frames need no credit at the crossbar, because the parser admitted them
  against owner cells. An owner input accepts a beat every cycle.
* Release frames need release credit. The allocator does not see frame lengths, so each
  grant to a tool reserves 250 words, the largest frame, and the difference to the
  frame's own words is returned when its D0 reaches the tool input. A tool is offered a
  frame only while its ``tx_free`` less 250 covers the words reserved and not yet
  written. Credit is taken before the first beat, so no path stalls mid-frame.
* Redirect and release traffic never share a buffer or a credit.

The tool scheduler of tool ``T`` chooses among the heads of the four release queues for
``T`` and the release lists for ``T`` of the four owners, round robin, and grants one frame
at a time.

* A frame at the head of release queue ``(s, T)`` is granted like any other.
* A placeholder at the head of queue ``(s, T)`` blocks that queue. The scheduler then
  grants the entries of the named owner's group list ``(T, s)`` until it has granted an
  entry with ``group_end`` set, removes the placeholder and goes on with the queue. It
  serves the other queues and the owners' free lists meanwhile.
* Entries of a group list are granted only in this way. Entries of an owner's free list
  for ``T`` are granted whenever they are at the head.
* An owner offers the head frame of a group list only when no free-list frame of the same
  context is waiting to be granted. A group list can thus wait for a free list, and a free
  list waits for nothing but tool credit, so no wait can close on itself.
* Group marks and placeholders are consumed by the crossbar and never reach the tool.

Flow order
----------

A flow is the set of frames with one sorted flow tuple. A datagram belongs to the flow of
its first fragment and takes its place in that flow when its first fragment arrives, on
that tap, because only then is its flow known. When copies of the first fragment arrive on
more than one tap, the copy that its owner takes first gives the datagram its place, and
every other copy is a later fragment of its tap for these rules. The broker keeps these
rules:

* Frames of one flow that arrive on one tap leave their tool in arrival order,
  unfragmented frames and datagrams alike.
* Fragments of a datagram that arrive on the tap of its first fragment, after it, keep
  their arrival order relative to the frames of the flow that arrive on that tap after the
  first fragment.
* Fragments that arrived before the first fragment leave with their datagram, just ahead
  of the first fragment, in their arrival order per tap.
* Fragments of one datagram that arrive on one tap keep their order among themselves.
* The order between frames that arrived on different taps is free. So is the order of a
  fragment whose first fragment arrived on another tap relative to the frames of its own
  tap.

The rules bind only frames that reach a tool, and they have two exceptions:

* A fragment that arrives after its context closed (reassembly timeout, reclaim) opens a
  new holding context and expires, so it has no place in its flow.
* When the release queue of a fragment's tool has no room for its placeholder, the
  fragment is sent uncovered (``UNCOVERED_FRAGMENTS``), and its datagram leaves the rules,
  towards the earlier frames of its flow on its tap as well as within itself. Every other
  frame keeps them. Inside the tool share envelope below this does not happen.

The testbench checks these rules as chains: every expected frame at a tool belongs to one
or more chains, the frames of a chain must appear in chain order, and order across chains
is free.

The rules follow from the placeholders. A placeholder stands in the release queue of its
tap at the place of its fragment, and the group that answers it holds the datagram's
earlier fragments, in owner arrival order, followed by the first fragment, or the one
later fragment. After the release only the placeholders of the first fragment's tap start
groups, so every group of a datagram lies in one list and is granted in the order it was
made. A later fragment from another tap answers its placeholder with a group mark and is
handled as uncovered. Fragments that no placeholder covers go to the owner's free list,
except that while the datagram's newest group is not fully granted, they are appended to
that group. A group's frames are not offered while a free-list frame of the datagram
waits ahead of them (Crossbar). Every frame of a datagram therefore leaves the owner in
the order the owner took it, and because a tap's fragments reach the owner in tap order,
the fragments of one datagram from one tap keep their order.

Owner engine
------------

The owner receives redirect frames (D0, D1, frame) on its input, one beat per cycle and
back to back, and writes each frame into its buffer of 1,024 cells of 32 bytes, taking
``ceil(L/32)`` cells. The fragment's length, tap and flags are kept in the cell-link RAM.
``FRAGMENTS_IN`` counts every frame.

Contexts and match
~~~~~~~~~~~~~~~~~~

The owner has 64 contexts. A context holds the datagram's key (IP version, source,
destination, protocol or Fragment-header Next Header, identification), taken from the
frame's own IP header, its fingerprint, its state, its tool and first tap once known, up
to eight received ranges, its opener (the source whose context credit it keeps) and its
times of opening and of last fragment.

The fingerprint of each fragment is compared against the 64 contexts, and the full key of
every hit is then compared, one hit after another, against the key RAM. The fragment
belongs to the hit whose key matches. When none matches, a new context is opened
(``CONTEXTS_OPENED``). A fingerprint collision therefore never splits or merges
datagrams. Two fragments of one context are processed in arrival order, and the second
sees the update of the first.

Fragments wait for the match in a descriptor queue of 64 frames, which no traffic can
overflow, because every fragment between admission and commit holds one of the 61 context
credits. Without a collision a fragment is committed every 9 cycles (IPv4) or 12 cycles
(IPv6), while the shortest fragments take 10 and 12 beats on the input, so the queue stays
short. Each further fingerprint hit costs another 5 (IPv4) or 10 (IPv6) cycles of key
check.

States
~~~~~~

=========  =======================================================================
State      Meaning
=========  =======================================================================
holding    no first fragment yet, the fragments wait on a cell chain
released   the first fragment arrived, the tool is known, bytes are missing
complete   every unit from 0 to the end of the last fragment is received
=========  =======================================================================

* A fragment that opens a context or finds it holding is held, unless it is the first
  fragment.
* A first fragment (``FIRST_FRAGMENTS``) that finds its context holding, or opens it,
  makes it released. The held chain becomes a group in the release list ``(T, s)`` of the
  flow's tool ``T`` and the first fragment's tap ``s``: the held fragments in arrival
  order, then the first fragment. A first fragment without ``tool_valid`` has no
  placeholder, and the same fragments go to the free list of ``T`` in the same order. The
  owner sends an open notice either way.
* A later fragment of a released or complete context goes to the tool at once, as a
  single-fragment group when it carries ``tool_valid`` and arrives on the first fragment's
  tap, or otherwise into the free list of the tool, subject to the append rule above.
* A second first fragment of a released context is sent to the context's tool like a
  later fragment. The owner sends an open notice for it as well, with its own tap, so the
  parser of that tap covers the datagram's later fragments too.
* A context becomes complete when its ranges form one interval from unit 0 to the end of
  the last fragment (the one with M clear). It keeps its key, tool and ranges, has no
  cells and lingers until the reassembly timeout.
* A fragment that hits a complete context is a late fragment (``LATE_FRAGMENTS``). It goes
  to the tool with its flags.

Every placeholder is answered by exactly one group in the list ``(T, s)`` named by the
fragment's ``tool`` and ``src_tap``, in placeholder order. A group ends with ``group_end``
set in the D0 of its last frame, which the owner sets at the grant when the frame is the
list's tail, or the next entry starts a group or is a mark. Only an empty group takes a
group mark, a single beat that the crossbar consumes. When a fragment carrying
``tool_valid`` finds no released or complete context of that tool (its context was closed
or reclaimed after the parser's table was updated, or a fingerprint collision in the table
gave it another datagram's tool), or arrives after the release on a tap other than the
first fragment's, the owner answers the placeholder at once with an empty group (the mark
alone) and then handles the fragment as uncovered.

Ranges and flags
~~~~~~~~~~~~~~~~

Received ranges are kept as up to eight merged intervals of 8-byte units.

* A fragment whose units were all received before, or that has no payload, is a
  duplicate (``DUPLICATES``).
* A fragment that adds some new units and repeats others is an overlap (``OVERLAPS``).
* A fragment with the parser's tiny hint is tiny (``TINY``).
* A fragment that would need a ninth disjoint interval marks the context untracked
  (``UNTRACKED``, once per context). An untracked context keeps releasing, judges no
  further duplicates or overlaps, never becomes complete and closes at the reassembly
  timeout.

The owner counts ``OVERLAPS``, ``DUPLICATES`` and ``TINY`` when it takes the fragment into
its context, not at the release, so a fragment that is held and later expires is counted
as well. The flags ride in the released frame's D0 and are counted again by the tool port
(``TX_OVERLAP_FRAMES``, ``TX_DUPLICATE_FRAMES``, ``TX_TINY_FRAMES``). The frame bytes are
never changed, so a flag is visible to the tool only through these counters.

Timeouts
~~~~~~~~

A timer scan visits one context per cycle, so every context is seen every 64 cycles
(0.71 us). Timeouts are counted from the context's opening in whole microseconds of
``tick_us``, so a context closes between the timeout and the timeout plus 2 us.

* A holding context closes at ``HOLD_TIMEOUT`` (1 to 500 us). Its fragments are freed
  and their cells returned to their sources' pools, the opener's context credit is
  returned, and ``HOLD_EXPIRIES`` and ``HOLD_EXPIRED_FRAGMENTS`` are counted.
* A released, complete or untracked context closes at ``REASM_TIMEOUT`` (1 to 65,535 us,
  ``REASSEMBLY_CLOSES``). The owner sends a close notice. Fragments of it that arrive
  later open a new context, which holds them until the hold timeout.
* A fragment and a timer expiry of its context meet as stated in the interface note
  (Meeting points).

Reclaim
~~~~~~~

When a new context is needed and all 64 are in use, the owner reclaims one and counts it
in ``RECLAIMS``:

#. the complete context with the oldest last-fragment time,
#. otherwise the released context with the oldest last-fragment time.

A holding context is never reclaimed for space. A reclaimed context with a tool gets a
close notice. Such a context has no cells, because a released context sends every
fragment on arrival, so a reclaim frees no buffer space and loses no held fragment. It
does lose the datagram's state: later fragments of a reclaimed released context open a
new holding context and expire, and late duplicates of a reclaimed complete context do
the same.

Context credits and the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each admitted fragment carries one context credit of its source. The owner returns it
when the fragment matched an existing context, or, for a fragment that opened a context,
when that context stops holding (its first fragment arrives, it expires). Cells return to
the source's pool when the fragment is released or freed.

A fragment admitted on the reserve is counted in ``RESERVE_USES`` and uses the reserve's
63 cells and its context. The owner frees the reserve when that fragment is released,
expires or is freed for a disabled tool, and never returns reserve cells to a pool. It
grants the reserve to one fragment at a time and refuses other requests meanwhile.

At most 4 x 15 contexts hold on pool credits, and a fragment on the reserve is a first
fragment and never holds. Even counting the reserve's context, 4 x 15 + 1 = 61 of 64, so
a full table always contains a context that reclaim may take.

Discard at the list decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list engine takes its operations from a queue in commit order, at most three waiting.
It samples the enable bit of tool ``T`` (Tool scheduler and transmit MAC, Disabled tool)
when it takes an operation that would link frames into a list of ``T``:

* an enqueue, of a first fragment on a newly opened context into the group list
  ``(T, s)`` with ``tool_valid`` or into the free list of ``T`` without it, or of a covered
  later fragment into ``(T, s)``,
* a splice, of a first fragment of a holding context with the held chain, into the same
  lists,
* an append, of an uncovered later fragment or a repeated first fragment of a released
  context, behind the context's open group or into the free list of ``T``.

When the bit reads clear, the frames are not linked. They go to the owner's walker as one
chain, and the walker frees each frame's cells and returns them to the frame's source pool,
or frees the reserve, as at a hold expiry. The context's state, ranges, flags and notices
change exactly as for a release, and the opener's context credit is returned as before. So
the datagram's later fragments find the context released and are freed on arrival while
the bit stays clear. A later fragment that comes before the first fragment is held as
usual.

Every placeholder is still answered by exactly one group or mark in ``(T, s)``. An enqueue
or a splice that would have started a group there counts a group mark instead, which the
crossbar serves with a discard grant while ``T`` is disabled and as an ordinary mark once it
is enabled. The mark of an append, made for a fragment that carried ``tool_valid`` but is
not covered, goes into the list of its D0 tool as before. A free-list enqueue needs no
mark.

The context's open group (its newest group in a list, which later appends join) must
never point at a freed frame or at another datagram's group. A discarded first fragment
clears it, as a first fragment without ``tool_valid`` does. A discarded later fragment,
covered or appended, leaves it as it was. So a group listed before the disable keeps its
place, and a fragment listed after the enable lands behind that group's last frame. Each
other choice breaks a rule:

* A discarded covered fragment taken as the open group is freed by the walker and its
  cell is reused, so an append after the enable would be linked into another datagram's
  chain.
* A group cleared by a discarded later fragment loses its open flag while it still waits
  in its list, so an uncovered fragment of its tap listed after the enable goes to the
  free list and can leave ahead of the group.
* A group kept by a discarded first fragment belongs to the context's previous datagram
  and may still wait in another tool's list, where an append of the new datagram would
  then be sent.

The walker takes its chains from a FIFO of 64 records, fed by discards and hold expiries
alike, in the order the list engine pushed them. A discard or an expiry waits only while
the FIFO is full. The list engine then stops, its operation queue fills and the commits
wait behind it. Fragments wait in the descriptor queue with their context credits, and
once a parser has no credit left for that owner it refuses fragments at admission, so
nothing is lost inside the owner. The FIFO fills only when chains come faster than the
walker for a long time.
The walker spends 4 cycles on a frame, 3 more on each of its cells and one on each chain
(owner note, Walker), so:

* Sixty holding contexts at the pools' limit, each source with 14 fragments of 530 bytes
  (17 cells) and one of 64 bytes, take 56 x 55 + 4 x 10 + 60 = 3,180 cycles to walk. When
  they expire together, discards and expiries that follow during the walk can fill the
  FIFO.
* A fragment of ``L`` bytes alone in its chain takes ``5 + 3 ceil(L/32)`` walker cycles
  against ``ceil(L/8) + 2`` at the owner input, 11 against 10 for a 64-byte fragment.
  Minimum fragments of a disabled tool that arrive back to back therefore add about one
  record to the FIFO every ten fragments.

While every chain holds at least 17 cells (fragments of 530 bytes or more), the FIFO
never fills, because 64 waiting chains would hold at least 1,088 cells, more than the
1,024 of the buffer.

Tool scheduler and transmit MAC
-------------------------------

The tool scheduler is part of the crossbar (see Crossbar). Granted frames are written
into the transmit FIFO of the tool port (512 words of 72 bits), which crosses to
``tx_clk``. ``TX_GROUPS`` (placeholder groups served, empty groups included) and
``TX_OWNER_FRAMES`` (frames granted from an owner) are counted by the crossbar.

The crossbar's credit keeps the transmit FIFO from filling (Crossbar note, Transmit FIFO
credit). A word sent on ``ti_*`` shows in the ``tx_free`` that the allocator compares four
cycles later and leaves its reservation six cycles later, so every granted word is counted
in one of the two, and the FIFO holds at most 512 - 8 = 504 words. The tool port drops a
frame whole when one of its words finds the FIFO full. Its full flag is registered and may
clear a cycle late, so it is set only when at least 511 words were in use in the cycle
before. That is 7 words above what the credit allows, so in normal operation the flag
never drops a frame. An assertion in the tool port, live in every simulation, checks that
no word of a frame being written meets the flag.

The transmit MAC starts a frame only when all of its words are in the FIFO. It sends
seven preamble bytes (0x55) and the SFD (0xD5), the frame bytes, and an FCS that it
computes over the frame and sends in place of the frame's last four bytes, then keeps 12
idle byte times. Frames that wait in the FIFO leave with that gap and no more, so a tool
port reaches 1 Gb/s at ``tx_clk``. TX_ER is never asserted in normal operation.
``TX_FRAMES``, ``TX_BYTES`` (FCS included) and the three flag counters count a frame when
its last byte has left.

TXC is forwarded by an ODDRX1F cell, edge-aligned with TXD and TX_CTL, and the PHY adds
the delay.

Disabled tool
~~~~~~~~~~~~~

A tool whose enable bit in ``CONTROL`` is clear has its frames dropped whole at one of
three points, each with a sample of the bit of its own:

==========  ===================================  ==========================================
Point       Sample                               Frames dropped there
==========  ===================================  ==========================================
owner       when the list engine takes the       fragments that the operation would link
            fragment's list operation, three     into a list of the tool, freed by the
            registers behind the register block  owner's walker (Owner engine, Discard
                                                 at the list decision)
grant       at each grant, two registers behind  every frame or mark granted while the
            the register block                   sample reads clear (a discard grant)
tool port   when the frame's D0 reaches the      frames granted while the bit was set
            port, one register behind it
==========  ===================================  ==========================================

A frame meets the samples in this order, and the first that reads clear drops it. An
unfragmented frame meets only the last two, and so does a fragment listed before the bit
was cleared.

A discard grant works as follows:

* The tool's scheduler still picks and grants frames in the usual order. A discard grant
  reserves no transmit FIFO words, skips the ``tx_free`` test and does not hold the tool
  input, because the one sample decides both the discard and the credit. The source that
  holds the frame drops it and reports it done, so placeholders, groups and marks move as
  for a sent frame, and ``TX_GROUPS`` and ``TX_OWNER_FRAMES`` count as for an enabled tool.
* A release queue frame is dropped whole in one cycle and its queue words are free at
  once. An owner frame is read from its cells at one word a cycle as for a transfer, its
  cells freed as they are read, but its beats stop at the source and never reach the bus.
* The scheduler holds the tool until the source has answered the previous discard grant,
  so one tool's discard grants come one at a time (interface note, Counter sources).

A frame discarded at the port is not written into the transmit FIFO and leaves
``tx_free`` alone. Frames already in the transmit FIFO are still sent.

Each frame dropped at any of the three points is counted once in ``TX_DISABLED_DISCARDS``
of the tool and in none of the transmit counters, and a frame freed at an owner is also
counted in that owner's ``DISABLED_DISCARDS``. A mark is never counted.

After a write that clears the bit:

* a fragment whose list operation is taken after the owner's copy reads clear is freed at
  the owner,
* a frame waiting in an owner's list or in a release queue is discarded at its grant once
  the crossbar's copy reads clear,
* a frame granted before that is sent, or discarded at the port when its D0 arrives after
  the port's copy reads clear. There are at most two, because a tool input holds at most
  two reservations,
* the frames in the transmit FIFO are sent.

After a write that sets the bit:

* a fragment whose operation was taken while the owner's copy read clear is still freed,
  even when the walker reaches it after the write,
* a discard granted before the crossbar's sample is still carried out,
* every frame granted after that sample is sent, and a mark that stands for a freed group
  is then served as an ordinary mark.

Which frames near a write are sent therefore depends on how many of the tool's frames wait
at each point. A test keeps that tool's frames clear of the write by more than the tool's
largest backlog, or checks them by the tool's conservation (interface note, Counters).
After a disable and an enable in traffic every reservation has come back, so ``tx_free``
and the scheduler's reserved count return to their idle values, which a simulation
assertion checks.

Outer tag
~~~~~~~~~

A tool port whose tag enable is set sends every frame with an outer 802.1Q tag that names
the tap on which the frame arrived (interface note, Tool-side frames). The tag is inserted
by the transmit MAC in ``tx_clk``, and nothing between the parser and the transmit FIFO
changes:

* The tool port writes ``src_tap`` of D0 into the side bits of the frame's first FIFO word
  (interface note, Transmit FIFO words). A fragment keeps its ``src_tap`` through the owner,
  so a fragment redirected to another slice's owner is tagged with its own arrival tap.
* The MAC sends the frame's first 12 bytes, then the four tag bytes, then the rest of the
  frame. While it sends the tag it holds the word in hand, and the FCS covers the tag.
  ``TX_BYTES`` counts the frame as sent, tag and FCS included, 2,004 bytes at most.
* The TPID, the PCP, the four VIDs and the four enables are shadow registers that become
  active at ``cfg_commit``, with the key and the map. Each tool port keeps a ``core_clk``
  copy of the active settings inside its own region and crosses it to ``tx_clk`` as one
  word through a four-phase handshake of its own. A single crossing from the host block to
  all four tools would span the die and not meet the crossing bound, so every tool has its
  own. The MAC takes the settings when it starts a frame's preamble, so a commit applies
  from the next whole frame and no frame is sent half tagged.

The tag costs the tool four byte times per frame and leaves the taps, parsers, crossbar and
owners as they were. The arithmetic for the tool side:

=====================================  ===========================================  ================
Figure                                 Arithmetic                                   Result
=====================================  ===========================================  ================
Tagged minimum frame on the wire       64 + 4 + 8 + 12                              88 byte times
Tagged tool, minimum frames            125 MB/s / 88 B                              1.420 Mframes/s
Against a tap's rate                   84 / 88 of 1.488 Mframes/s                   95.45%
Four taps against four tagged tools    5.952 M - 5.682 M = 0.271 M of 5.952 M       4.55%, 1 in 22
Tagged 530-byte fragment               530 + 4 + 20 = 554 of 550 byte times         0.73% more
Largest frame at a tool                2,000 + 4                                    2,004 bytes
=====================================  ===========================================  ================

So with every tool tagged, four taps at line rate in minimum frames keep every tool's
share within its line rate only when at least one frame in 22 goes to no tool. With three
tagged tools at their full share, 3 x 1.420 = 4.261 of the 5.952 Mframes/s are sent and
28.4% must go elsewhere, for example to a disabled tool. The requirements' figures are not
changed by the tag.

A reset of one domain leaves the tag settings as follows. After a ``core_clk`` reset the
registers and the active settings are at their reset values (TPID 0x8100, PCP 0, VID k + 1
for tap k, every tool tagged) and are crossed to every tool again as the reset ends. After a
``tx_clk`` reset the ``tx_clk`` copy is gone, the ``core_clk`` copy sends the active
settings again, and the MAC starts no frame before they have landed, so the first frame
after the reset carries the committed settings. An SPI reset or a tap's ``rx_clk`` reset
does not touch them.

Host port
---------

SPI and registers
~~~~~~~~~~~~~~~~~

The transaction layout, status byte and register map are in the interface note (SPI
transactions, Register map). The port behaves as follows.

* ``spi_cs_n`` high resets the shift logic asynchronously. A transaction cut short does
  nothing, and the next one is decoded from its first bit.
* A write takes effect after its 32nd data bit, in ``core_clk``, through a level
  handshake whose two ends are reset together by ``core_rst``. On release from reset each
  end copies the other's level, so no access is replayed or invented.
* While the core is not ready (in reset or in the RAM sweeps after it), every access is
  refused. A read is also refused when its data has not returned by its first data bit,
  which a read at up to 20 MHz always meets. A refused write is dropped, a refused read
  returns zero, and status bit 1 of the next transaction reports the refusal.
* A ``core_clk`` reset sets the refused flag, because an access in flight at that moment
  is lost. The first status byte after a core reset therefore shows bit 1, and the host
  repeats its last access.
* The whole 32-bit value written to ``HOLD_TIMEOUT`` or ``REASM_TIMEOUT`` is clamped: 0
  becomes 1, and a value above 500 (65,535) becomes 500 (65,535). The register reads back
  the clamped value. It applies from the next timer scan of every context.
* A write to ``MDIO_COMMAND`` while the master is busy is ignored.

Statistics
~~~~~~~~~~

Counters are 48 bits, kept in block RAM and updated by a read-modify-write pipeline in
``core_clk`` from each unit's event strobes (interface note, Counter sources). Every strobe
steps an accumulator of its own in the cycle it is raised, so events of all units in one
cycle are all kept. A scan drains one of the 204 defined counters a cycle, and a host read
takes at most one more slot in a round, so each accumulator is drained at least every 205
cycles. That sets the strobe bound and the events that a read may miss, both given in the
interface note, and a test reads counters only after the traffic has settled. A tool's
discards at the grant and the four owners' discards for that tool can come together, up
to five in a cycle. They step an 11-bit binary accumulator of the tool instead, which
keeps 2,047 events against at most 5 x 205 = 1,025 between drains, and each drain adds them
into ``TX_DISABLED_DISCARDS``. Reading a low word returns
bits 31:0 and latches bits 47:32 for the following read of the high word. Counters are
zeroed by the sweep after a ``core_clk`` reset and are not otherwise cleared.

MDIO
~~~~

MDIO is a clause 22 master. MDC is ``core_clk`` divided by 37, about 2.43 MHz, and runs
only during a frame. Writing ``MDIO_COMMAND`` sends a frame of 32 preamble ones, start 01, the
operation (10 read, 01 write), the PHY and register addresses, the turnaround and 16 data
bits, MSB first, 26.3 us in all. The master changes MDIO 200 ns before each rising edge of
MDC and samples read data at the rising edge, so a PHY must drive its data within 300 ns
of the previous rising edge (the clause 22 limit), leaving 89 ns for the board.
``MDIO_STATUS`` bit 31 is set from the write until the frame ends, and a read leaves its
data in bits 15:0. A single PHY is reset by setting bit 15 of its control register
(register 0), because the board has only four reset lines (see Pins of bank 8).

Sizes and rates
---------------

Line rates
~~~~~~~~~~

A minimum frame is 64 bytes. On the wire it adds 8 bytes of preamble and SFD and a gap of
12, so it takes 84 byte times. A fragment of 512 bytes is an IP packet of at least 512
bytes, so its frame is at least 14 + 512 + 4 = 530 bytes, 550 byte times on the wire.

=====================================  ===========================================  ================
Figure                                 Arithmetic                                   Result
=====================================  ===========================================  ================
Tap, minimum frames                    125 MB/s / 84 B                              1.488 Mframes/s
Core cycles per minimum frame          90 MHz / 1.488 MHz                           60.5
Tap at +100 ppm, minimum frames        1.488 M x 1.0001                             1.4882 Mframes/s
Tap, 530 B fragments                   125 MB/s / 550 B                             227.3 kframes/s
Owner input, full skew, 530 B          4 taps x 227.3 k = 909 k/s, 90 M / 909 k     99 cycles each
  beats per fragment                   ceil(530/8) = 67 data + 2 descriptor         69 beats, 70%
  with a switch between buses          69 + about 11 cycles                         80 cycles, 81%
Owner input, full skew, 64 B           4 x 1.488 M = 5.95 M/s, 15.1 cycles each,    66%
                                       8 data + 2 descriptor beats
  with a switch between buses          10 + about 11 cycles                         21 cycles, 139%
Tool input, tool at line rate, 64 B    1.488 M/s x (8 + 1) beats / 90 M             15%
Tool input, tool at line rate, 530 B   227.3 k/s x (67 + 1) beats / 90 M            17%
Requirements' port figure, 530 B       owner input 70% + tool input 17%             87% of 5.76 Gb/s
=====================================  ===========================================  ================

The requirements count one crossbar port carrying 4 Gb/s of redirected fragments plus its
tool's 1 Gb/s and headers. Even on a single shared port that is 87% of 64 bits at 90 MHz
(5.76 Gb/s). Our owner and tool inputs are separate consumers, so each carries its own
part.

Source bus of the owner's slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The owner's releases share the source bus of its slice with that slice's own tap. At full
skew every fragment of the four taps is released by one owner, so its bus carries, per
fragment (99 cycles at 530 B):

========================================  =========================  ==============
Item                                      Arithmetic                 Beats
========================================  =========================  ==============
released fragment                         D0 + 67 data               68
own tap's share of the arrivals           1/4 x (2 + 67)             17.3
Total                                                                85.3 of 99
========================================  =========================  ==============

A bus takes its next grant while a transfer runs, so a queue transfer follows without a
gap, but an owner transfer starts only after the previous ``eop``. The source takes the
grant a cycle after the ``eop`` and hands it to the owner through one wire register, and
then the owner's own latency from grant to first beat follows.

==============================  ============================  ======================
Owner latency, grant to beat    Gap per owner transfer        Bus at 530 B
==============================  ============================  ======================
3 cycles (the owner as built)   5 cycles                      90.3 of 99, 91%
8 cycles (the interface bound)  10 cycles                     95.3 of 99, 96%
==============================  ============================  ======================

The full-skew 530-byte case therefore fits with 9% of the bus to spare. It relies on
groups ending on their last frame. With a separate mark beat per group, as the plan first
had it, two-fragment datagrams arriving in order would need two owner transfers per
fragment, 96.3 cycles with the owner as built and 106.3 (107%) at the interface's bound.
Marks are only sent for empty groups, which are rare. For frames of 1,000 bytes and more
the data take 87% of the bus, and a 10-cycle gap fits even with a mark per fragment
(97%).

While the slice's redirect queue shows a frame, no tool is granted the second transfer of
the bus, an owner input takes a second frame from one bus only while no other bus shows one
for it, and a bus passed over because it was full keeps its turn at the owner input
(crossbar note, Arbitration). The owner's own slice then reaches the owner input at about the
rate of the other slices. Until the owner input takes the frame, the bus runs one transfer
at a time, and each release is granted afresh after the one before. In the ``skew_full``
rate run on the RTL of d983b4f, owner 0's bus had a transfer outstanding in 79.2% of the
cycles from 2 to 5 ms, against 77.3% without these rules.

At 64-byte full skew neither the owner input nor the owner's bus keeps up. The owner input
takes a frame of 10 beats and, when consecutive frames come from different buses, about
11 cycles to switch, 21 cycles against 15.1 (it keeps up from about 170 bytes). The bus
needs 11.5 beats and a 5-cycle gap, 16.5 cycles against 15.1. Fragments then wait in
flight, each holding a context credit, so the redirect queues stay short (15 fragments of
10 words at most), the parser never stalls on them, and the excess is dropped at
admission, as the requirements allow below 512 bytes. Unfragmented frames of that slice
keep their rate because the bus round robin serves the parser's release queues between
owner transfers, and the parser needs at most 18% of the bus. The ``skew_small``
scenario checks this with 198-byte fragments and ``skew_min`` with 64-byte ones. At these
sizes four first fragments of a parser can be outstanding at once, because they queue in
the redirect queue behind the slice's later fragments. A further first fragment is then
dropped at admission and counted in ``ADMISSION_DROPS_OWNERk`` with the other excess.

Owner buffer against the requirements' 65 us
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ===========================  ========
Step                                                   Arithmetic                   Time
=====================================================  ===========================  ========
32 KB at 4 Gb/s (the requirements' figure)             32,768 x 8 / 4 Gb/s          65.5 us
in 530-byte fragments at 909 kframes/s                 32,768 / 530 = 61.8 frames   68.0 us
in 32-byte cells                                       ceil(530/32) = 17 cells,     66.3 us
                                                       1,024 / 17 = 60.2 frames
less the reserve, in four pools                        240 / 17 = 14 per pool,      61.6 us
                                                       56 per owner
=====================================================  ===========================  ========

The 65 us of the requirements is the raw 32 KB at 4 Gb/s. The fragments' own overhead on
the wire (550 byte times carry 530 bytes) gives some back, and cell rounding (17 cells
hold 544 bytes), the first-fragment reserve (63 cells) and the split into four pools of
240 take the rest, leaving 61.6 us. The cells add up as 4 x 240 + 63 = 1,023, and one
cell stays unused.

Buffers against the largest frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ===============================  ====================================
Buffer                   Size                             Against a 2,000-byte frame
=======================  ===============================  ====================================
Receive FIFO             512 x 8 B = 4 KB                 2 frames (250 words each)
Frame store              4 KB                             2 frames
Receive path in all      8 KB, 65.5 us of one tap         4 frames
Release queue            512 words                        2 frames with D0 (251 words each)
Redirect queue           512 words                        2 fragments with D0 and D1 (252)
Transmit FIFO            512 words, 504 offered           2 frames (250), or 2,004-byte
                                                          frames with an outer tag (251)
Pool per source, owner   240 cells                        3 frames (63 cells each)
Reserve per owner        63 cells                         1 frame
=======================  ===============================  ====================================

Contexts
~~~~~~~~

============================================  =========================================
Figure                                        Value
============================================  =========================================
contexts per owner                            64
holding contexts per source and owner         at most 15 (context credits), in-flight
                                              fragments included
holding contexts on the reserve               none, a reserve fragment is a first fragment
holding contexts in all                       at most 4 x 15 = 60, or 61 counting the
                                              reserve's context, so at least 3 of 64 can be
                                              reclaimed
context credit round trip                     15 fragments of 64 B at line rate last
                                              15 x 60.5 = 907 cycles, far above the
                                              admission to owner match delay
parser datagram table                         4 owners x 64 contexts = 256, plus 4
                                              outstanding first fragments
============================================  =========================================

Lossless envelope
-----------------

The broker loses no frame, beyond the errored frames of the receive MAC, while the
traffic stays inside these conditions.

Tool share
~~~~~~~~~~

For every tool ``T`` and every window of length ``t``, measured at ``tx_clk``, the frames
for ``T`` that end on any tap within the window, each counted as its length plus 20 byte
times, plus 4 more when ``T`` is tagged, must fit in ``t / 8 ns + B`` byte times. ``B`` is
the burst tolerance:

* The transmit FIFO offers 504 of its 512 words (``tx_free`` keeps a margin of 8 for
  its lag). While frames wait, the next frame did not fit, so it holds at least
  504 - 250 = 254 words, 2,032 bytes, of frames ready to send.
* A release queue holds 512 words. A frame takes ``ceil(L/8) + 1`` words, which is at
  most ``(L + 20) / 8``, so the queue holds at least 4,096 byte times of frames.
* A placeholder blocks its queue while its fragment crosses the redirect path. In
  traffic inside the other conditions the fragment waits at the owner input for at most
  one frame from each source, 4 x (252 + 11) cycles and the match, about 12 us with
  2,000-byte frames and 4.5 us with frames up to 600 bytes. A tap fills its queue by
  1,500 or 600 bytes in that time.

========================  ======================================  =====================
Largest frame             B                                       Time at 1 Gb/s
========================  ======================================  =====================
2,000 bytes               2,032 + 4,096 - 1,500 = 4,628 bytes     37.0 us
600 bytes                 3,424 + 4,096 - 600 = 6,920 bytes       55.4 us
========================  ======================================  =====================

The figures hold for a tagged tool as well. The transmit FIFO keeps untagged frames, so
its 2,032 bytes of waiting frames take at least 2,032 byte times on a tagged tool's wire.
A tagged frame of ``L`` bytes counts ``L + 24`` byte times against ``ceil(L/8) + 1`` queue
words, and ``(L + 24) / 8`` is larger than that, so a full release queue still holds at
least 4,096 byte times. The placeholder's wait does not depend on the tag. So ``B`` is
4,628 bytes with tags on or off.

For example, with minimum frames the taps may send one tool 4,628 / 84 = 55 frames more
than it can send in the same window. A tap 100 ppm fast that sends all of its traffic to
one tool gains 12.5 bytes per millisecond on it and exceeds ``B`` after 370 ms, so a test
that loads a tool to its full share keeps every tap that feeds it at or below the tool's
clock. Beyond ``B`` the parser drops at its release queue (``RELEASE_QUEUE_DROPS``), and a
backlog of fragments holds owner cells (see below).

First fragments arriving late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Held fragments, and released fragments waiting for their tool, occupy their source's
pool at the owner. For every owner and source:

* the cells of that source's fragments in flight to the owner, held there or waiting
  there for their tool or its walker, plus the cells of its next first fragment, must not
  exceed 240. One first fragment per owner at a time may exceed this on the reserve (63
  cells).
* the first fragment must reach the owner before the hold timeout of its context, counted
  from the first held fragment (500 us at reset).

At full skew with 530-byte fragments, each tap may have 13 fragments held at one owner
(13 x 4.4 us = 57.2 us of its line rate) and still send its first fragment from the pool
(14 x 17 = 238 cells). A 14th held fragment (61.6 us) is covered by the reserve for one
datagram per owner at a time. If several taps reach 14 held fragments together, all but
one of their first fragments are dropped at admission.

Open datagrams
~~~~~~~~~~~~~~

* At most 15 datagrams from one tap may be holding at one owner at once, counting the
  fragments of that tap in flight to the owner. Further later fragments are dropped at
  admission (``CONTEXT_REFUSALS``), and a further first fragment takes the reserve.
* At most 64 datagrams may be open at one owner at once, counted from their first
  fragment's arrival to the arrival of their last byte. Beyond that a released context is
  reclaimed and its later fragments are lost at the hold timeout.
* A late duplicate or overlap reaches its tool only while its context lingers, within
  ``REASM_TIMEOUT`` and while fewer than 64 contexts are needed.

Drop points
-----------

Every frame that enters a tap and does not leave a tool is counted at exactly one of
these points. ``CONTEXT_REFUSALS`` is a part of the admission drops and
``DISABLED_DISCARDS`` a part of ``TX_DISABLED_DISCARDS``, not points of their own. The one
exception is a ``core_clk`` reset, which loses the frames inside the core and also clears
the counters. Addresses are the low words, for slice (or tap, owner, tool) ``k`` from 0
to 3.

=========================  ==============================================  =========================
Where                      Condition                                       Counter, address
=========================  ==============================================  =========================
receive MAC                RX_ER in the frame                              RX_ERRORS, 0x010C + 0x20k
receive MAC                longer than 2,000 bytes                         RX_GIANTS, 0x0108 + 0x20k
receive MAC                shorter than 64 bytes                           RX_RUNTS, 0x0106 + 0x20k
receive MAC                bad FCS                                         RX_FCS_ERRORS,
                                                                           0x0104 + 0x20k
receive MAC                receive FIFO full or closed, tap disabled,      RX_FIFO_DROPS,
                           core not ready                                  0x010A + 0x20k
receive MAC                frame cut by a reset of the tap's rx_clk        RX_CUT_FRAMES,
                           domain (rx_clk reset or clock loss) before      0x0110 + 0x20k
                           its end
receive FIFO               frame counted in RX_FRAMES and discarded when   RX_RESET_DROPS,
                           the tap's crossing resets, before the reader    0x0114 + 0x20k
                           fetched its first word
parser                     release queue full                              RELEASE_QUEUE_DROPS,
                                                                           0x0188 + 0x20k
parser                     no pool cells or context credit at owner        ADMISSION_DROPS_OWNERj,
                           ``j``, and no reserve for a first fragment, or  0x018A + 2j + 0x20k
                           a first fragment while four are outstanding
parser                     the same, for lack of a context credit (a       CONTEXT_REFUSALS,
                           part of the line above)                         0x019A + 0x20k
owner                      holding context expired                         HOLD_EXPIRED_FRAGMENTS,
                                                                           0x0208 + 0x20k
owner                      tool disabled in ``CONTROL`` when the owner     DISABLED_DISCARDS,
                           took the frame's list operation (a part of      0x021C + 0x20k
                           the last line)
tool port                  frames in the transmit FIFO at a tx_clk reset   TX_RESET_DISCARDS,
                                                                           0x028A + 0x20k
tool port                  frame cut by a ``core_clk`` reset, ended with   TX_ABORTS, 0x0290 + 0x20k
                           TX_ER
tool port, crossbar,       tool disabled in ``CONTROL`` at the frame's     TX_DISABLED_DISCARDS,
owner                      list operation, its grant or when its D0        0x0292 + 0x20k
                           arrived
=========================  ==============================================  =========================

Without resets and clock losses, conservation holds:

* per parser, the fragments offered equal ``FRAGMENTS`` plus the four admission counters,
* the owners' ``FRAGMENTS_IN`` add up to the parsers' ``FRAGMENTS``,
* per owner, ``FRAGMENTS_IN`` equals ``FRAGMENTS_RELEASED`` plus ``HOLD_EXPIRED_FRAGMENTS``
  plus ``DISABLED_DISCARDS`` once traffic has drained and every holding context has
  closed.

Tap accounting
~~~~~~~~~~~~~~

The rules below hold with or without resets of the tap's rx_clk domain. That domain is
reset by an rx_clk reset or by the clock monitor at a clock loss, and the reset also resets
the tap's crossing. Times are those at which the receive MAC sees RX_DV, which is three
rx_clk cycles after the pins.

A frame enters the tap when the receive MAC accepts its SFD. The MAC accepts one only
while its domain is out of reset and after it has seen RX_DV low, so a frame already in
progress when the reset ends never enters. Each frame that enters is counted exactly once,
in one of these counters of its tap:

#. ``RX_CUT_FRAMES``, when the domain is reset after the SFD and before the MAC sees
   RX_DV fall. A frame whose end the MAC has seen is never counted as cut.
#. Otherwise the first check that applies in the list of the receive MAC (``RX_ERRORS``,
   ``RX_GIANTS``, ``RX_RUNTS``, ``RX_FCS_ERRORS``, ``RX_FIFO_DROPS``). A good frame
   whose receive FIFO closes before its last word is written, one rx_clk cycle after the
   end, is counted in ``RX_FIFO_DROPS``. This is the case when the reset comes in that
   cycle, and for a frame that starts after the MAC's release but before the crossing has
   reopened.
#. Otherwise ``RX_FRAMES``, with the frame committed to the receive FIFO.

A frame counted in ``RX_FRAMES`` is then counted exactly once more, in ``FRAMES_IN`` of its
parser or in ``RX_RESET_DROPS`` of its tap:

* When the crossing resets, the reader keeps a frame whose first word it has already
  fetched. That is the frame the parser is reading and at most the one after it, in the
  reader's output queue. It delivers the frame whole and good, and the parser counts it in
  ``FRAMES_IN``.
* Every other frame committed before the crossing closed is discarded and counted in
  ``RX_RESET_DROPS``. This includes a frame committed in the last few core_clk cycles
  before the reset reached the crossing, which the reader had not yet seen.

Hence, per slice, ``RX_FRAMES`` = ``FRAMES_IN`` + ``RX_RESET_DROPS`` whenever the receive
FIFO, the reader and the parser's input are empty, and per tap the frames that entered
equal ``RX_FRAMES`` plus the counters of points 1 and 2.

The counters follow their events at different times:

* ``RX_FRAMES`` within eight core_clk cycles of the commit.
* ``RX_RESET_DROPS`` from a few core_clk cycles after the reset reaches the crossing, at
  one frame per seven core_clk cycles.
* ``RX_CUT_FRAMES`` at an rx_clk reset through the MAC's event crossing, within a few
  microseconds. At a clock loss with a frame open, the clock monitor counts it when it
  declares the loss, 1 to 2 us after RXC stopped, and the MAC's own count of the same
  frame is absorbed when RXC returns, so a clock that never returns still leaves the frame
  counted once.

Which of two counters a frame reaches can depend on timing near a reset: the end of a
frame within one rx_clk cycle of the reset (``RX_FIFO_DROPS`` or ``RX_CUT_FRAMES`` against
``RX_FRAMES``), and a commit within about ten core_clk cycles before the reset reaches the
crossing (``RX_RESET_DROPS`` against ``FRAMES_IN``). The identities above hold in every
case.

Resets, clock loss and link loss
--------------------------------

Every reset asserts asynchronously and is released through a synchronizer in its own
domain. Each clock crossing is reset as a pair: a reset on either side holds both
pointers, and the side with a running clock releases last. No port accepts a transfer
while the logic behind it is in reset, and an access in the first cycle after a reset
ends is taken normally.

=================  =========================================================================
Reset              What happens
=================  =========================================================================
rx_clk of tap i    The receive MAC and the receive FIFO of tap ``i`` are reset together.
                   The frame in progress is cut and counted in ``RX_CUT_FRAMES``. The
                   parser still gets, whole and good, the frame it was reading and the one
                   already in the reader's output queue. Frames stored behind them are
                   discarded and counted in ``RX_RESET_DROPS`` (Drop points, Tap
                   accounting). The other taps and every other unit run on. Fragments held for
                   datagrams of that tap wait for their first fragments or expire. The
                   first frame whose RX_DV rises after the release and the crossing's
                   reopening is received.
core_clk           Parsers, crossbar, owners, schedulers, the register file and the
                   statistics return to their reset state, and every frame inside the core
                   is lost uncounted. The receive MACs drop whole frames uncounted. The
                   transmit MACs send the rest of a frame in progress with TX_ER asserted,
                   its FCS included (``TX_ABORTS``, counted after the sweep), keep the gap
                   and discard, uncounted, the frames not yet started. The reset reaches a
                   transmit MAC through the two-flop synchronizer of its FIFO pair, so a
                   frame whose preamble starts in the first three ``tx_clk`` cycles after
                   ``core_rst`` asserts is in progress and is ended with TX_ER. After the
                   reset a sweep initializes the cell links, context state, parser tables
                   and counters (1,024 cycles for the cell links, the longest). Status bit
                   0 is low, and every port stays closed until the sweep ends. The first
                   status byte after the reset shows bit 1 set. Registers return to their
                   reset values, so the host writes its key, map and timeouts again. The
                   fragment key registers keep their value, and the commit after the
                   sweep makes it active.
tx_clk             The transmit MACs and the read sides of the transmit FIFOs are reset. A
                   frame on the wire stops at once without a valid FCS. It is counted in
                   ``TX_RESET_DISCARDS`` with the frames in the FIFOs and any frame that
                   reaches the tool port while its FIFO is closed, and none of them in
                   ``TX_FRAMES``. Their release credits return, and ``tx_free`` reads 0
                   while the FIFO is closed, so the schedulers grant nothing to that tool
                   while it is enabled. Release queues and owner lists back up, and beyond
                   the burst tolerance the parsers drop. A disabled tool's discard grants
                   skip the ``tx_free`` test and go on through the reset. Status bit 12
                   shows the domain out of reset.
SPI (CS_N high)    The shift logic is reset. A transaction in progress does nothing. The
                   handshake and registers are not touched.
=================  =========================================================================

Reset distribution
~~~~~~~~~~~~~~~~~~

``core_rst`` and ``tx_rst`` are asserted for 256 cycles of the 25 MHz reference after
configuration and whenever their PLL is out of lock, and are released by a two-flop
synchronizer in their own clock. ``core_rst`` is copied as the die is laid out, so that
no reset net crosses it:

==========================================  ==========================================
Copy                                        Drives
==========================================  ==========================================
one synchronizer per slice, crossbar, host  the copies below, released together two
                                            cycles after ``core_rst``
one register per tap, parser, owner and     that unit (a tap and a tool only on the
tool of each slice                          ``core_clk`` side), and the slice's
                                            side-band pipes from the owner's copy
one register per crossbar source and sink,  that part of the crossbar
and one for the rest of the crossbar
one register for the host                   the host
one register per part of an owner (free     that part, from the owner's copy
cells, input, match, lists, release,
credits)
==========================================  ==========================================

The parsers' reserve requests to the owners cross in pipes reset by the crossbar's
synchronizer output directly, so they clear one cycle before the units behind them.

Every unit but the owners so leaves reset in the same ``core_clk`` cycle, three cycles
after ``core_rst``, and every part of an owner a cycle later. No transfer reaches an owner
in that cycle, because the parsers send it nothing before its credits arrive at the end of
its RAM sweep. The registered copies start in reset at configuration. ``core_ready`` is
registered once per tap and per tool, next to it, because each carries it into its own
clock. Each owner's ready flag is one kept register for the top level and one each for the
owner's input, lists and credits, and each parser reads the four flags through a registered
copy of its own, so a parser takes its first frame one cycle after the last owner is
ready. The taps' ``rx_clk`` domains and the tools' ``tx_clk`` sides take their resets
through synchronizers of their own (Tap receive MAC, Tool scheduler and transmit MAC).

Tap clock loss
~~~~~~~~~~~~~~

A clock monitor in ``core_clk`` watches each RXC divided by eight, in a counter that the
loss reset it drives never touches.

* After a whole ``tick_us`` interval without a toggle, 1 to 2 us after RXC stops, it
  resets that tap's crossing and MAC, discards the partial frame (``RX_CUT_FRAMES``),
  counts ``RX_CLOCK_LOSSES`` and clears the tap's clock bit in ``STATUS``.
* After 100 consecutive intervals with toggles, the first being the one in which RXC
  returns, 99 to 100 us after it returns, it releases the reset and sets the clock bit
  again. The tap then receives the first frame that starts after the release and the
  crossing's reopening, well within the 1 ms of the requirements.
* The other slices do not stall. The parser, the crossbar and the owner of the lost slice
  keep running. Fragments held for datagrams whose first fragment was lost expire at the
  hold timeout and are counted, and their cells and credits return.

A loss of link in the in-band status is counted in ``RX_LINK_DOWNS`` and shown in
``STATUS``. It has no other effect, because no frames arrive while the link is down.

Configuration changes in traffic
--------------------------------

* Key and tool map are written into shadow registers, which take effect on a commit
  (interface note, Configuration). The four parsers finish the frame in hand and park.
  The register block then streams the 38 key, map and fragment key words to all four at
  once, and they resume together 41 ``core_clk`` cycles (456 ns) after the register block
  sees the last of them parked, 42 when a host access falls in the stream. Every frame is
  hashed and mapped with one copy, and a frame parsed after the commit uses the new one.
  ``STATUS`` bit 13 shows the commit pending until the parsers resume. The host waits for
  it to clear before writing the shadow again, because a word already streamed is not sent
  again in that commit.
* After a core reset the reset key and map are streamed the same way before core ready is
  set, so they are the active copies when the ports open.
* A flow moved to another tool by a commit may have frames on both tools at once, and
  their order across the two tools is free. A datagram keeps the tool its context took from
  its first fragment, and a first fragment parsed after the commit with another tool is
  sent to the context's tool, its placeholder answered by an empty group.
* A commit that changes the fragment key moves every open datagram to another owner
  (Fragment key).
* ``HOLD_TIMEOUT`` and ``REASM_TIMEOUT`` apply at once to every context, including open
  ones. ``TINY_THRESHOLD`` applies to the frames parsed after the write.
* A tap disabled in ``CONTROL`` drops whole frames from the next frame on
  (``RX_FIFO_DROPS``).
* A tool disabled in ``CONTROL`` has its frames dropped whole at the owners, at the grant
  or at its port, each frame at the first of its samples that reads clear
  (``TX_DISABLED_DISCARDS``). After it is enabled, fragments listed and frames granted from
  then on are sent. Which frames near the write are sent is stated under Tool scheduler
  and transmit MAC, Disabled tool.
* The tag registers are shadow copies. A commit makes them active with the key and map,
  and every tool applies them from the first frame whose preamble starts after they have
  crossed to its ``tx_clk``, within 2 us of ``cfg_commit``. Each frame carries one whole
  set of settings, old or new, and a tool never returns to the old set after sending a
  frame with the new one (Outer tag).

Pins of bank 8
--------------

The requirements put SPI, MDIO and the PHY resets on the bottom bank at 3.3 V and speak
of about 70 of the 205 pins. Bank 8 is the only bottom bank of the 381-ball package and
has 13 user pins, and the configuration flash keeps three of them (chip select and two
data lines), which leaves 10. SPI (4), MDC and MDIO (2) and one reset per PHY (8) would
need 14. We keep the package figure: the board has four reset lines (tap PHYs 0 and 1,
tap PHYs 2 and 3, tool PHYs 0 and 1, tool PHYs 2 and 3) and a single PHY is reset over
MDIO. The design uses 24 tap pins, 24 tool pins, the oscillator and 10 bank 8 pins, 59 in
all. With eight separate resets it would use 63, still short of 70 and not placeable on
bank 8. The pin plan note has the pin table.

Protocol models
---------------

The credit and placeholder protocol and the owner pipeline are model-checked with Rumur
(``make model``, outside CI). The protocol model notes describe both models, their sizes
and what they leave out. The message model (``models/credit.m``) has two slices, both
credit classes, placeholders, release lists, datagram tables and the reserve. The
pipeline model (``models/owner_pipeline.m``) follows the owner's match and commit stages
cycle by cycle at two contexts against a serial reference.

==============  ==========  ============  ======  ========
Model           States      Rules fired   Time    Result
==============  ==========  ============  ======  ========
credit          2,347,871   10,573,870    257 s   no error
owner_pipeline  4,754,456   12,641,402    157 s   no error
==============  ==========  ============  ======  ========

These are the runs of the restructured owner's pipeline model (commit 161ccab), recorded
with the earlier runs in the protocol model run record.

They check credit conservation (cells, contexts, reserve, release credit), no lost or
doubled frame, one group per placeholder, the flow order rules, drain to the empty state,
and for the pipeline that every commit, match and reclaim agrees with the serial
reference. Each check was seen to fail on a planted fault (``make model-faults``).

Writing the models fixed these rules, which this specification keeps:

* The parser sets ``tool_valid`` when it writes the placeholder and at no other time, and
  writes the placeholder only for an admitted fragment, after the reserve answer.
* A fragment with ``tool_valid`` whose context is not released answers its placeholder at
  once with an empty group and is then handled as uncovered (Owner engine).
* A fragment that arrives after its context closed is held in a new context and expires.
  It has no place in its flow.
* A datagram with a fragment sent without ``tool_valid`` because the release queue was
  full leaves the flow order rules (Flow order).
* Uncovered fragments are appended to the context's newest group while it has an entry
  not yet granted. A grant clears the context's group flag only when it grants that
  group's last frame.
* Cell and context credits of one pool return together on one path. A first fragment on
  the reserve takes and returns no pool credit, and the reserve is free again once that
  fragment has been sent.
* At most 4 x 15 contexts hold, because a fragment on the reserve is a first fragment and
  never holds.
* In the owner pipeline the fingerprint and key stages use registers and key rows as they
  stand at the start of the cycle, a timer job checks the context's opening time against
  the one its scan saw, and no context is picked from a view older than the last job's
  close (the restructured owner always has a handover cycle between the two).

The last rule came from a counterexample. A job closed the context that a fragment had
matched, the fragment then had to open a new context, and the one-cycle-old view still
showed the closed context in use, so the fragment reclaimed another released context
although one was free. Every counterexample is kept as an event list under ``tests/cases``
(``model_cex_*.txt``).
