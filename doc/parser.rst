Parser and hashes
=================

Each slice has one parser (``npb_parser``, ``core_clk``). It takes whole frames from the
receive FIFO, parses the headers while the frame is written into its frame store, computes
the flow and fragment hashes, decides where the frame goes and writes the descriptors and
the frame into one queue of the crossbar source port. Three stages run side by side:

* The ingest engine reads a frame into the store while the header parse runs on its words.
  The parse ends by classifying the frame, which waits until the hash stage is free.
  The parse takes each word from its own input registers a cycle after the store does.
  ``rx_valid`` leaves a register in the tap and ``rx_ready`` is one LUT of the ingest flag
  and the registered store room, so neither runs through the parse logic in the cycle it
  crosses between the tap and the parser.
* The hash stage runs both Toeplitz hashes, one tuple byte a cycle, and maps the flow hash
  to a tool. It then leaves the result in a one-frame handoff register.
* The forwarder takes the handoff, searches the datagram table for a later fragment, checks
  credits and queue room, and writes the placeholder, D0, D1 and the frame beats.

So one frame is ingested while the one before it is hashed and the one before that is
forwarded. The frame store is a 512-word ring (two DP16KD) and holds two frames of 2,000
bytes, the one being forwarded and the one being ingested.

========  ======================  ===========================================================
Module    File                    Contents
========  ======================  ===========================================================
parser    npb_parser.sv           frame store, stages, pools, reserve, counters, commit
header    npb_parser_header.sv    streaming header parse, classification, hash fields
hash      npb_parser_hash.sv      header word memory, flow and fragment Toeplitz hashes
table     npb_parser_table.sv     datagram table and outstanding first fragments
equal     npb_parser_equal.sv     wide equality as bit pairs and an AND tree
========  ======================  ===========================================================

Ports
-----

