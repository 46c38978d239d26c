Verification
============

The broker is checked against a bit-exact reference model written in Python (package
``npbmodel`` in ``model/``, standard library only, tests with pytest). The model builds the
traffic of every scenario, runs it through a reference broker and writes two text files per
scenario: the stimulus that the top-level testbench drives into the device, and the frames
and counter values it must see. The testbench is SystemVerilog and reads both files with
``$fscanf``.

We regenerate the committed scenarios and run the model's own tests with::

    PYTHONPATH=model python3 -m npbmodel.gen            # writes tests/cases/<scenario>/
    python3 -m pytest tests/model -q

Release runs use the long variants, which are generated into the build tree and never
committed::

    PYTHONPATH=model python3 -m npbmodel.gen --long --out build/cases_long

``--only <name> ...`` restricts the run to some scenarios. Every scenario has a fixed seed,
so the output is the same on every machine, and a test fails when a committed file differs
from what the generator writes now.

Model
-----

The model has four parts.

* ``packet``: Ethernet frames with FCS (CRC-32 of 802.3) and up to two VLAN tags, IPv4 with
  options, checksums and real fragments of a datagram at chosen offsets, sizes and overlaps,
  IPv6 with extension-header chains and fragments, TCP, UDP, SCTP, ICMP and ICMPv6.
* ``toeplitz`` and ``parser``: the hashes and the header walk, bit for bit as the parser
  does them.
* ``broker``: the receive MACs, parsers, owners and tool ports at the level of frames and
  counters. It processes frames in order of the end of their last byte on the tap, which
  stands for their arrival anywhere inside the device.
* ``gen``: the scenarios and the file writer, with the scenarios of ``review``, ``design``
  and ``tags`` beside it.

The reference broker does not model cycles. Every outcome that depends only on frame
contents, arrival order and configuration is predicted exactly. Outcomes that depend on
internal timing are either kept out of a scenario by the margins below, or bounded and
checked by conservation.

Parser rules
~~~~~~~~~~~~

* The receive MAC drops a frame of more than 2,000 bytes as a giant, then one of fewer
  than 64 bytes as a runt, then one with a bad FCS, then a good frame of a tap whose enable
  bit in ``CONTROL`` is clear when the frame starts (``RX_FIFO_DROPS``).
* Up to two VLAN tags (TPID 0x8100 or 0x88A8, in either position) are skipped. A third tag
  is not walked, so the frame is non-IP with EtherType 0x8100.
* IPv4 needs version 4, IHL of at least 5 and the whole header in the frame. IPv6 needs
  version 6 and the fixed header in the frame. Anything else is hashed on its MAC tuple and
  counted as ``NON_IP``. "In the frame" means before the FCS.
* The IPv6 walk follows Hop-by-Hop (0), Routing (43), Fragment (44), Destination Options
  (60), Authentication (51, length ``(n+2)*4``), Mobility (135), HIP (139) and Shim6 (140).
  It stops at the upper-layer header. It exceeds its bound when a seventh extension header
  follows six, or when a header does not end within the first 256 bytes of the frame
  (counted from the destination address). Such a frame counts in ``IPV6_CHAIN_LIMIT`` and
  is hashed on its addresses, the Next Header value where the walk stopped and zero ports.
  It is sent as unfragmented, unless the walk passed the Fragment header of a first
  fragment (offset 0, M set) before it stopped. That frame is a first fragment with zero
  ports, so its later fragments find it at their owner.
* A Fragment header with a non-zero offset ends the walk, so a later fragment never exceeds
  the bound behind its Fragment header. A first fragment walks on to its upper layer. An
  atomic fragment (offset 0, M clear) is unfragmented.
* Ports are taken for TCP, UDP and SCTP when the first four bytes of the transport header
  are in the frame, otherwise both are zero.
* The flow tuple is sorted (lower address first, ports following their addresses, equal
  addresses ordered by port). The tool is ``MAP[flow_hash[7:0]]``.
* The fragment tuple is unsorted: IPv4 source, destination, protocol and 16-bit
  identification (88 bits), IPv6 source, destination, the Fragment header's Next Header and
  32-bit identification (296 bits). The owner is ``frag_hash[1:0]`` and the fingerprint
  ``frag_hash[31:2]``.

The known-answer tests use the five IPv4 and three IPv6 examples of the RSS verification
suite (Intel 82599 10 GbE Controller Datasheet, section 7.1.2.8.3), with and without ports,
and single input bits 288 to 295 of a 296-bit tuple, which reach key bits 326 and beyond.

Owner rules
~~~~~~~~~~~

* A fragment covers units ``offset`` to ``offset + ceil(payload/8) - 1`` in 8-byte units.
  The payload is the IPv4 total length less the header, or the IPv6 bytes after the
  Fragment header.
