Parser and hashes
=================

Each slice has one parser (``npb_parser``, ``core_clk``). It takes whole frames from the
receive FIFO, parses the headers while the frame is written into its frame store, computes
the flow and fragment hashes, decides where the frame goes and writes the descriptors and
the frame into one queue of the crossbar source port. Two engines run side by side:

* The parse engine reads a frame into the store, finishes the header parse, runs both
  Toeplitz hashes and maps the flow hash to a tool. It then leaves the result in a one-frame
  handoff register.
* The forwarder takes the handoff, searches the datagram table for a later fragment, checks
  credits and queue room, and writes the placeholder, D0, D1 and the frame beats.

So the next frame is parsed while the previous one is forwarded. The frame store is a
512-word ring (two DP16KD) and holds two frames of 2,000 bytes, the one being forwarded and
the one being parsed.

========  ======================  ===========================================================
Module    File                    Contents
========  ======================  ===========================================================
parser    npb_parser.sv           frame store, engines, pools, reserve, counters, commit
header    npb_parser_header.sv    streaming header parse, classification, hash tuples
toeplitz  npb_parser_toeplitz.sv  Toeplitz hash, 16 input bits a cycle
table     npb_parser_table.sv     datagram table and outstanding first fragments
========  ======================  ===========================================================

Ports
-----