All ports are in ``core_clk``. Buses with one set per owner are packed arrays indexed by the
owner (``cr_cells[k]`` is owner k's bus). Stream and bus formats are those of the interface
note.

=========================  ======  ==============  ==================================================
Port                       Dir     Width           Use
=========================  ======  ==============  ==================================================
TAP_ID                     param   int             tap of this slice, 0 to 3
clk, rst                   in      1               ``core_clk`` and its reset
rx_valid, rx_ready         in/out  1               receive FIFO output, first-word fall-through
rx_data, rx_sop, rx_eop    in      64, 1, 1
rx_bytes                   in      3
pq_valid, pq_queue         out     1, 3            writes into the source port queues
pq_data, pq_sop, pq_eop    out     64, 1, 1
pq_bytes                   out     3
pq_free                    in      5 x 10          free words per queue, index as ``pq_queue``
cr_valid, cr_source        in      4, 4 x 2        credit returns of the four owners
cr_cells, cr_context       in      4 x 6, 4
rsv_request                out     4               one-cycle reserve request per owner
rsv_answer_valid           in      4               reserve answers of the four owners
rsv_answer_source          in      4 x 2
rsv_answer_granted         in      4
cn_valid, cn_open          in      4, 4            context notices of the four owners
cn_context, cn_tap         in      4 x 6, 4 x 2
cn_tool, cn_fingerprint    in      4 x 2, 4 x 30
cfg_word_valid             in      1               key and map stream, registered here
cfg_word_index             in      5
cfg_word_data              in      32
cfg_tiny_threshold         in      11
commit_request             in      1               commit barrier
cfg_commit                 in      1               end of the stream, resume
parser_parked              out     1
credits_ready              in      1               owners' sweeps done, frames may be taken
                                                   (a registered copy at the top level)
stat_event                 out     16              counter strobes, parser counters 0 to 14
parser_idle                out     1               no frame inside the parser
=========================  ======  ==============  ==================================================

Header parse
------------

The parse runs on the words as they are written into the store, so it costs no extra pass
over the frame. Frame words 1 and 2 give up to two VLAN tags (TPID 0x8100 or 0x88A8 in
either position), and one EtherType register follows the tags, so it holds the type after
them before the IP header starts. From then on a realigner builds *realigned words*: word r
holds the eight bytes from the IP header start plus 8r. The IP header starts at byte 14, 18
or 22, so a realigned word is lanes 6 and 7 (or 2 to 7) of one frame word followed by the
start of the next, a fixed two-way shift per frame. After the last word two zero words are
pushed through, so every header that starts inside the frame is seen.

The parse keeps no addresses. Frame words 0 to 7 also go into the hash stage's header word
memory, which holds every MAC, IPv4 and IPv6 address byte (the last IPv6 destination byte is
frame byte 61 with two tags). IPv4 takes version, IHL, length, identification, flags and
protocol from realigned words 0 and 1. Its ports are read by the walk below, started at the
end of the IPv4 header with no extension header to follow. IPv6 takes version, payload
length and next header from realigned word 0.

The IPv6 extension walk handles one header per realigned word. Header positions are kept
in 4-byte units from the IPv6 header, because an Authentication header of odd length ends
on a 4-byte boundary. A header at position p is read when realigned word ``p/2 + 1``
arrives, so the two-word window holds its first eight bytes wherever it starts. From that
window the walk takes the next header, the length and, for a Fragment header, the offset,
M flag and Identification. The only loop is position, length and bound, and it never waits
for a RAM. The header type and the Fragment flags of both window halves are decoded as the
word arrives, and the bound compares the length byte with a limit register that is set
with the room. The match of the window's word with the position is registered from their
next values, so the step enables come four LUT levels after the registers. After a step
the next header can open on the very next word only when it is two units long (or three
from an even position), and that case is decoded from the length byte as the word
arrives.

The walk follows the specification's rules:

* Extension headers are Hop-by-Hop (0), Routing (43), Fragment (44), Destination Options
  (60), Authentication (51, ``(n+2)*4`` bytes), Mobility (135), HIP (139) and Shim6 (140).
  Fragment headers are 8 bytes and the others ``(n+1)*8``.
* A seventh extension header, or one that does not end within the first 256 bytes of the
  frame, or one that does not end within the frame (FCS excluded), stops the walk with the
  chain limit. The frame is then counted (``IPV6_CHAIN_LIMIT``) and hashed on its
  addresses and the next header value where the walk stopped, with ports 0.
* The first Fragment header with a non-zero offset or M set makes the frame a fragment. A
  non-zero offset ends the walk there. An atomic fragment is walked over like any other
  header.
* A chain limit after such a Fragment header (so with offset 0) leaves the frame a first
  fragment, which is sent to its owner. A chain limit before it or at it leaves the frame
  unfragmented. The tiny hint of a first fragment past the limit comes only from the
  threshold, because its protocol is an extension header.
* Ports are taken for TCP, UDP and SCTP when the four bytes lie inside the frame, even past
  byte 256.

The frame size is only known at the end of the frame, while the walk runs ahead of it. So
the walk keeps the end and the type of each header it accepts, and after the frame the
first header that ends past the frame size turns the result into a chain limit with that
header's type as the protocol. Header ends grow along the chain, and the walk position is
the end of the last header taken, so whether any header ends past the frame is one compare
of the position. Simulation checks it against the compares of every header. Bytes read
past the end are zero or FCS bytes, and the size check discards every decision taken from
them.

The Fragment fields are written without waiting for the bound, so they may belong to a
Fragment header that the walk then refused. The walk went past the Fragment header
exactly when its position moved on from the header's own position, which the size stage
records. The compare stage then tests the header's end against the frame size, and only a
Fragment header that passes both makes the frame a fragment, whatever stopped the walk
afterwards.

After the frame, three stages finish the parse: sizes, comparisons against the size, and
classification. Header ends and the bytes available after the IP header are compared in
4-byte units, and IPv4 and IPv6 share one payload subtractor and one tiny test, chosen by
the EtherType. Non-IP frames and IP frames too short for their header are hashed on the
sorted MAC addresses and the EtherType after the tags (``NON_IP``). The classification
writes every result register at once, so the hash stage and the handoff see one frame's
results until the next classification.

Hashes
------

The hash stage reads the tuple bytes, puts them in order and feeds one byte a cycle into
two Toeplitz accumulators, one with the active host key and one with the active fragment key.
Tuples are two addresses and a tail:

=================  ============================================  =====  =====
Tuple              Layout, first byte first                      Bytes  Steps
=================  ============================================  =====  =====
IPv4 flow          address A, address B, protocol, port A, B     13     13
IPv6 flow          address A, address B, protocol, port A, B     37     37
MAC flow           MAC A, MAC B, EtherType                       14     14
IPv4 fragment      source, destination, protocol, ident (16)     11     13
IPv6 fragment      source, destination, fragment NH, ident (32)  37     37
=================  ============================================  =====  =====

Both hashes take the same steps, and the IPv4 fragment tuple ends in two zero bytes, which
add nothing.

Addresses come from the header word memory, a LUT RAM of sixteen 64-bit words (frame words
0 to 7 of two frames, so the next frame is written while this one is hashed). It is kept
twice, because each step reads byte i of both addresses, at these frame offsets:

================  ======================  ======================
Tuple             First address           Second address
================  ======================  ======================
IPv6              22 + 4 x VLAN tags      38 + 4 x VLAN tags
IPv4              26 + 4 x VLAN tags      30 + 4 x VLAN tags
MAC               0 (destination)         6 (source)
================  ======================  ======================

The first pass reads both addresses byte by byte and the second pass reads them again.
Address A is the lower address, and the two are compared from the most significant byte.
While no pair of bytes has differed, both bytes are equal and either is the byte of A. The
first pair that differs decides, so the first pass feeds the lower byte of each pair and
records the order, and the second pass feeds the other address. Equal addresses leave the
order to the ports, which go through the same rule in the tail. The fragment hash takes the
source in the first pass and the destination in the second. A MAC tuple passes its
EtherType low byte as both ports, so its tail is the EtherType.

Step s needs key bits ``K[8s]`` to ``K[8s+38]``. The active host key and the active map
share one LUT RAM of 32 words, numbered as the configuration stream numbers them (key words
0 to 10, map words 16 to 31). Its read is registered and addressed a cycle ahead. A 40-bit
window holds key bytes s to s+4 at step s and takes byte s+5 from the RAM as it shifts. It starts each job from a
copy of bytes 0 to 4, written with words 0 and 1, because the first step comes only three
cycles after the start. The fragment key has an 11-word LUT RAM of its own (stream words 32
to 42), read at the same address as the host key, and a 40-bit window and head copy that
work the same way, so the two accumulators take one key byte each per step. Each set input bit i of the
step adds the 32-bit window starting at key bit ``8s + i`` with ``K[j]`` as result bit 31,
which is the team's hash definition word for word.

The stage is a three-cycle pipeline (memory read, ordering, accumulation). The owner is bits
1:0 of the fragment hash, the fingerprint bits 31:2, and the tool is entry
``flow_hash[7:0]`` of the active map. The map words are laid out as in the register map.
Bits 7:4 of the hash address the shared RAM in the cycle the hash ends, and bits 3:0 pick
the entry in the next cycle.

Datagram table
--------------

The table mirrors the owner contexts whose first fragment came from this tap. An entry is
a valid bit, the 30-bit fingerprint and the tool, and it is kept in two parts:

* The tag (valid bit and fingerprint bits 2:0) is kept in LUT RAM, for each owner in four
  banks of 16, banked by context number modulo 4. Every owner's notices write only that
  owner's banks, so notices of all four owners can land in the same cycle.
* The rest (fingerprint bits 29:3 and the tool) is kept in one block RAM of 256 words at
  ``{owner, context}``, which takes one write a cycle.

Because the valid bits are in LUT RAM, a reset is followed by a 16-cycle sweep that writes
every tag invalid, and the parser takes no frame before it ends. The block RAM needs no
sweep, because only a valid tag leads to a read of it. Notices are registered once at the
input and only those with ``cn_tap`` equal to ``TAP_ID`` are kept. An open notice writes a
valid tag and a close notice an invalid one, in the cycle after they arrive.

An open notice also writes the rest of its entry. Every open notice is first copied into
its owner's hold register, and one waiting notice lands each cycle from the hold registers.
The lowest owner lands first, unless an owner has both a waiting notice and a new one. The
landing notice is registered and written into the block RAM in the next cycle, and the
oldest outstanding entry of its owner is cleared in that same cycle. No notice is lost,
because an owner sends at most one open notice in 15 cycles and a waiting notice lands at
most four cycles after it arrives, so at most one owner can have a waiting notice and a new
one in the same cycle. Simulation flags a lost notice. Until its entry is written a search
still takes the tool of its outstanding entry, as if the owner had sent the notice that
much later.

A later fragment searches the 64 entries of its owner. Cycles 0 to 15 read one group of four
tags from every bank, and all sixteen banks are compared with the tag of the fragment. The
compares are registered ahead of the owner select, and the owner's tag hits of a group are
registered again. Each tag hit is then read from the block RAM in context order and its rest
compared, and the first full match gives the tool and ends the search. A tag hit is not read
while an open notice of the same owner arrives, waits or is written into the block RAM,
because its tag is written before its rest. Simulation flags a read of the word being
written. The rest is compared in four parts of at most eight bits, which are registered and
combined where the result is used, so only two LUT levels follow the RAM's output. The
outstanding first fragments of the owner are noted in the start cycle, compared in cycles
0 to 3 and take priority over the table.

A search without tag hits takes 19 cycles. Each further tag hit in one group adds a cycle,
and a hit read after the last group adds two. With random fingerprints a full owner table
gives eight tag hits per search on average (64 entries and 3 tag bits), and they cost
about three cycles, because a single tag hit is read in the cycle its group arrives.

Crafted identifications
~~~~~~~~~~~~~~~~~~~~~~~

With the power-up fragment key, which is public, the hash is a known linear map, so anyone
can build datagrams whose fingerprints share the tag bits. When every group of the owner's
table holds at least one tag hit and none matches, a search takes 6 cycles plus one per
tag hit. The unit testbench filled the tables of all four owners with entries that share
the tag bits of its 64-byte later fragments and sent 120 of them back to back:

=====================================  ==============  ================  ===============
Shared entries per owner table         Search cycles   Cycles a frame    Frames per second
=====================================  ==============  ================  ===============
16 (one per group)                     22              36.7              2.45 M
32 (two per group)                     38              52.4              1.72 M
64 (all)                               70              83.9              1.07 M
=====================================  ==============  ================  ===============

A 64-byte frame takes about 14 cycles besides its search, so the tap keeps line rate
(1.488 Mframe/s, 60.5 cycles) while a search takes at most about 46 cycles. From the three
runs that is up to about 40 shared entries in the searched owner's table. With all 64
shared, the parser takes 1.07 Mframe/s and falls behind a tap at line rate by 0.42
Mframe/s. The receive FIFO (64 frames of 64 bytes) then fills in about 150 us, and from
then on about 28% of that tap's frames are dropped and counted in ``RX_FIFO_DROPS``. The
other taps are not affected.

To fill a table the attacker needs 64 datagrams open at one owner whose first fragments
came through this tap, all with crafted fingerprints, and they stay in the table until the
reassembly timeout closes them. The fix is the host-set fragment key (``FRAG_KEY0`` to
``FRAG_KEY10``, specification, Fragment key). Under a random key the attacker's datagrams
land on owners and tags that the sender cannot choose. The unit testbench repeated the attack under
a test key other than the reset value. Each owner's table held 64 entries from datagrams
crafted for tag 5 under the reset key, with the fingerprints they take under the test key,
and the same 120 crafted later fragments were sent:

=====================================  ==============  ================  ===============
Key                                    Search cycles   Cycles a frame    Frames per second
=====================================  ==============  ================  ===============
reset key, all 64 entries shared       70              83.88             1.07 M
test key, the same crafted datagrams   22              36.68             2.45 M
=====================================  ==============  ================  ===============

Under the test key every search met eight tag hits, one eighth of the table, as for random
fingerprints, and the tap keeps line rate (60.48 cycles). The crafted identifications
differ only in a counter, so their new tags spread exactly evenly here. (Run on 3fc02b9,
``bash tests/unit/parser/run.sh``.)

No outstanding entry is added during a search, and the forwarder sends no first fragment
during one. So a datagram that moves from the outstanding set into the table during a
search is found in one of them. A close notice that arrives during a search may or may not
be seen, which only decides whether that fragment is covered.

Up to four first fragments that were sent but not yet noticed are kept as outstanding
entries (owner, fingerprint and tool, the last two in a small LUT RAM). An owner sends one
open notice for every first fragment it processes and processes one source's fragments in
queue order, so an open notice of owner k clears the oldest outstanding entry of owner k
when it lands.
The order is kept as an age matrix. A first fragment that finds all four in use is
dropped at admission, so the forwarder never waits for an open notice.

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
  drains the redirect queue. Each pool has its own debit subtractor.
* A first fragment that its pools do not cover asks its owner for the reserve and waits for
  the answer. A grant sends it with ``uses_reserve`` and without taking pool credits, a
  refusal drops it. Any other fragment that is not covered is dropped. Every drop counts
  ``ADMISSION_DROPS_OWNERk``, and also ``CONTEXT_REFUSALS`` when the context pool was empty.
* A first fragment that finds all four outstanding entries in use is dropped before the
  pool test and counted in ``ADMISSION_DROPS_OWNERk`` alone. It takes no credit, sends no
  reserve request and writes no placeholder.
* A first fragment, and a later fragment that hit the table, get a placeholder in release
  queue ``tool`` just before D0, with ``tool_valid`` set. When that queue has no free word the
  fragment is sent uncovered (``tool_valid`` clear, no placeholder, no drop) and counted in
  ``UNCOVERED_FRAGMENTS``, because the owner then routes it through the free list and order
  is only lost for that datagram. Nothing else changes, so the next frame is handled as if
  the placeholder had been written.

The admission decision is taken from terms registered in the cycle before it: the cell and
context tests of the owner's pools, the room tests of the redirect queue and of release
queue ``tool``, and whether all four outstanding entries are in use. A check cycle precedes
the admission, so the queue figures are sampled at the same point after a frame as before.
The forwarder tests ``pq_free`` again only four cycles after the last beat of a frame, so a
free figure that reflects a write up to three cycles late is still safe. Simulation flags a
check cycle inside the settling cycles. A credit return counts for the admission one cycle
after it reaches the pool, and while the forwarder waits in the admission the terms follow
the pools and queues one cycle late. Both only delay a decision by a cycle, because the
pools and free figures only grow while a frame waits. The outstanding term is one cycle old
as well, so an entry cleared in the cycle before the decision still drops the fragment, as
if its notice had come a cycle later.

Counters follow the interface note. ``TABLE_HITS`` counts the later fragments that hit the
table or an outstanding first fragment at the search, before admission, as the model does.
``UNFRAGMENTED``, ``FRAGMENTS`` and ``PLACEHOLDERS`` count writes into the queues.
``UNCOVERED_FRAGMENTS`` counts the fragments sent without the placeholder that their known
tool called for.

Commit
------

While ``commit_request`` is high the ingest engine starts no new frame. A frame that is
being parsed is still classified and hashed with the old key. The parser raises
``parser_parked`` once the ingest engine is idle and the hash stage is idle or holds a
finished frame for the handoff register. Its hashes and map lookup are then complete, so
the forwarder may go on sending. The stream words are registered at the input and written
into the key RAM, the key head and the map RAM, which nothing reads while the parser is
parked. ``cfg_commit`` ends the stream, and ``commit_request`` is low from then on. After a
reset the ingest engine waits for the first ``cfg_commit``, because the LUT RAMs keep no
reset value. A commit of the host key or map moves no datagram, and a commit that changes
the fragment key moves every open datagram to another owner (specification, Fragment key).

Cycle budget
------------

A minimum frame arrives every 60.5 cycles (84 bytes at 1 Gb/s in 90 MHz cycles). The ingest
engine spends one cycle to start and one per frame word, and the parse seven more after the
last word (input register, two flush cycles, sizes, compares and classification). The hash stage spends one
cycle to start, one per tuple byte (13, 14 or 37), three cycles of pipeline, one for the
map and one for the handoff. The forwarder spends one cycle to start, 19 for a table search
without tag hits (later fragments only), one to check, one for admission, one per beat,
one to release the frame, and four cycles of settling. A later fragment starts its search
during the settling cycles, because the queue figures are only sampled after the search.
The three stages overlap, so the slowest one sets the pace. The unit testbench queues 120
frames at once and measures the interval between frame starts:

======================================  ===========  ====================  ==========
Frames                                  Bytes        Cycles a frame        Line rate
======================================  ===========  ====================  ==========
IPv4 UDP, unfragmented                  64           20.0                  60.48
IPv4 later fragments (table search)     64           33.7                  60.48
IPv4 later fragments, full tables       64           37.0                  60.48
IPv6 UDP, unfragmented                  66           43.8                  61.92
IPv6 later fragments (table search)     74           43.8                  67.68
======================================  ===========  ====================  ==========

The full tables hold 64 entries of random fingerprints at every owner. The tightest case is
the 66-byte IPv6 frame, which uses 71% of its line-rate interval and
is bound by the 37 hash steps. Tables built to share the tag bits of the fragments are
slower (Crafted identifications).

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
  suite, with and without ports, and input bits 288 to 295 of a 296-bit tuple against key
  bits typed in from the key. A second hash unit is loaded with the tuples directly. Its
  fragment hash is checked on every example, with the example's ports in the tail bytes,
  and its flow hash on the address-only examples whose source is the lower address.
* Parse: non-IP frames with 0 to 3 tags, IPv4 with 0 to 40 option bytes and TCP, UDP, SCTP
  and ICMP, equal addresses with swapped ports, a header longer than the frame, a version
  mismatch, IPv6 chains of 0 to 7 headers with every header type, chains ending before and
  past byte 256, odd Authentication lengths with and without a following Fragment header,
  truncated chains, a frame too short for the IPv6 header, transport headers cut by the
  FCS after 2, 3, 4 and 5 bytes (IPv4 with 0 to 2 tags and IPv6), tuples with their last
  bits set and 60 random frames of 64 to 2,000 bytes.
* Fragments: IPv4 and IPv6 first, middle and last fragments, tiny first fragments and the
  tiny threshold, an atomic fragment.
* Chain bound: IPv6 first fragments whose walk stops after the Fragment header at the
  seventh header and past byte 256 (each without and with VLAN tags), each with a later
  fragment before it and two after it that take its tool from the table, and a first
  fragment stopped past the frame end, with its later fragment. A first fragment whose UDP
  header would lie beyond the frame end is not tiny, and the threshold still applies. The
  bound before the Fragment header, at it (the seventh header, past byte 256) and a
  Fragment header cut by the frame end leave the frame unfragmented. 120 random chains of
  up to eight headers with a Fragment header at a random place, some cut short, give 14
  more first fragments past the bound, 52 unfragmented chain limits, 41 other fragments
  and 13 unfragmented frames. The
  generator finds the Fragment header with a walk of its own and fills in the first
  fragment's fields. When the model's parse reports such a frame as a fragment itself, the
  two must agree.
* Table: a later fragment before its first fragment, covered from the outstanding set, from
  the table, notices of another tap or owner, a close, all 64 contexts of one owner, a
  fifth first fragment dropped while four are outstanding and sent again after a notice,
  and two outstanding first
  fragments of one owner with different tools, the older one noticed first.
* Tags: 62 entries that share the tag bits of a later fragment and differ above them (each
  of fingerprint bits 3 to 29 alone, then wider differences), two full matches of which the lower context gives the tool, open notices of all four owners
  in one cycle (once with a close among them), and a context reopened with the tag bits of
  a later fragment while that fragment is searched, its entry waiting behind three other
  owners, at 24 delays. The notice buses change their idle fields, so a late use of them
  shows.
* Admission: context credits used up, credits of another parser ignored, cells used up,
  a reserve grant and a refusal.
* Queues: release queue one word short and exact, a placeholder queue without room for a
  first fragment, for a table hit and for a first fragment on the reserve (each counted in
  ``UNCOVERED_FRAGMENTS``), one free word taking the placeholder, frames of the same flow
  written before and after, and the redirect queue one word short stalling the fragment.
* Fragment key: the known-answer hash unit loaded with a test key as fragment key and the
  reset key as host key, checked on the IPv4 and IPv6 fragment tuples of the model's known
  answers (0x9813D172 and 0x378AF8D9) and on the first RSS example, whose flow hash keeps
  the host key, then the reset key again. In the full parser, FRAG_KEY shadow writes
  without effect, the known-answer frames after the commit (their owners and fingerprints
  in D0 and D1), a later fragment whose first fragment's entry was made under the old key
  and is missed, and three random keys. The core reset section runs under the test key,
  which the reset stream carries, and the crafted tables are repeated under it
  (Crafted identifications), with every search between 19 and 46 cycles and the pace at
  line rate.
* Commit: shadow writes without effect, a commit between frames, and a commit raised
  after the last frame of a queued burst. The testbench streams the words as the register
  block does, with idle cycles between some of them, and checks that the parser stays
  parked and takes no frame during the stream.
* Reset: a core reset in the middle of a frame while the previous frame is being
  forwarded, frames held in the FIFO through the sweep (nothing taken, written or counted)
  and taken in the first cycle after ``credits_ready``, no frame taken before
  ``credits_ready`` after the first reset, and none before the first stream has ended.
  The known-answer hash unit takes the reset key through its word port.
* Counters 0 to 14 after every section, and the rates above.
* Crafted identifications: the three tables of that section, with the search times of
  every fragment (exactly 70, 38 and 22 cycles, so every shared entry was read) and the
  pace (at most 86.0 cycles a frame with 64 shared entries, line rate with 32 and 16).

Every check was seen to fail on a planted fault in a scratch copy of the RTL (a shifted
key window, the 256-byte bound moved by four bytes, a wrong Authentication length, notices
of other taps accepted, reversed address order, a wrong Fragment header distance, a
redirect room test one word short, the context credit ignored, frames taken before
``credits_ready``, and the handoff slot left full by a reset). After the rework for area
three more faults were planted in the new code and caught: the younger outstanding entry
cleared first, the higher address byte fed first, and the port fit test one unit loose.
The configuration stream and the shared debit were checked the same way: frames taken
before the first stream, the key window one byte early, the map word picked by the wrong
hash bits, a parser parked while the hash stage still runs, the borrow taken from the
wrong bit and the debit dropped were each caught. The split table was checked the same
way: the rest compared without its lowest bit and without its highest bit, a waiting notice written from the input register
instead of its hold register, the tag hits of a group read highest bank first, and both
read guards removed (waiting and landing notice) were each caught. With either guard alone
the stale entry test passed, because a waiting notice has landed by the time a read of its
entry could start. The guards are kept together. In the shared key and map RAM, a read
addressed with the current key byte instead of the next one and a map word picked by the
wrong hash bits were each caught.

The testbench is built with assertions on, and a firing assertion stops the run, which then
fails for want of its summary line. Besides the lost notice of the table, four assertions
guard the registered decisions: the EtherType compares read before they settled, a queue
check inside the settling cycles, an entry of the table read in the cycle its word is
written, and the chain cut of the walk position against the compares of every header.
Each was seen to fire on a planted fault: the compares registered twice, the check entered
without waiting for the settling cycles, the guard of the word being written removed from
the table read, and the chain cut compare one unit loose. The read guard on arriving
notices replaces the one on the landing notice, and the stale entry test passes with it.

The later checks were seen to fail the same way. The chain bound section failed with the
previous parse, which sent such first fragments as unfragmented (31 failures, and the
random chains alone failed as well), and with
the tiny hint of a first fragment past the bound taken from the transport test (one
failure). The ``UNCOVERED_FRAGMENTS`` checks failed with the strobe removed from the pool
admission (two failures) and from the reserve admission (three). The search time check
failed with only the first tag hit of each group read (38 cycles against 70), and the
bound on the pace failed with one more settling cycle after each frame. That was before
later fragments started their search during the settling cycles, and the pace of 83.9
cycles now leaves 2.1 cycles to the bound of 86.0.

The fragment key checks were seen to fail on planted faults on 3fc02b9: the fragment
window started from the host key's head (6 failures, the three test-key known answers
among them, and a descriptor of the commit section), the fragment key RAM read at the
current key byte instead of the next (36), every valid entry taken as a tag hit (10, the
test-key table at 83.88 cycles a frame and 70-cycle searches against 19 to 46), and the
testbench's reset stream carrying the reset key instead of the held one (3 descriptors of
the reset section).