* A fragment that adds no new unit is a duplicate, one that adds some but not all is an
  overlap. A first fragment whose payload holds less than the transport header (TCP 20,
  UDP 8, SCTP 12, ICMP and ICMPv6 8 bytes, counted after any extension headers that follow
  the Fragment header) is tiny, and so is a non-last fragment with fewer payload bytes than
  ``TINY_THRESHOLD``. The flags are independent.
* A context that needs a ninth disjoint interval is untracked. It releases as before,
  flags no further duplicates or overlaps, never completes and closes at the reassembly
  timeout.
* A context completes when a last fragment has arrived and units 0 up to its end are all
  received. It then lingers. A fragment that hits a lingering context counts in
  ``LATE_FRAGMENTS`` and goes to the datagram's tool with its flags.
* A holding context expires at the hold timeout, and every released context, complete or
  not, closes at the reassembly timeout and counts in ``REASSEMBLY_CLOSES``.
* With 64 contexts in use, a new datagram reclaims the complete context with the oldest
  last fragment, else the released context with the oldest last fragment.
* A new context takes the lowest free context number of its owner, or the number of the
  context it reclaims.
* A later fragment hits the parser's datagram table (``TABLE_HITS``, a placeholder) when
  its tap forwarded a first fragment of the same owner and fingerprint and the context has
  not closed since. Among several such entries the one with the lowest context number
  gives the tool. The placeholder covers the fragment only when its own context is released
  or complete with that tool. Otherwise the owner serves an empty group at that tool, and
  the fragment goes out uncovered.
* A first fragment takes the owner's reserve (``RESERVE_GRANTS``, ``RESERVE_USES``) when
  the cells held for its tap at that owner, plus its own cells, exceed 240, or when its tap
  holds 15 contexts there. Held cells stay until their group leaves, so the grant is sure.
  A first fragment whose pool could exceed 240 with released cells that leave up to 20 us
  later than the model's estimate gets a bound of one on both counters, summed over a run.
  Such possible requests may overlap, because they exist only if the device is slower than
  the model's estimate, and the model refuses a scenario only when a sure request meets
  another one. The reserve cells are taken from no pool.

Outer tag
~~~~~~~~~

* A tool whose tag enable is set in the active settings sends each frame with four bytes
  after byte 11: ``TAG_TPID``, then the PCP, DEI 0 and the VID of the tap on which the frame
  arrived, and a new FCS over the tagged frame. A fragment released by another slice's
  owner keeps its own arrival tap. ``TX_BYTES`` counts the frame as sent.
* The tag registers keep only their fields (``TAG_TPID`` 15:0, ``TAG_CONTROL`` 7:4 and 2:0,
  ``TAG_VIDk`` 11:0) and are shadow copies. A ``COMMIT`` write with bit 0 set makes them
  active, and a core reset returns shadow and active copies to their reset values. A tx_clk
  reset leaves the settings as committed.
* The model gives a frame the settings in force when it emits the frame (the end of its
  arrival, or its release by the owner). A change counts from the start of its ``COMMIT``
  write or core reset.
* Every tool's backlog is counted with the tag, 24 byte times besides the frame on a tagged
  tool, so a scenario whose tagged share leaves the burst tolerance is refused as an
  untagged one is.

A frame emitted before a change starts may wait in its tool's backlog and start after it,
and one emitted after the start may still leave with the old settings. The window of a
change therefore runs from its start to the time the new settings have surely reached the
tool ports, plus the release latency and the largest backlog. A frame that starts outside
the window carries what the model gave it, and inside it either set is accepted through the
``Y`` lines (expected.txt, below):

=====================================================  ==========================
Part of the window after the start of the change       Value
=====================================================  ==========================
``COMMIT`` write, to its latest end                    10 us, later if queued
Parsers finishing a 2,000-byte frame in hand           3 us
Commit stream, 42 ``core_clk`` cycles                  0.5 us
Core reset instead of the write                        its length and 2 us
Settings crossing to every tool port                   2 us
Release latency                                        2 us
Largest backlog (4,628 bytes at 1 Gb/s)                37.0 us
=====================================================  ==========================

The model refuses a frame for a tool whose tag enable changes, from 39 us before the start
of the change to the end of its window, because its length would change. It also refuses two
changes whose windows overlap, a change whose window meets a tx_clk reset window, and a
change in which a tap's old or new tag equals another tap's, which would make the ``Y``
lines ambiguous. A ``COMMIT`` that changes only tag settings does not change any frame's
hash, so frames may be parsed during it.

Exact and conserved outcomes
----------------------------