All ports are in ``core_clk``. Buses with one set per owner are packed arrays indexed by the
owner (``cr_cells[k]`` is owner k's bus). Stream and bus formats are those of the interface
note.

=========================  =====  ==========  ==================================================
Port                       Dir    Width       Use
=========================  =====  ==========  ==================================================
TAP_ID                     param  int         tap of this slice, 0 to 3
clk, rst                   in     1           ``core_clk`` and its reset
rx_valid, rx_ready         in/out 1           receive FIFO output, first-word fall-through
rx_data, rx_sop, rx_eop    in     64, 1, 1
rx_bytes                   in     3
pq_valid, pq_queue         out    1, 3        writes into the source port queues
pq_data, pq_sop, pq_eop    out    64, 1, 1
pq_bytes                   out    3
pq_free                    in     5 x 10      free words per queue, index as ``pq_queue``
cr_valid, cr_source        in     4, 4 x 2    credit returns of the four owners
cr_cells, cr_context       in     4 x 6, 4
rsv_request                out    4           one-cycle reserve request per owner
rsv_answer_valid           in     4           reserve answers of the four owners
rsv_answer_source          in     4 x 2
rsv_answer_granted         in     4
cn_valid, cn_open          in     4, 4        context notices of the four owners
cn_context, cn_tap         in     4 x 6, 4 x 2
cn_tool, cn_fingerprint    in     4 x 2, 4 x 30
cfg_key, cfg_map           in     352, 512    shadow key and tool map
cfg_tiny_threshold         in     11
commit_request, cfg_commit in     1, 1        commit barrier
parser_parked              out    1
credits_ready              in     1           owners' sweeps done, frames may be taken
stat_event                 out    16          counter strobes, parser counters 0 to 13
parser_idle                out    1           no frame inside the parser
=========================  =====  ==========  ==================================================

Header parse
------------

The parse runs on the words as they are written into the store, so it costs no extra pass
over the frame. Frame words 0 to 2 give the MAC addresses and up to two VLAN tags (TPID
0x8100 or 0x88A8 in either position). From then on a realigner builds *realigned words*:
word r holds the eight bytes from the IP header start plus 8r. The IP header starts at
byte 14, 18 or 22, so a realigned word is lanes 6 and 7 (or 2 to 7) of one frame word
followed by the start of the next, a fixed two-way shift per frame. After the last word two
zero words are pushed through, so every header that starts inside the frame is seen.

IPv4 fields are taken from realigned words 0 to 2, and the ports from word ``IHL/2`` (lanes
4 to 7 when IHL is odd). IPv6 takes words 0 to 4 for the fixed header.

The IPv6 extension walk handles one header per realigned word. Header positions are kept
in 4-byte units from the IPv6 header, because an Authentication header of odd length ends
on a 4-byte boundary. A header at position p is read when realigned word ``p/2 + 1``
arrives, so the two-word window holds its first eight bytes wherever it starts. From that
window the walk takes the next header, the length and, for a Fragment header, the offset,
M flag and Identification. The only loop is position, length and bound, a few LUT levels,
and it never waits for a RAM.

The walk follows the model's rules exactly:

* Extension headers are Hop-by-Hop (0), Routing (43), Fragment (44), Destination Options
  (60), Authentication (51, ``(n+2)*4`` bytes), Mobility (135), HIP (139) and Shim6 (140).
  Fragment headers are 8 bytes and the others ``(n+1)*8``.
* A seventh extension header, or one that does not end within the first 256 bytes of the
  frame, or one that does not end within the frame (FCS excluded), stops the walk with the
  chain limit. The frame is then counted (``IPV6_CHAIN_LIMIT``), hashed as unfragmented on
  its addresses and the next header value where the walk stopped, with ports 0.
* The first Fragment header with a non-zero offset or M set makes the frame a fragment. A
  non-zero offset ends the walk there. An atomic fragment is walked over like any other
  header.
* Ports are taken for TCP, UDP and SCTP when the four bytes lie inside the frame, even past
  byte 256.

The frame size is only known at the end of the frame, while the walk runs ahead of it. So
the walk keeps the end and the type of each header it accepts, and after the frame the
first header that ends past the frame size turns the result into a chain limit with that
header's type as the protocol. Bytes read past the end are zero or FCS bytes, and the
size check discards every decision taken from them.

After the frame, four stages finish the parse: sizes, comparisons against the size,
classification, and address ordering with the tuple build. Non-IP frames and IP frames
too short for their header are hashed on the sorted MAC addresses and the EtherType after
the tags (``NON_IP``).

Hashes
------

Both hashes use one Toeplitz unit each and run together. A unit holds the tuple left-aligned
in a 296-bit shift register (tuple bit j is register bit 295 - j) and takes its top 16 bits
each cycle. Step s needs key bits ``K[16s]`` to ``K[16s+46]``. For the host key these come
from a 352-bit copy of the active key that shifts by 16 with the tuple. The fragment key is
fixed, so its 47-bit window comes from a constant table indexed by the step. Each cycle the
result takes, for every set input bit i of the step, the 32-bit window starting at key bit
``16s + i`` with ``K[j]`` as result bit 31. That is the definition of the team's hash
decision word for word, and zero bits after the tuple add nothing, so every tuple is
padded to the register width.

=================  ===========================================  ====  =====
Tuple              Layout, first bit first                      Bits  Steps
=================  ===========================================  ====  =====
IPv4 flow          address A, address B, protocol, port A, B    104   7
IPv6 flow          address A, address B, protocol, port A, B    296   19
MAC flow           MAC A, MAC B, EtherType                      112   7
IPv4 fragment      source, destination, protocol, ident (16)    88    7
IPv6 fragment      source, destination, fragment NH, ident (32) 296   19
=================  ===========================================  ====  =====

A and B are the lower and the higher address, and the ports follow the addresses. The
addresses are compared as 128-bit numbers (IPv4 and MAC at the top) in 16-bit chunks, which
are registered before the chunk results are combined. The owner is bits 1:0 of the
fragment hash, the fingerprint bits 31:2, and the tool is entry ``flow_hash[7:0]`` of the
active map, read in its own cycle.

Datagram table
--------------

The table mirrors the owner contexts whose first fragment came from this tap. Each owner
has 64 entries (fingerprint and tool) in four LUT-RAM banks of 16, banked by context
number modulo 4. Every owner's notices write only that owner's banks, so notices of all
four owners can land in the same cycle. The valid bits are flip-flops and a reset clears
them. Notices are registered once at the input and only those with ``cn_tap`` equal to
``TAP_ID`` are kept. An open notice writes its entry, a close notice clears it.

A later fragment searches the 64 entries of its owner, four a cycle. The outstanding first
fragments are checked in the start cycle, then 16 cycles read the groups of four, each
group is compared in the next cycle and the result is taken in the one after, 19 cycles
in all. One registered notice clears an outstanding entry and writes the table entry in the
same cycle, and the forwarder sends no first fragment during a search, so a datagram that
moves from the outstanding set into the table during a search is found in one of them. The
first hit gives the tool. A close notice that arrives during a search may or may not be
seen, which only decides whether that fragment is covered.

Up to four first fragments that were sent but not yet noticed are kept as outstanding
entries (owner, fingerprint, tool). An open notice of that owner with the same fingerprint
clears the lowest matching entry. A first fragment waits while all four are in use.

Admission and queues
--------------------

The forwarder handles one frame at a time.

* An unfragmented frame goes to release queue ``tool`` if ``pq_free`` of that queue covers
  D0 and its words. Otherwise it is dropped and counted (``RELEASE_QUEUE_DROPS``). The
  parser never waits for a release queue.
* A fragment needs ``ceil(L/32)`` cells and one context credit from its owner's pool (240
  cells and 15 contexts after reset, increased by every ``cr_*`` message addressed to this
  tap). When both are covered, the forwarder waits until the redirect queue has room for D0,
  D1 and the frame, takes the credits and sends. The parser stalls there, because the owner
  drains the redirect queue.
* A first fragment that its pools do not cover asks its owner for the reserve and waits for
  the answer. A grant sends it with ``uses_reserve`` and without taking pool credits, a
  refusal drops it. Any other fragment that is not covered is dropped. Every drop counts
  ``ADMISSION_DROPS_OWNERk``, and also ``CONTEXT_REFUSALS`` when the context pool was empty.
* A first fragment, and a later fragment that hit the table, get a placeholder in release
  queue ``tool`` just before D0, with ``tool_valid`` set. When that queue has no free word the
  fragment is sent uncovered (``tool_valid`` clear, no placeholder, no drop), because the
  owner then routes it through the free list and order is only lost for that datagram.

The forwarder tests ``pq_free`` again only four cycles after the last beat of a frame, so a
free figure that reflects a write up to three cycles late is still safe.