Not covered by this testbench: the receive FIFO's own timing, a crossbar whose ``pq_free``
lags by more than three cycles, fingerprint collisions inside the table (the model leaves
them ambiguous), crafted tables with fewer than one shared entry per group or with
entries that match, notices that overlap a search other than in the stale entry test, and
a four-state run (the testbench needs Verilator).

Timing and area
---------------

Out of context at 150 MHz the parser reaches 156.7, 157.9, 162.8 and 158.5 MHz on seeds 1
to 4 (commit 906ab3e), 162.1, 159.4, 163.2 and 162.5 MHz on a27a74c, and 135.6, 137.3,
136.0 and 126.7 MHz on 09442cb. The worst paths left are a block RAM's output into two
LUT levels (frame store into ``pq_data``, table entry into the partial compares), and the
spread between a27a74c and 906ab3e on these unchanged paths comes from placement. In the
header parse, the walk's step enables are four LUT levels deep, its Fragment field and
record enables three, and what is left are the data paths through the carry chains of the
header end and the room.
The work went into these places:

* The rest of a table entry is compared in four registered parts of at most eight bits.
  The RAM's clock to output is 4.3 ns, so only two LUT levels may follow it.
* The landing notice is written into the entry RAM a cycle later, and the outstanding
  entry is cleared then, so the landing priority feeds only registers. Every open notice
  is copied into its hold register and lands from there, so the landing data is selected
  from the hold registers alone. With the arriving notice as a second choice, run 25's
  seed 1 missed core_clk by 0.12 ns from the landing priority into ``landed_data``.