Exact outcomes are the tool of every frame, the set of frames at each tool, the order
chains, and every counter in a ``K`` line. The host's timeout writes are clamped as whole
32-bit words (``HOLD_TIMEOUT`` 1 to 500, ``REASM_TIMEOUT`` 1 to 65,535). The generator
keeps the events of an exact scenario clear of these margins, and the reference broker
refuses a scenario that breaks one:

=====================================================  ==========================
Margin                                                 Value
=====================================================  ==========================
Fragments of one datagram arriving on two taps         5 us apart
Fragment against the close of its context              10 us beyond the window
Frame parse against a key or map ``COMMIT``            3 us beyond the window
Fragment parse against another timer or threshold      3 us beyond the window
Holding contexts per parser and owner                  at most 13 of 15
Held cells per parser and owner                        at most 204 of 240
Held and waiting cells per parser and owner            at most 240 with the new fragment
Clock loss against a frame edge                        2 us
Frame start against a change of its tap's enable bit   1 us beyond the window
Release queue entry inside a tx_clk reset              3 us from either end
Release queue entries before and after such a reset    60 us apart
Released cells leaving later than estimated            20 us
=====================================================  ==========================

The close window of a context runs from its opening plus the timeout to its last fragment
plus the timeout plus 3 us, so the model holds whichever reference the owner uses and
the timer tick and scan. A write takes effect between the earliest end of its transaction
(56 bits at 20 MHz, 2.8 us after its start) and the latest (10 us after the later of its
time and the previous transaction's latest end).

Three kinds of scenario are checked partly by conservation:

* Admission drops (``skew_small`` and the first phase of ``drain``). Every fragment at the
  overloaded owner may be missing, and counters that such drops change get bounds.
* Resets of one domain. Frames that arrive from 30 us before a core or tx_clk reset to
  60 us (core) or 30 us (tx_clk) after it, and frames on a tap from 2 us before its rx_clk
  reset to 20 us after it, may be missing, and their counts are bounds. A core reset clears
  every counter, so ``K`` lines count from it.
* Clock loss. The frame in progress is cut and counted exactly, and the tap stays silent
  until 120 us after its clock returns.

A crossing reset (rx_clk reset or clock loss) may discard frames that ``RX_FRAMES`` counted
before the parser read them (``RX_RESET_DROPS``). The model bounds that counter by the
frames in the reset window and adds, for every such tap, an ``S`` line for ``RX_FRAMES``
equal to ``FRAMES_IN`` plus ``RX_RESET_DROPS``. When no frame of the tap starts inside a
reset or the 20 us after it, a second ``S`` line requires the frames sent on the tap to
equal the sum of its receive MAC counters, so no frame is counted at two points.

A tx_clk reset longer than 6 us stops every grant from 3 us after it starts to 3 us before
it ends. Frames that reach a release queue or an owner list in that time wait for the end
of the reset and are exact, and the model fills each release queue word by word (the frame
in 8-byte words and its D0, or a placeholder of one word, 512 words in all). An
unfragmented frame that does not fit is dropped (``RELEASE_QUEUE_DROPS``). A fragment
whose placeholder does not fit is sent without one (``UNCOVERED_FRAGMENTS``), and every
frame of its datagram leaves the order chains. The model refuses a queue that had entries
within 60 us before such a reset, or has one within 60 us after it. Outside such resets the
burst tolerance keeps every release queue from filling, except in a declared overload
window.

An overload window names a tool that the taps feed beyond its share. Every frame for that
tool that ends in the window may be dropped at its release queue (a ``U`` line), and every
fragment for it may be sent uncovered, so its datagram leaves the order chains; the frames
of the tool that are sent keep the order of their flow. The window lasts until the tool has
sent every byte routed to it from the window's start plus what its transmit FIFO and two
grants hold, and the model refuses a frame for the tool that ends between the window's end
and that time. The counters the window makes uncertain get bounds, with a floor taken from
the scheduler's round robin: while the other taps that feed the tool each keep a frame
waiting, a release queue is granted at most once per round, and a round carries at least
the smallest frame of each of them. A tap whose frames arrive faster than that frees
words must drop at least one frame, and a run of equal frames that leaves the queue fuller
than the later placeholders can find room in must send at least one fragment uncovered.
``S`` lines then tie ``UNFRAGMENTED`` plus ``RELEASE_QUEUE_DROPS`` to the frames offered,
``PLACEHOLDERS`` plus ``UNCOVERED_FRAGMENTS`` to the fragments whose tool the parser knew,
and the tools' own frames to ``UNFRAGMENTED``.

In these scenarios ``S`` lines tie the counters together: per parser, the fragments sent
plus the admission drops equal the fragments offered, the owners receive what the parsers
send, each owner releases or expires what it receives, the tools transmit what the owners
release plus the unfragmented frames (for a tool without optional unfragmented frames),
and every placeholder is served by one group.

Scenario files
--------------

Each scenario is a folder ``tests/cases/<name>/`` with ``stimulus.txt`` and
``expected.txt``. Lines are whitespace-separated fields. Lines starting with ``#`` are
comments, and the first line of each file says that it is generated. Numbers are decimal
unless the table says hex. Hex fields have no prefix. The bytes of a frame (``<bytes>``
below) are one field of two hex digits a byte, first byte first, without spaces, and the
field holds exactly the ``n`` bytes of its line.

stimulus.txt
~~~~~~~~~~~~

The lines after the ``P`` lines are sorted by time.

=====================================  =======================================================
Line                                   Meaning
=====================================  =======================================================
``P <tap> <ppm>``                      RXC offset of the tap, -100 to 100 ppm. Four lines
``F <tap> <t> <n> <bytes>``            frame of ``n`` bytes (FCS included), sent on the
                                       tap no earlier than ``t`` ns and 12 byte times after the
                                       end of the previous frame of that tap, with the usual
                                       seven preamble bytes and SFD. A bad FCS is a wrong
                                       value in the last four bytes
``W <t> <addr> <data>``                SPI write, address 4 hex digits, data 8 hex digits
``Q <t> <addr> <data>``                SPI read whose data must equal ``data``
``R <t> <addr>``                       SPI read without check
``L <tap> <t> <d>``                    the tap's RXC stops at ``t`` ns for ``d`` ns. The frame
                                       in progress is abandoned and not resent
``X <domain> <t> <d>``                 reset of one domain (``core``, ``tx``, ``spi``, ``rx0``
                                       to ``rx3``) asserted from ``t`` for ``d`` ns
``E <t>``                              end of stimulus, see below
=====================================  =======================================================

SPI transactions run in file order, each starting no earlier than its time and after the
previous one, with SCLK between 10 and 20 MHz. An access refused by the core (status bit 1
of the following transaction) is repeated until it is accepted. ``X spi`` holds CS_N high
for its duration. It always falls inside a write, which is abandoned and not repeated, and
the next line starts the first transaction after it.

Times count from the start of the simulation. The testbench releases its power-on resets
well before 10 us, the first SPI access is at 10 us and the first frame at 100 us. The model
assumes that the core is ready and the setup writes have landed before 90 us. After
``E``, the testbench runs until time ``t`` and until no tool port has sent a frame for
20 us, then reads the counters named in ``expected.txt`` (low word first, which latches the
high word) and compares. The generator places ``E`` after every context has closed, so
no counter moves after it.

expected.txt
~~~~~~~~~~~~

===============================================  =============================================
Line                                             Meaning
===============================================  =============================================
``A <tool>``                                     the tool may send aborted frames (TX_ER, cut
                                                 or bad FCS), which the testbench discards.
                                                 Without this line an aborted frame is an
                                                 error
``Y <tool> <from> <to> <old> <new>``             window of a tag settings change at ``tool``
                                                 for the frames of one arrival tap: ``old``
                                                 and ``new`` are frame bytes 12 to 15 (TPID
                                                 and TCI, 8 hex digits) under the settings
                                                 before and after it, ``from`` and ``to`` in
                                                 ns. See below
``T <tool> <k> <c1>,...,<ck> <n> <bytes>``       frame of ``n`` bytes (FCS included) that
                                                 must leave ``tool``, member of the ``k`` order
                                                 chains listed. ``k`` is 0 and the list is
                                                 ``-`` for a frame in no chain
``U <tool> <k> <c1>,...,<ck> <n> <bytes>``       as ``T``, but the frame may be missing
``K <addr> <value>``                             48-bit counter at ``addr`` (hex, its low word)
                                                 must read ``value``
``B <addr> <min> <max>``                         counter must lie in ``min`` to ``max``
``S <value> <m> <term1> ... <termm>``            the sum of ``m`` counters, each an address in
                                                 hex with an optional ``-`` for a negative
                                                 term, must equal ``value``
===============================================  =============================================

A counter that appears in no line is not checked (``RX_LINK_DOWNS`` never is, because it
depends on the PHY model's in-band status).

The testbench checks the tool ports as follows.

* Every complete frame with a good FCS and without TX_ER is matched to the first unmatched
  ``T`` or ``U`` line of its tool with the same bytes. A frame with no such line is an
  error. The generator makes every expected frame of a tool unique.
* The position of a line in a chain is its rank among the lines of that chain in file
  order. A matched frame must come later in each of its chains than every frame already
  matched in that chain. Frames in no common chain may leave in any order.
* At the end every ``T`` line is matched. In a scenario without ``A`` lines each tool
  has sent exactly ``TX_FRAMES`` frames.

``Y`` lines come after the ``A`` lines and ahead of every frame line. A frame that ``tool``
starts (first preamble byte on the wire) within ``from`` to ``to`` ns and whose bytes 12
to 15 equal ``old`` or ``new`` of a ``Y`` line of that tool matches a ``T`` or ``U`` line
when the two are equal after bytes 12 to 15 of both have been replaced by ``new`` wherever
they equal ``old`` or ``new``. For each tool and pair of ``old`` and ``new``, once a frame
inside the window has carried ``new``, a later frame carrying ``old`` is a mismatch.
Outside every window the bytes must be exact. The model writes one ``Y`` line per tool and
arrival tap whose tag changes, for every ``COMMIT`` write that changes the active tag
settings and for every core reset that returns them to their reset values.

Order chains
~~~~~~~~~~~~

The chains carry the flow-order rule. For a flow (sorted flow tuple), a tap and a tool, one
chain holds, in arrival order on that tap:

* the flow's unfragmented frames,
* each datagram whose first fragment arrived on that tap, as its held fragments from that
  tap followed by the first fragment, at the position of the first fragment,
* the datagram's later fragments from that tap, each at its own position.

Fragments held from another tap get a chain of their own: the flow's frame just before the
datagram on the first fragment's tap, those held fragments in their arrival order, and the
first fragment. Every datagram also has one chain per tap with its fragments from that tap
in arrival order. A fragment whose datagram's first fragment arrived on another tap, after
it, is only in that last chain, so its place among other frames is free.

Scenarios
---------

Each scenario has a short variant, committed, of at most a few hundred frames, and a long
variant for release runs. Tool shares include preamble, gap and the outer tag. Every tool
is tagged with the reset settings unless the scenario says otherwise.

====================  ============================================================================
Scenario              What it checks
====================  ============================================================================
``line_rate_min``     64-byte frames back to back on all four taps (offsets +100, -100, +60 and
                      -60 ppm), half of them two-fragment datagrams spread over the four owners,
                      each tool fed a quarter of every tap, so 100% of its line rate. Every tag
                      enable is cleared first, because a tagged tool carries only 84/88 of it
``skew_530``          full skew: every fragment goes to owner 0 in 530-byte frames (IPv4 with a
                      4-byte option), four later fragments on one tap and the first fragment
                      66 us later on another, each tap at 74%. A source's held and waiting
                      cells reach 221 of its 240 (13 fragments), one fragment short of the
                      specification's envelope
``skew_small``        full skew with 198-byte fragments and first fragments late, beside
                      unfragmented frames at the same taps. Fragments may be dropped at
                      admission. Unfragmented frames are exact
``skew_small_mixed``  full skew at line rate, nine slots in ten a two-fragment datagram for
                      owner 0 with its first fragment first (24 bytes of payload, 24 to 176 in
                      every fourth datagram, then 16 bytes), the others unfragmented 64 to
                      103-byte frames, taps 0 to 100 ppm slow. No receive FIFO drop, every
                      unfragmented frame sent, fragments dropped only at admission
``reorder_taps``      ten-fragment datagrams with odd fragments on taps 1 and 3 ahead of even
                      ones on taps 0 and 2 (five disjoint ranges), eighteen-fragment datagrams
                      whose nine odd fragments make a ninth interval (untracked), and random
                      orders over random taps
``flow_order``        one UDP flow on tap 0 alternating two-fragment datagrams (owners 1, 3, 0
                      and 2 in turn, every third one with its second fragment first) and
                      unfragmented frames, with the other taps loading its tool to about 90%
``flags``             duplicates and overlaps of open and held datagrams, a TCP first fragment of
                      16 bytes, a non-last fragment below ``TINY_THRESHOLD`` (64), a repeated
                      first fragment, late duplicates and overlaps on lingering contexts, and a
                      fragment after the reassembly timeout that holds and expires
``ipv6_chains``       IPv6 datagrams with Hop-by-Hop, Routing, Destination Options, Mobility, HIP,
                      Shim6 and AH headers: six headers, a first fragment with seven, headers
                      ending at byte 254 and at byte 262, VLAN-tagged ones, an atomic fragment,
                      unfragmented packets with two and seven headers, and ICMPv6
``collisions``        six datagrams with one identification on owner 2, two datagrams whose
                      fragment hashes are equal in all 32 bits (a source change solved over
                      GF(2)), and 70 datagrams open at owner 1 with reclaims and reopened
                      contexts that expire
``tap_loss``          tap 2 loses RXC for 40 us inside a first fragment whose later fragments
                      wait at owner 1 and expire, while the other taps carry on and tap 2
                      resumes
``commit``            new key and tool map written to the shadow registers and committed with
                      datagrams in flight on both sides of the commit
``drain``             owner 0 is sent more large and small later fragments than its cells and
                      context credits hold, none ever completes, and after the hold timeout
                      full-skew traffic must pass exactly
``reset_core``        core_clk reset in mid-traffic, register writes starting in the first cycle
                      after it, a scratch read-back and the ID register. Tag settings TPID
                      0x88A8, PCP 5 and VIDs 101 to 104 are committed before the traffic,
                      ``TAG_TPID`` reads its reset value after the reset, and new settings
                      (TPID 0x9100, PCP 3, VIDs 301 to 304) are committed
``reset_tx``          tx_clk reset in mid-traffic, datagrams released right after it with the
                      committed tag settings (TPID 0x88A8, PCP 5, VIDs 101 to 104), which the
                      ``reset_rx`` and ``reset_spi`` scenarios commit as well
``reset_rx``          rx_clk reset of tap 1 while a frame arrives, a frame starting as the reset
                      ends
``reset_spi``         CS_N cuts a write to ``SCRATCH``, a write to ``TINY_THRESHOLD`` starts as
                      CS_N falls again, and both registers are read back
``mac_errors``        bad FCS, a 60-byte runt, a 2,001-byte giant, 2,000-byte non-IP and IP
                      frames, double-tagged 1,526-byte frames, and fragments in 2,000-byte and
                      double-tagged full-size frames
``tool_disable``      tool 2 disabled in traffic and read back, then loaded by all four taps at
                      line rate, six 1,518-byte fragments from one tap to one owner (288 cells,
                      more than a pool) and a group, then enabled again, with light traffic
                      to the other tools across both writes
====================  ============================================================================

Second review scenarios
~~~~~~~~~~~~~~~~~~~~~~~

The ``review_*`` scenarios (module ``review``) hold the cases of the second design review.
The comment lines at the top of each file say what it contains and checks, and
``tests/model/test_review.py`` checks the model's own answer on each. They are short
(at most 320 frames, under 1 ms). ``review_inorder_full``, ``review_stale_placeholder``
and ``review_collision_skew`` have long variants that differ (``run.sh long <name>``),
because their full load does not fit the 5 MiB limit of the committed files.

* ``review_reclaim_long``: a 33-fragment in-order datagram on tap 0 stays open while 73
  two-fragment datagrams of 530 bytes from taps 1 to 3 fill owner 0's contexts, and the 10
  reclaims take only complete contexts.
* ``review_context_credit``: 20 datagrams per tap in 64-byte frames wait at owner 0 with
  their second fragment 280 us ahead, so the context credits run out, and fragments are
  dropped only at admission (conservation).
* ``review_group_append``: a fragment without a placeholder arrives on the tap of an
  earlier held fragment while its datagram's group waits behind a loaded tool, and leaves
  after it.
* ``review_table_eviction``: a last fragment after 20 newer first fragments on its tap is
  still covered by the datagram table and leaves ahead of the flow's next frame.
* ``review_ipv6_next_header``: IPv6 fragments with Destination Options after the Fragment
  header meet in one context, with identifications that an upper-layer hash would split.
* ``review_core_reset_tx``: a core_clk reset while every tool sends a 2,000-byte frame,
  which may leave aborted or whole but never cut with a valid FCS.
* ``review_inorder_full``: in-order two-fragment datagrams of 530-byte frames from all
  four taps to owner 0 at 98.9% of line rate, every fragment its own group, all exact.
  The short file has one datagram per tap. The long variant runs 500 per tap (4.4 ms)
  and loads owner 0's source bus as the specification's budget has it.
* ``review_stale_placeholder``: later fragments that take a colliding datagram's tool
  from the table and find their context holding, released for another tool, or closed.
  Each placeholder is answered by an empty group, and frames of the flow behind it stay
  exact and in order. In the long variant five 1,000-byte frames follow the last one and
  would overflow its queue if the answer waited for the hold timeout.
* ``review_collision_skew``: eight IPv6 datagrams with one fragment hash at owner 0, their
  74-byte later fragments back to back on all four taps for 15 us (60 us in the long
  variant, which reaches the refusals). The burst is optional, and the sums require that
  every fragment is sent or refused at admission and is released or expires. Then two
  held datagrams per tap (13 in the long variant) follow. They are exact, except that in
  the long variant the 52 first fragments come back to back faster than owner 0 answers
  them, so from the fifth of a tap on they may be dropped at admission while four are
  outstanding.

For them the model gained two rules. Inside a lossy window, the first fragment of a
datagram whose later fragment was refused opens a context of its own, where the model
used to refuse the scenario. A core reset leaves each tool that had a frame in the 30 us
before it a ``TX_ABORTS`` bound of one, because the abort is counted after the sweep that
clears the counters.

Design row scenarios
~~~~~~~~~~~~~~~~~~~~

The scenarios of module ``design`` cover rows of the review table found during the design
and the rules fixed with them. Like the review scenarios they are short, carry their
description in the files' comment lines, have no long variant, and are checked on the
model alone by ``tests/model/test_design.py``.

* ``timeout_clamp``: 0, 0xFFFFFFFF and 0x200 written to ``HOLD_TIMEOUT`` and 0 and 0x10000
  to ``REASM_TIMEOUT``, each read back clamped, then a fragment held for 400 us and a
  duplicate 300 us after its datagram completed, which only the clamped values keep, and
  a fragment that expires under a hold timeout written as 0.
* ``tap_disable``: tap 1 disabled and enabled again in traffic, both writes read back.
  Its frames in between, a later and a first fragment among them, are dropped whole, and a
  bad FCS still counts as an FCS error.
* ``ipv6_chain_first``: IPv6 first fragments whose walk reaches its seventh header or byte
  256 after the Fragment header, with their later fragments held first, and a datagram
  whose every fragment reaches the bound before its Fragment header.
* ``reset_rx_fifo``: an rx_clk reset of each tap 24, 48, 80 or 120 ns after a good frame
  ends, with the two ``S`` lines of a crossing reset on every tap.
* ``reserve_first``: 204 held cells of tap 0 at owner 2, then a 37-cell first fragment
  that takes the reserve.
* ``queue_full``: a 60 us tx_clk reset in which tap 0 fills its release queue for tool 2
  to exactly 512 words. A first and a later fragment then go without placeholders and a
  frame is dropped.
* ``table_collision``: two pairs of datagrams with equal fragment hashes and different
  tools, both first fragments of each pair on tap 0, so a later fragment takes the tool of
  the entry with the lower context number, once the older entry's and once the newer's.
* ``tool_overload``: taps 1 to 3 send tool 2 back-to-back 2,000-byte frames for 260 us,
  each followed by a 64-byte frame for another tool, about four times tool 2's line rate.
  Tap 0 sends tool 2 sixty 120-byte frames of one flow and then 90 two-fragment datagrams
  of it, a third of them with the later fragment first. The overload window gives every
  parser at least one ``RELEASE_QUEUE_DROPS`` and parser 0 at least one
  ``UNCOVERED_FRAGMENTS``. The frames of the other tools are exact, and after the queues
  have drained the flow and new flows reach tool 2 exactly and in order. On 80fd259 the
  parsers counted 27, 9, 8 and 9 drops and parser 0 counted 118 uncovered fragments.
* ``order_free_list``: a datagram's uncovered fragments of tap 2 wait in owner 2's free
  list behind a backlog of tool 1, a table hit on tap 0 starts a new group, and tap 2's
  next fragments arrive while it waits. Tap 2's fragments must leave in arrival order.
* ``order_first_again``: the same traffic with the first fragment repeated on tap 2 in
  place of the table hit.
* ``order_two_lists``: fragments of tap 1 held before the first fragment on tap 0, the
  first fragment repeated on tap 2, then later fragments of taps 1 and 2 behind queued
  frames. Each tap's fragments must leave in arrival order.

Outer tag scenarios
~~~~~~~~~~~~~~~~~~~

The scenarios of module ``tags`` are short like the design row scenarios, carry their
description in the files' comment lines and are checked on the model alone by
``tests/model/test_tags.py``.

* ``tag_frames``: the tag registers are written with bits outside their fields and read
  back masked. Tools 0 to 2 are tagged with TPID 0x88A8, PCP 6 and VIDs other than the reset
  values, and tool 3 is untagged. Every tap sends every tool frames with none, one and two
  tags of their own, a double-tagged 2,000-byte frame leaves a tagged tool at 2,004 bytes
  and counts so in ``TX_BYTES``, IPv4 and IPv6 fragments are released by another slice's
  owner with the VID of their own arrival tap, and ``VERSION`` reads the release's value.
* ``tag_commit``: new settings (TPID, PCP, VIDs and tool 3's tag enable) are written to the
  shadow in traffic and read back, and committed 65 us later, with ``Y`` lines around the
  commit. Frames between the shadow writes and the commit carry the old settings exactly.
  Tool 3 gets no frame near the commit, and a datagram held across the commit leaves with
  the new settings.

Fragment key and tool enable scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``key_commit``: a new fragment key is committed with four datagrams open across the
  commit, two holding a later fragment and two with the first fragment released, and a
  hold timeout of 40 us. From 3 us before the commit to 70 us after it fragments are
  optional and checked by conservation sums and counter bounds, and datagrams begun after
  that are exact with every counter. ``FRAG_KEY0`` and ``FRAG_KEY10`` read zero.
* ``key_procedure``: the change without loss (tap enables cleared, ``REASM_TIMEOUT``
  waited, key written, ``COMMIT``, taps enabled), exact throughout. The datagrams after the
  change move from owner 0 to owners 1 to 3, so a key that was never applied fails.
* ``key_reset``: a key change, then a 2 us core reset in traffic with a write in the first
  cycle after it. The traffic after the reset must follow the new key, and ``VERSION``
  reads 0x00020001.
* ``review_collision_key``: a key other than the reset value is committed, then the frames
  of ``review_collision_skew`` and ``review_collision_refusals``, crafted against the reset
  key, are sent again. The 76 datagrams get 76 fingerprints, spread over all owners, with no
  refusal and every counter exact.
* ``review_collision_refusals``: each tap sends one later fragment of each of 17 crafted
  datagrams on one fingerprint and no first fragment. A tap has 15 context credits per owner
  and none comes back within the burst, so every parser must count at least 2 refusals.
  With a planted fault that drops the context test from the parser's admission (cells
  only), run once on 2f5f32f and not in CI, it fails on all four parsers
  (``CONTEXT_REFUSALS`` and ``ADMISSION_DROPS_OWNER0`` read 0, 8 mismatches), while
  ``review_collision_skew`` passes on the same build.
* ``tool_switch_traffic``: tool 1 is disabled and enabled again in traffic, with frames in
  its release queues and a released group at owner 3. Frames near either write are optional,
  ``TX_FRAMES`` plus ``TX_DISABLED_DISCARDS`` must equal the 92 frames routed to the tool,
  and the frames after the enable are exact.
* ``tool_switch_stalled``: tool 2's four release queues fill with 224 minimum frames during
  a tx_clk reset, and its enable is cleared before the reset ends, so all 224 are discarded
  at the grant and ``TX_DISABLED_DISCARDS`` must be exactly 224.

The files of all scenarios must stay below 5 MiB together (``tests/model``). The other seven
scenarios of this module use frames of 64 to 72 bytes wherever their case allows it, because
the committed scenarios had used 4.19 MB of the earlier 4 MiB limit. ``tool_overload`` needs
about 100 KB of frames at full load to fill the release queues (0.51 MB in its two files),
and the limit was raised to 5 MiB for it. The outer tag adds four bytes to every expected
frame, and the two tag scenarios keep to small frames. The fragment key scenarios then
brought the files to 5.61 MB. Frame bytes were written as two hex digits and a space each,
so they are now written as one unbroken hex string, which takes two characters a byte
instead of three and removes no scenario. The files of the 43 scenarios are 3,837,419 bytes
(3.84 MB) of the 5,242,880 allowed, measured at commit 920e8b2 after regenerating them.

Limits of the model
-------------------

* Timing is not modelled. Release order inside a chain comes from the rules above, and the
  tool load is only checked by a fluid estimate: each tool sends its frames in release
  order at line rate, tag included, its backlog stays within the burst tolerance of 4,628
  bytes (specification, Tool share) in exact scenarios, and a released fragment holds its
  cells until it has left the tool plus 2 us.
  Frames held by a tx_clk reset are left out of the backlog, because their queue is
  modelled word by word, and no other frame may reach their tool before they have left.
* Admission is modelled only in its sure cases. Where drops can occur, fragments are
  optional and counters bounded, and the bounds on owner counters are loose.
* MDIO and ``RX_ERRORS`` (the PHY model asserts no RX_ER) are not generated. Runts and
  giants carry a good FCS. A clock loss on a disabled tap, and a change of a tap enable bit
  in a scenario with a core reset, are refused.
* A change of a tool enable bit is exact only for frames of that tool that the model
  emits more than 49.0 us (a full backlog, the release latency and 10 us) before the
  write starts, or more than 3 us after it has surely ended. Other frames of that tool,
  and a core reset in a scenario that changes the bits, are refused. A discarded frame
  leaves its order chains, and scenarios that write ``CONTROL`` add
  ``TX_DISABLED_DISCARDS`` and one ``S`` line per tool (sent plus discarded equals
  routed).
* A frame cut on the wire by a tx_clk reset may count in ``TX_RESET_DISCARDS`` or not,
  so both counters are bounds in that scenario.
* A table lookup among entries with equal fingerprints is refused when a context number
  could depend on a close near its opening, or when one of the entries was made less than
  5 us before, because an outstanding first fragment takes priority over the table.
* Release queues are modelled only while a tx_clk reset stops the grants. The frames left
  on the wire or in a transmit FIFO at the reset stay optional.