Counters follow the interface note. ``TABLE_HITS`` counts table hits of later fragments at
the search, before admission, as the model does. ``UNFRAGMENTED``, ``FRAGMENTS`` and
``PLACEHOLDERS`` count writes into the queues.

Commit
------

While ``commit_request`` is high the parse engine starts no new frame, and it raises
``parser_parked`` once it is idle or holds a finished frame in the handoff register. The
hashes and the map lookup are then complete, so the forwarder may go on sending. On
``cfg_commit`` the active key and map are loaded from ``cfg_key`` and ``cfg_map``. The fragment
key is a constant, so a commit never moves a datagram to another owner.

Cycle budget
------------

A minimum frame arrives every 60.5 cycles (84 bytes at 1 Gb/s in 90 MHz cycles). The parse
engine spends one cycle to start, one per frame word, two flush cycles, five cycles to
classify and build the tuples, one to load the hashers, 7 or 19 hash steps, one for the map
and one for the handoff. The forwarder spends one cycle to start, 20 for a table search
(later fragments only), one for admission, one per beat, one to release the frame, and
four cycles of settling. The unit testbench queues 120 frames at once and measures the
interval between frame starts:

======================================  ===========  ====================  ==========
Frames                                  Bytes        Cycles a frame        Line rate
======================================  ===========  ====================  ==========
IPv4 UDP, unfragmented                  64           28.0                  60.48
IPv4 later fragments (table search)     64           36.9                  60.48
IPv6 UDP, unfragmented                  66           41.0                  61.92
IPv6 later fragments (table search)     74           42.0                  67.68
======================================  ===========  ====================  ==========

The slowest case, the 64-byte later fragment, uses 61% of its line-rate interval, and the
IPv6 cases are bound by the 19 hash steps.

Verification
------------

``tests/unit/parser/run.sh`` regenerates the command file
``tests/cases/parser_unit/vectors.txt`` with ``gen_vectors.py`` and runs the self-checking
testbench in Verilator. The generator builds frames with the model's packet builder and
takes every descriptor field from the model's parser (``model/npbmodel/parser.py``), so the
RTL is compared with an independent implementation of the parse and hash rules. Queue,
admission and table decisions are mirrored in the generator from the interface note. The
testbench models the receive FIFO, fixed queue free figures, credit returns, reserve
answers (and another parser's answers on the same bus) and context notices.

* Toeplitz known answers: the five IPv4 and three IPv6 examples of the RSS verification
  suite, with and without ports, on both the host-key and the fixed-key unit, and input
  bits 288 to 295 of a 296-bit tuple against key bits typed in from the key.
* Parse: non-IP frames with 0 to 3 tags, IPv4 with 0 to 40 option bytes and TCP, UDP, SCTP
  and ICMP, equal addresses with swapped ports, a header longer than the frame, a version
  mismatch, IPv6 chains of 0 to 7 headers with every header type, chains ending before and
  past byte 256, odd Authentication lengths with and without a following Fragment header,
  truncated chains, a frame too short for the IPv6 header, tuples with their last bits set
  and 60 random frames of 64 to 2,000 bytes.
* Fragments: IPv4 and IPv6 first, middle and last fragments, tiny first fragments and the
  tiny threshold, an atomic fragment.
* Table: a later fragment before its first fragment, covered from the outstanding set, from
  the table, notices of another tap or owner, a close, all 64 contexts of one owner, and
  the fifth outstanding first fragment waiting for a notice.
* Admission: context credits used up, credits of another parser ignored, cells used up,
  a reserve grant and a refusal.
* Queues: release queue one word short and exact, a placeholder queue without room, the
  redirect queue one word short stalling the fragment.
* Commit: shadow writes without effect, a commit between frames, and a commit raised
  after the last frame of a queued burst.
* Reset: a core reset in the middle of a frame while the previous frame is being
  forwarded, frames held in the FIFO through the sweep (nothing taken, written or counted)
  and taken in the first cycle after ``credits_ready``, and no frame taken before
  ``credits_ready`` after the first reset.
* Counters 0 to 13 after every section, and the rates above.

Every check was seen to fail on a planted fault in a scratch copy of the RTL (a shifted
key window, the 256-byte bound moved by four bytes, a wrong Authentication length, notices
of other taps accepted, reversed address order, a wrong Fragment header distance, a
redirect room test one word short, the context credit ignored, frames taken before
``credits_ready``, and the handoff slot left full by a reset).

Not covered by this testbench: the receive FIFO's own timing, a crossbar whose ``pq_free``
lags by more than three cycles, fingerprint collisions inside the table (the model leaves
them ambiguous) and a four-state run (the testbench needs Verilator).

Timing
------

Out of context at 120 MHz the parser reaches 135.7 MHz on seed 1 and 129.0 MHz on seed 2,
with 7,953 LUTs, 5,585 flip-flops, two DP16KD and 128 LUT-RAM blocks. The IPv6 walk was
the hardest loop. Its bound is tested as one compare against the room left before byte
256, on both window halves at once, and the Fragment fields and header records are
written without waiting for the bound, because a chain limit masks them later.