* The admission decision combines registered terms in five LUT levels. Before, the owner
  select, the pool subtractor, the queue compares and the placeholder test fed
  ``beat_kind`` in one cycle, five LUT levels and a five-cell carry chain in the netlist
  and 16 cells in the routed whole design.
* The IPv6 walk tests its bound against a registered limit in 2-bit groups, decodes the
  header types and Fragment flags as the word arrives and needs one subtraction for the
  room. Its step enables went from eight LUT levels to five, and to four once the window
  match was registered from the next word index and position.
* The EtherType compares, the offset-zero flags and the walk stop are registered before
  they are used, a header past the frame is found by one compare of the walk position, and
  the payload and tiny tests moved one stage later in the size and compare stages. The
  walk is marked inactive a cycle after it reaches the upper layer or the bound.
* The job and handoff fields load on their stage alone and not under the parser's reset,
  which in the full device reached the handoff D1 register's reset input through two LUTs
  after 11.2 ns. The handoff fields take their enable from three kept copies of the
  handoff decision, made a cycle ahead, because one enable decoded from the stage reached
  their 128 set and reset inputs late as well. The landing data is an AND-OR of the one-hot landing rather than a
  priority chain, and the search's scan data registers follow the search without the
  start and the reset, since their valid flags are cleared by both.

The table search used to be the worst path. Its sixteen tag compares are registered ahead
of the owner select. The Fragment fields and header records are written without waiting
for the bound, because a chain limit masks them later.

We count LUT positions as LUT4 + 2 x CCU2C + 6 x DPR16X4, because nextpnr packs each
TRELLIS_DPR16X4 into four RAM LUTs and two RAMW LUTs. One instance synthesizes to 2,542
LUT4, 239 CCU2C, 72 DPR16X4, 2,568 flip-flops and three DP16KD, which is 3,452 LUT
positions (3,490 before the timing work, with 2,484 flip-flops). Placed, it takes 3,674
TRELLIS_COMB. The specification's budget is 3,000 LUTs per parser, and this is not met.
The storage is as follows:

==========================  =================  ======================
Memory                      Size               Kept in
==========================  =================  ======================
frame store                 512 x 64           two DP16KD
table entries (rest)        256 x 29           one DP16KD
table tags                  16 banks, 16 x 4   16 DPR16X4
header words                2 copies, 16 x 64  32 DPR16X4
key and map                 32 x 32            16 DPR16X4
fragment key                16 x 32            8 DPR16X4
outstanding entries         4 x 32             8 DPR16X4
==========================  =================  ======================

The header words need two reads and one 64-bit write a cycle, and a DP16KD port is at most
36 bits wide. The key is read at every hash step while the table reads its entries, so it
cannot share the table's block RAM. Both stay in LUT RAM. The largest parts before the table
split were these, each synthesized alone:

================================================  =========
Part                                              LUTs
================================================  =========
header parse and IPv6 walk                        about 990
datagram table and its sixteen comparators        about 880
hashes, header word memory and key window         about 840
================================================  =========

With 7 tag bits the table alone synthesized to 574 LUT4, 40 DPR16X4, 417 flip-flops and one
DP16KD (814 LUT positions), against 547 LUT4, 3 CCU2C and 152 DPR16X4 (1,465) before the
split. The 3-bit tags took 16 DPR16X4 more off.

Before the configuration stream the active map (512 flip-flops and a 256-way multiplexer)
and a 352-bit key copy that shifted with the steps were loaded in one cycle from 864
parallel bits. They took about 690 LUTs, and their LUT RAMs now take about 60. The four
cell pools shared one subtractor for the debit, whose borrow was also the admission's cell
test. Each pool now has its own, so the owner select is not in the pool update.

The fragment key's LUT RAM (676b2ad) replaced the 352-bit shift register. Out of context
at 150 MHz (``flow/ooc.sh npb_parser rtl/parser/files.f 150``) the parser reaches 160.5,
159.1, 161.9 and 155.9 MHz on seeds 1 to 4, against 157.2, 155.0, 160.9 and 160.2 MHz on
f614b33, whose parser is the one before the change (runs record, out of context, at
120 MHz). Seed 1 ends in the walk limit of the header parse, seeds 2 and 3 in the table's
partial compares and seed 4 in the frame store's output into ``pq_data``, none of them in
the hash. Synthesized, one instance went from 2,568
to 2,633 LUT4, from 72 to 80 DPR16X4 and from 2,595 to 2,392 flip-flops, with 239 CCU2C
and three DP16KD on both. That is 3,591 LUT positions, 113 more. Placed, it takes 3,813
TRELLIS_COMB (seeds 1 and 2). The new LUTs are the window's load and shift and the byte
select of the new RAM's output.
