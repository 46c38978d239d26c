Interfaces
==========

This note fixes what is seen at the device pins, the host register port and the internal
streams between units. The units are built and verified against it, so every width, bit
position and ordering rule needed for that is given here once.

Conventions
-----------

* Bit 0 is the least significant bit. Multi-byte fields on the wire are in network order.
* Internal streams carry frame byte ``k`` in beat ``k / 8``, lane ``k % 8``, that is bits
  ``8*(k%8)+7 : 8*(k%8)`` of the 64-bit data word.
* ``bytes`` (3 bits) gives the number of valid bytes in the last beat of a frame, with 0
  meaning eight. It is only meaningful with ``eop``.
* Clock domains: ``rx_clk[i]`` (tap i), ``core_clk`` (90 MHz), ``tx_clk`` (125 MHz) and
  ``spi_sclk``. Every reset in this note is active high, asserts asynchronously and
  deasserts synchronously in its own domain (``core_rst``, ``tx_rst``, ``rx_rst[i]``).

Top-level ports
---------------

Pins, banks and I/O standards are in the pin plan (pin_plan.rst) and in the constraints file.

=================  =====  ==================================================================
Port               Dir    Function
=================  =====  ==================================================================
clk_25m            in     25 MHz oscillator, reference of both PLLs
tap_rxc[3:0]       in     RGMII receive clock of each tap PHY, 125 MHz
tap_rx_ctl[3:0]    in     RGMII RX_CTL (RX_DV on the rising edge, RX_DV xor RX_ER falling)
tap_rxd[15:0]      in     RGMII RXD, tap i on bits 4i+3:4i, low nibble on the rising edge
tool_txc[3:0]      out    forwarded TXC, 125 MHz, from an ODDRX1F
tool_tx_ctl[3:0]   out    RGMII TX_CTL (TX_EN rising, TX_EN xor TX_ER falling)
tool_txd[15:0]     out    RGMII TXD, tool i on bits 4i+3:4i
spi_sclk           in     host SPI clock, mode 0, up to 20 MHz
spi_cs_n           in     host SPI chip select, active low
spi_mosi           in     host SPI data in
spi_miso           out    host SPI data out, driven low while spi_cs_n is high
mdc                out    MDIO clock, core_clk / 37, 2.43 MHz
mdio               inout  MDIO data, clause 22
phy_reset_n[3:0]   out    PHY resets: tap PHYs 0 and 1, tap PHYs 2 and 3, tool PHYs 0 and
                          1, tool PHYs 2 and 3
=================  =====  ==================================================================

The PHYs run RGMII with internal delay in both directions. Receive data is therefore
centred on RXC, and TXC leaves the device edge-aligned with TXD.

Tool-side frames
~~~~~~~~~~~~~~~~

A tool port whose tag enable (``TAG_CONTROL`` bit 4 + k) is set sends every frame with one
added 802.1Q tag after the source MAC address, ahead of any tags the frame already has:

==========  =====  ======================================================================
Bytes       Width  Contents
==========  =====  ======================================================================
0 to 5      48     destination MAC address, as received
6 to 11     48     source MAC address, as received
12 to 13    16     ``TAG_TPID``
14 to 15    16     PCP (15:13) from ``TAG_CONTROL``, DEI (12) zero, VID (11:0) from
                   ``TAG_VIDs`` where ``s`` is the tap on which the frame arrived
16 onwards         frame bytes 12 onwards as received, up to the FCS
last 4      32     FCS computed over the tagged frame
==========  =====  ======================================================================

A fragment keeps its arrival tap through the owner, so it is tagged with the tap it arrived
on, whichever slice's owner released it. The tagged frame is four bytes longer than the
frame received, so the largest frame at the tool-side link is 2,004 bytes. A port whose
enable is clear sends the frame as received, with a new FCS over the same bytes.

A frame is tagged with the settings active when its preamble starts. A commit that changes
them applies from the first frame whose preamble starts after the new settings have reached
the port, so every frame carries one whole set of settings, and once a port has sent a
frame with the new settings it sends none with the old ones. The new settings reach every
port within 2 us of ``cfg_commit`` while its ``tx_clk`` runs.

Host register port
------------------

SPI transactions
~~~~~~~~~~~~~~~~

The port uses SPI mode 0, most significant bit first. The host changes MOSI on the falling
edge of ``spi_sclk`` and samples MISO on the rising edge. MISO shows its first bit from
``spi_cs_n`` falling and changes to each next bit after the rising edge at which the host
samples the bit before it, so a bit stays valid for the host's hold time after its sampling
edge (I/O timing note, SPI host port). A transaction starts with ``spi_cs_n`` falling and
has this layout:

===========  =======  ======================================================================
Field        Bits     Contents
===========  =======  ======================================================================
command      8        ``0x01`` write, ``0x02`` read, any other value is no access
address      16       register word address
turnaround   8        reads only, MOSI ignored, MISO low
data         32       write data on MOSI, or read data on MISO
===========  =======  ======================================================================

During the command byte the port shifts out a status byte on MISO:

=====  =============================================================================
Bit    Meaning
=====  =============================================================================
7:4    ``1010``, a fixed pattern by which the host recognizes the port
3:2    zero
1      the previous access was refused, or ``core_rst`` was asserted after it
0      core ready: ``core_rst`` is released, the RAM sweep has finished and the key and
       map are loaded
=====  =============================================================================

A write takes effect after its 32nd data bit. A transaction cut short by ``spi_cs_n``
rising does nothing, because ``spi_cs_n`` high resets the shift logic asynchronously.
Each access crosses to ``core_clk`` by a level handshake. An access is refused while the
core is not ready, and a read is also refused when its data has not returned by the first
data bit. A refused write is dropped and a refused read returns zero. The refusal is
reported in bit 1 of the next transaction's status byte, so the host retries. Bit 1 is
also set in the first transaction after power-on and after every core reset, so a host
repeats its last access then as well.

Register map
~~~~~~~~~~~~

Registers are 32 bits at word addresses. Unmapped addresses read as zero and ignore writes.
The key, fragment key, tool map and tag registers are shadow copies. ``COMMIT`` copies the
key, fragment key and map into the active copies of all four parsers while every parser is
between frames, and all four resume in the same ``core_clk`` cycle (Configuration, below). The tag registers become
active in the cycle after ``cfg_commit`` (Tag settings, below). A shadow register reads back
the value written, with the bits outside its fields zero.

=========  ===============  =======  ============  ================================================
Address    Name             Access   Reset         Fields
=========  ===============  =======  ============  ================================================
0x0000     ID               RO       0x4E504231    ASCII ``NPB1``
0x0001     VERSION          RO       0x00020004    major 31:16, minor 15:0
0x0002     STATUS           RO       --            0 core ready, 7:4 tap clock present,
                                                   11:8 tap link up (in-band status), 12 tx_clk
                                                   domain out of reset, 13 commit pending
0x0003     CONTROL          RW       0x000000FF    3:0 tap enable, 7:4 tool enable
0x0004     COMMIT           WO       --            write bit 0 = 1 to commit keys and tool map
0x0005     PHY_RESET        RW       0x00000000    3:0 drive ``phy_reset_n[k]`` low when set
0x0006     HOLD_TIMEOUT     RW       500           8:0 hold timeout in microseconds, 1 to 500
0x0007     REASM_TIMEOUT    RW       2000          15:0 reassembly timeout in microseconds,
                                                   1 to 65535
0x0008     TINY_THRESHOLD   RW       0             10:0 a non-last fragment with fewer payload
                                                   bytes is tiny, 0 turns the check off
0x0009     MDIO_COMMAND     RW       0             see MDIO below
0x000A     MDIO_STATUS      RO       0             see MDIO below
0x000F     SCRATCH          RW       0             free for host tests
0x0010+w   KEY0 .. KEY10    RW       see below     flow hash key, shadow copy
0x0020+r   MAP0 .. MAP15    RW       0xE4E4E4E4    tool map, shadow copy
0x0030     TAG_TPID         RW       0x00008100    15:0 TPID of the outer tag, shadow copy
0x0031     TAG_CONTROL      RW       0x000000F0    2:0 PCP of the outer tag, 7:4 tag enable
                                                   of tools 3 to 0 (bit 4 + k for tool k),
                                                   shadow copy
0x0032+k   TAG_VID0 ..      RW       k + 1         11:0 VID of the outer tag on frames that
           TAG_VID3                                arrived on tap k, shadow copy
0x0040+w   FRAG_KEY0 ..     WO       see below     fragment hash key, shadow copy, reads as
           FRAG_KEY10                              zero, kept through a core reset
0x0100+    counters         RO       0             see Counters below
=========  ===============  =======  ============  ================================================

Values written to ``HOLD_TIMEOUT`` and ``REASM_TIMEOUT`` outside their ranges are clamped
to the nearest limit, and the register reads back the clamped value.

**Status.** A tap clock bit of ``STATUS`` (bits 7:4) clears when the clock monitor
declares the loss of that tap's RXC and sets when it releases the tap's reset, 99 to 100 us
after RXC returns, not when RXC returns (specification, Tap clock loss).

**Key.** The flow hash key and the fragment hash key are 352 bits each, ``K[0]`` to
``K[351]``, taken as 44 bytes with ``K[0]`` the most significant bit of byte 0. ``KEYw``
and ``FRAG_KEYw`` hold bytes ``4w`` to ``4w+3``, with byte ``4w`` in bits 31:24. The reset
value of ``KEY0`` to ``KEY10`` and the power-up value of ``FRAG_KEY0`` to ``FRAG_KEY10``
are the 40-byte key of the RSS verification examples followed by its own first four bytes::

    6d5a56da 255b0ec2 4167253d 43a38fb0 d0ca2bcb ae7b30b4
    77cb2da3 8030f20c 6a42b73b beac01fa 6d5a56da

``FRAG_KEY0`` to ``FRAG_KEY10`` read as zero, so the fragment key cannot be read back over
SPI. Their power-up value is set at configuration. A core reset does not change them, and
the commit that follows the reset sweep makes their present value active, so a key written
once after power-up stays in use through any later core reset. The host is expected to
write a random fragment key and commit once after power-up. A change in traffic costs
refusals (specification, Fragment key).

**Tool map.** Entry ``n`` (0 to 255) is in ``MAP(n/16)``, bits ``2*(n%16)+1 : 2*(n%16)``.
The reset value maps entry ``n`` to tool ``n % 4``.

**MDIO.** Writing ``MDIO_COMMAND`` starts a clause 22 frame: bit 31 set for a read, bits
25:21 PHY address, 20:16 register address, 15:0 write data. ``MDIO_STATUS`` bit 31 is busy,
bits 15:0 the last read data.

Counters
~~~~~~~~

Every counter is 48 bits, counts events since the last ``core_clk`` reset and wraps. Counter
``n`` (0 to 15) of unit ``u`` (0 to 15) has its low word at ``0x0100 + 32u + 2n``. Reading
the low word returns bits 31:0 and latches bits 47:32 into a snapshot, which the following
read of ``0x0101 + 32u + 2n`` returns in bits 15:0. A counter read during an increment
returns the value before or after it, never a mix, because both words come from one
snapshot. A high word read of any other counter returns its current bits 47:32. A read
may miss the events of the last 210 ``core_clk`` cycles. Counters that the tables below
do not list read zero.

Units 0 to 3 are the tap receive MACs, 4 to 7 the parsers, 8 to 11 the owners and 12 to 15
the tool ports, each in slice order.

===  ==============================  ===================================================
n    Receive MAC (units 0 to 3)      Meaning
===  ==============================  ===================================================
0    RX_FRAMES                       good frames written to the receive FIFO
1    RX_BYTES                        bytes of those frames, FCS included
2    RX_FCS_ERRORS                   frames with a bad FCS
3    RX_RUNTS                        frames shorter than 64 bytes
4    RX_GIANTS                       frames longer than 2,000 bytes
5    RX_FIFO_DROPS                   frames dropped because the receive FIFO was full,
                                     the tap was disabled or the core was not ready
6    RX_ERRORS                       frames with RX_ER asserted
7    RX_CLOCK_LOSSES                 losses of RXC seen by the clock monitor
8    RX_CUT_FRAMES                   partial frames discarded at a clock loss
9    RX_LINK_DOWNS                   link-down transitions of the in-band status
10   RX_RESET_DROPS                  frames counted in RX_FRAMES and discarded from the
                                     receive FIFO by a reset of its crossing, before
                                     the parser read them
===  ==============================  ===================================================

===  ==============================  ===================================================
n    Parser (units 4 to 7)           Meaning
===  ==============================  ===================================================
0    FRAMES_IN                       frames read from the receive FIFO
1    UNFRAGMENTED                    frames sent to a release queue
2    FRAGMENTS                       fragments sent to an owner
3    PLACEHOLDERS                    placeholders written to release queues
4    RELEASE_QUEUE_DROPS             frames dropped because their release queue was full
5-8  ADMISSION_DROPS_OWNERk          fragments refused at redirect admission, owner k
9    RESERVE_GRANTS                  first fragments admitted on an owner's reserve
10   IPV6_CHAIN_LIMIT                IPv6 frames whose extension chain exceeded the bound
11   NON_IP                          frames hashed on their MAC addresses
12   TABLE_HITS                      later fragments that hit the datagram table or an
                                     outstanding first fragment
13   CONTEXT_REFUSALS                admission drops caused by missing context credit
14   UNCOVERED_FRAGMENTS             fragments sent to an owner without a placeholder,
                                     because their release queue was full
===  ==============================  ===================================================

===  ==============================  ===================================================
n    Owner (units 8 to 11)           Meaning
===  ==============================  ===================================================
0    FRAGMENTS_IN                    fragments received
1    CONTEXTS_OPENED                 contexts opened
2    FIRST_FRAGMENTS                 first fragments received
3    HOLD_EXPIRIES                   holding contexts expired at the hold timeout
4    HOLD_EXPIRED_FRAGMENTS          fragments freed by those expiries
5    RECLAIMS                        contexts reclaimed for a new datagram
6    UNTRACKED                       contexts that needed a ninth interval
7    OVERLAPS                        fragments flagged as overlap
8    DUPLICATES                      fragments flagged as duplicate
9    TINY                            fragments flagged as tiny
10   LATE_FRAGMENTS                  fragments that hit a lingering context
11   FRAGMENTS_RELEASED              fragments granted to a tool, discard grants
                                     included
12   REASSEMBLY_CLOSES               contexts closed at the reassembly timeout
13   RESERVE_USES                    first fragments held on the reserve
14   DISABLED_DISCARDS               fragments freed because their tool was disabled in
                                     ``CONTROL`` when their list operation was taken
===  ==============================  ===================================================

===  ==============================  ===================================================
n    Tool port (units 12 to 15)      Meaning
===  ==============================  ===================================================
0    TX_FRAMES                       frames transmitted
1    TX_BYTES                        bytes transmitted, outer tag and FCS included
2    TX_OVERLAP_FRAMES               frames transmitted with the overlap flag
3    TX_DUPLICATE_FRAMES             frames transmitted with the duplicate flag
4    TX_TINY_FRAMES                  frames transmitted with the tiny flag
5    TX_RESET_DISCARDS               frames discarded by a ``tx_clk`` reset
6    TX_GROUPS                       placeholder groups served, empty groups (a mark
                                     alone) included
7    TX_OWNER_FRAMES                 frames granted from an owner
8    TX_ABORTS                       frames ended with TX_ER by a ``core_clk`` reset
9    TX_DISABLED_DISCARDS            frames dropped because the tool was disabled in
                                     ``CONTROL`` at their owner's list decision, their
                                     grant or when their D0 arrived
===  ==============================  ===================================================

``TX_DISABLED_DISCARDS`` counts every frame routed to the tool and dropped because the
tool's enable bit in ``CONTROL`` was clear, once, at whichever point dropped it: the owner
that took its list operation, which also counts it in its own ``DISABLED_DISCARDS``, the
crossbar grant, or the tool port when its D0 arrived. A group mark is never counted. Each
point takes its own sample of the bit, and which point drops a frame near a write of the
bit is stated in the specification (Tool scheduler and transmit MAC, Disabled tool).
``TX_OWNER_FRAMES`` counts the frames granted from an owner to the tool, sent or discarded
at the grant. Group marks are not counted, nor are frames freed at an owner, which are
never granted. Per tool, ``TX_FRAMES`` plus ``TX_DISABLED_DISCARDS`` equals the frames
routed to the tool once its traffic has drained.

Counter sources
~~~~~~~~~~~~~~~

Each unit reports its events to the statistics block in ``core_clk`` as a 16-bit strobe
vector ``stat_event`` and an 11-bit ``stat_bytes``. For counter 1 of the receive MAC and the
tool port, ``stat_bytes`` is the byte amount, valid with ``stat_event[1]``, at most 2,000
from a receive MAC and 2,004 from a tool port. Every other strobe adds one. Events born in
another clock domain are carried across by the unit that sees them. A strobe may fire in
any cycle, but at most 30 times in any 205 cycles (once per 6.8 cycles on average).

Two strobes are added into counter 9 of a tool (``TX_DISABLED_DISCARDS``) besides its own
strobe 9, which carries the port's discards:

* Strobe 11 of a tool port carries the crossbar's discards at the grant for that tool and
  may fire in every cycle. One tool's discard grants come at most once every five cycles
  (245 in 1,873 cycles in the ``flood`` test of the crossbar unit testbench, commit
  91f2262).
* Strobe 14 of an owner (``DISABLED_DISCARDS``) marks a frame freed for a disabled tool,
  and bits 1:0 of the owner's ``stat_bytes`` carry that tool in the same cycle. It counts
  in the owner's counter 14 and in ``TX_DISABLED_DISCARDS`` of the tool it names. The
  walker spends at least 10 cycles on a frame, 4 on the frame and 3 on each of at least two
  cells (owner note, Walker), so the strobe fires at most 21 times in any 205 cycles.

The statistics block adds the grant strobe of a tool and the owner strobes that name it,
up to five in one cycle, so none is lost however they coincide.

Internal streams
----------------

Frame stream
~~~~~~~~~~~~

Every internal frame path uses the signals below. Where a path has no ``ready``, the
receiver must accept one beat per cycle, because space was reserved before the frame
started.

========  =====  ============================================================
Signal    Width  Meaning
========  =====  ============================================================
valid     1      beat present
data      64     beat
sop       1      first beat of a frame (the first descriptor beat where present)
eop       1      last beat of a frame
bytes     3      valid bytes in the last beat, 0 meaning eight
========  =====  ============================================================

Receive FIFO output
~~~~~~~~~~~~~~~~~~~

The receive MAC writes frames into its FIFO and publishes the write pointer only when a
frame ends with a good FCS and a legal length. So the parser sees only whole good frames.
The FIFO output is a first-word-fall-through frame stream with ``ready``, frame bytes from
the destination address to the FCS, no descriptor.

Descriptors
~~~~~~~~~~~

A frame on the crossbar starts with descriptor beats. Beat D0 is common to every frame,
beat D1 follows it on fragments travelling to their owner only.

D0:

=======  ==============  =================================================================
Bits     Field           Meaning
=======  ==============  =================================================================
63:62    kind            0 unfragmented frame, 1 fragment, 2 placeholder, 3 group mark
61:60    src_tap         tap on which the frame arrived (for a group mark, the list's tap)
59:58    tool            destination tool port
57:56    owner           owner slice of a fragment, placeholder or group mark
55       tool_valid      fragment whose tool the parser knew, with a placeholder sent
54       uses_reserve    first fragment admitted on its owner's reserve
53       tiny_hint       parser's tiny test (first fragment short of its transport
                         header, or a non-last fragment below ``TINY_THRESHOLD``)
52       overlap         set by the owner on release
51       duplicate       set by the owner on release
50       tiny            set by the owner on release
49       group_end       last entry of a placeholder group
48:43    frag_distance   IPv6: Fragment header offset from the IPv6 header, in 8-byte
                         units. Zero for IPv4
42:32    length          frame bytes including FCS, 1 to 2,000. Zero for a placeholder
                         or group mark
31:0     flow_hash       flow hash of unfragmented frames and first fragments, else 0
=======  ==============  =================================================================

D1, fragments on the redirect path:

=======  ==============  =================================================================
Bits     Field           Meaning
=======  ==============  =================================================================
63:62    vlan_count      VLAN tags before the IP header, which starts at 14 + 4 x vlan_count
61       ipv6            the fragment is IPv6
60       more            more-fragments flag
59:47    offset          fragment offset in 8-byte units
46:31    payload_length  fragment data bytes after the IP header (IPv4) or after the
                         Fragment header (IPv6)
30       --              zero
29:0     fingerprint     fragment hash bits 31:2
=======  ==============  =================================================================

The owner bit of D0 is the fragment hash bits 1:0. A placeholder and a group mark are a
single beat with ``sop`` and ``eop`` set and only kind, src_tap, tool, owner and, for a
group mark, group_end set. Frames that an owner releases keep D0 with the flags and
group_end filled in and lose D1.

Frame counts in words
~~~~~~~~~~~~~~~~~~~~~

A frame of ``L`` bytes takes ``ceil(L/8)`` data beats. In the transmit FIFO it takes the same
number of 72-bit words. In the owner buffer it takes ``ceil(L/32)`` cells of 32 bytes, and
this is the number of redirect credits it needs.

Parser to source port
~~~~~~~~~~~~~~~~~~~~~

The parser writes whole frames (descriptors and data) into the queues of its crossbar
source port. It writes a frame only when the queue has room for all of it, so the queue
has no ``ready``.

===========  =====  =====  ===============================================================
Signal       Dir    Width  Meaning
===========  =====  =====  ===============================================================
pq_valid     out    1      beat present
pq_queue     out    3      0 to 3 release queue of that tool, 4 redirect queue
pq_data      out    64
pq_sop       out    1
pq_eop       out    1
pq_bytes     out    3
pq_free      in     5x10   free words of each queue, index as pq_queue. It may lag the
                           true figure, never exceed it
===========  =====  =====  ===============================================================

Each queue holds 512 words. A frame becomes visible to the fabric only when its last word
is written. Frames of one queue leave in the order written.

Owner input
~~~~~~~~~~~

The crossbar delivers redirect frames to owner ``j`` on a frame stream without ``ready``
(``oi_valid``, ``oi_data``, ``oi_sop``, ``oi_eop``, ``oi_bytes``): D0, D1 and the frame.
Frames may arrive back to back. The owner must accept a beat every cycle.

Owner release lists
~~~~~~~~~~~~~~~~~~~

An owner keeps 20 release lists. List ``L = 5T + s`` with ``s`` from 0 to 3 is the group list
for tool ``T`` and source tap ``s``. List ``L = 5T + 4`` is the free list for tool ``T``.
Entries are released fragments and group marks.

==================  =====  ======  ==========================================================
Signal              Dir    Width   Meaning
==================  =====  ======  ==========================================================
ol_head_valid       out    20      list L has a head entry that may be granted
ol_head_words       out    20x9    transmit FIFO words of each head entry, 0 for a mark
ol_grant            in     1       grant of the head of one list, one cycle
ol_grant_list       in     5       the list granted
oo_valid ...        out            release output, a frame stream without ``ready``
==================  =====  ======  ==========================================================

After a grant the owner removes the head entry and streams it on ``oo_*`` within 8 cycles,
D0 first and then the frame, every beat in consecutive cycles. The crossbar issues no
further grant to that owner until it has seen the ``eop``. A group mark is sent as its
single beat. The ``group_end`` bit of the streamed D0 is authoritative, because the owner
may move the end of a group that is not yet fully granted.

Owner discards
~~~~~~~~~~~~~~

Each owner frees the fragments of a disabled tool itself (specification, Owner engine,
Discard at the list decision) and reports every frame it frees.

================  =====  =====  ===========================================================
Signal            Dir    Width  Meaning
================  =====  =====  ===========================================================
cfg_tool_enable   in     4      ``CONTROL`` tool enables, tool k on bit k, through two
                                registers from the register block
discard_valid     out    1      one cycle per frame freed for a disabled tool, in the cycle
                                the walker hands its cells back for return
discard_tool      out    2      tool of that frame, valid with ``discard_valid``
================  =====  =====  ===========================================================

``discard_valid`` is the owner's ``stat_event[14]``, and the top level passes
``discard_tool`` to the statistics block in bits 1:0 of the owner's ``stat_bytes`` (Counter
sources).

Tool input
~~~~~~~~~~

The crossbar delivers release frames to tool ``T`` as a frame stream without ``ready``
(``ti_*``), D0 and then the frame. ``ti_valid`` may be low between beats of a frame.
Placeholders and group marks never reach the tool port.
The tool port reports ``tx_free``, the free words of its transmit FIFO as seen in
``core_clk`` (it may lag, never exceed), and the crossbar grants a frame only when
``tx_free`` less the words already granted and not yet written covers it.

Addition from the tool port: ``tx_free`` is 10 bits and registered. It already leaves out
8 words, so it reads at most 504 (two 2,000-byte frames take 250 words each without the
FCS) and 0 while the transmit FIFO is closed by a reset. A beat on ``ti_*`` is reflected two cycles later, and the 8 words
cover up to six further cycles of pipeline between the tool port and the grant, so the
crossbar may count a word as written once it has sent it on ``ti_*``.

Transmit FIFO words
~~~~~~~~~~~~~~~~~~~

The transmit FIFO keeps the frame as received, without its FCS and without the outer tag,
so its word counts and the crossbar's credits are as in the Frame counts in words above.
A word is 72 bits:

=======  ==============  =================================================================
Bits     Field           Meaning
=======  ==============  =================================================================
71       tiny            flag from D0, the same in every word of the frame
70       duplicate       flag from D0, the same in every word of the frame
69       overlap         flag from D0, the same in every word of the frame
68:66    bytes           with eop: valid bytes of the word, 0 meaning eight
                         in the first word: 68 zero, 67:66 ``src_tap`` of D0
                         in any other word: zero
65       eop             last word of the frame
64       sop             first word of the frame
63:0     data            frame bytes, lane order as the frame stream
=======  ==============  =================================================================

Every frame at a tool port is at least 64 bytes with its FCS, so at least 60 bytes and
eight words without it, and the first word never carries ``eop``.

Tag settings
~~~~~~~~~~~~

The register block keeps the active tag settings in ``core_clk`` and drives them to every
tool port:

===============  =====  =================================================================
Signal           Width  Meaning
===============  =====  =================================================================
tag_tpid         16     active ``TAG_TPID``
tag_pcp          3      active PCP
tag_vid          48     active VIDs, tap k on bits 12k+11:12k
tag_enable       4      active tag enables, tool k on bit k
tag_update       1      one cycle, the active settings changed or were reloaded
===============  =====  =================================================================

The active settings take the shadow values at the clock edge that ends the cycle of
``cfg_commit``, so they show the new values from the next cycle, and ``tag_update`` is high
for that one cycle, together with the new values. A ``core_clk`` reset sets both copies to their reset
values. Each tool port registers the signals into a copy of its own inside its own
floorplan region and crosses that copy to ``tx_clk`` as one 68-bit word (its own enable,
PCP, TPID and the four VIDs) through a four-phase request and acknowledge handshake. The
word is held from the request until the acknowledge returns, and the ``tx_clk`` side takes
it whole. The ``core_clk`` side sends the word again after every ``tag_update``, after its
own reset ends and after the end of every ``tx_clk`` reset of the port. After a ``tx_clk``
reset the transmit MAC starts no frame until a word has landed, and frames wait in the
transmit FIFO meanwhile.

Credit returns and reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each parser keeps, per owner, a pool of 240 cells and 15 context credits, set at the end of
the reset sweep. A fragment is admitted only when both pools of its owner cover it, and it
takes ``ceil(L/32)`` cells and one context credit.

Each owner returns credits on one bus, pipelined to all four parsers. A parser adds the
messages addressed to it.

============  =====  ============================================================
Signal        Width  Meaning
============  =====  ============================================================
cr_valid      1      message present
cr_source     2      parser whose pools are credited
cr_cells      6      cells returned, 0 to 63
cr_context    1      one context credit returned
============  =====  ============================================================

A first fragment that its pools do not cover asks for the owner's reserve (63 cells and
one context) with a one-cycle ``rsv_request`` to that owner. The owner answers on its own
bus with ``rsv_answer_valid``, ``rsv_answer_source`` (2 bits) and ``rsv_answer_granted``.
A parser has at most one request outstanding. After a grant the parser sends the fragment
with ``uses_reserve`` set. Otherwise it drops the fragment and counts it. The owner frees
the reserve when that fragment is released, expires or is freed for a disabled tool, and
it never returns reserve cells to a pool.

Context notices
~~~~~~~~~~~~~~~

Each owner tells the parsers about contexts released to a tool and closed, so that a
parser knows the tool of every datagram whose first fragment it forwarded.

================  =====  ================================================================
Signal            Width  Meaning
================  =====  ================================================================
cn_valid          1      notice present
cn_open           1      1: the context now has a tool, 0: the context is closed
cn_context        6      context number
cn_tap            2      tap whose parser the notice is for
cn_tool           2      tool of the datagram
cn_fingerprint    30     fingerprint of the datagram
================  =====  ================================================================

The owner sends an open notice for every first fragment it processes, including a
duplicate one, to the tap on which that fragment arrived. When a context with a tool is
closed, expired or reclaimed, it sends one close notice to each tap that was sent an open
notice for the context, lowest tap first. Open notices for the first fragments of one source tap leave an owner in the order in
which that tap's first fragments arrived at it, and a parser relies on this to retire its
outstanding entries oldest first.

Configuration
~~~~~~~~~~~~~

The register block drives, in ``core_clk``: ``cfg_hold_us`` (9 bits), ``cfg_reasm_us``
(16 bits), ``cfg_tiny_threshold`` (11 bits), ``cfg_tap_enable`` (4), ``cfg_tool_enable``
(4) and a one-microsecond strobe ``tick_us``. These values change rarely and are registered
near each user.

The keys and the tool map reach the parsers as a stream of words on one bus, which every
parser receives:

================  =====  ==================================================================
Signal            Width  Meaning
================  =====  ==================================================================
cfg_word_valid    1      word present
cfg_word_index    6      0 to 10 for ``KEY0`` to ``KEY10``, 16 to 31 for ``MAP0`` to
                         ``MAP15`` (register address less 0x10), 32 to 42 for
                         ``FRAG_KEY0`` to ``FRAG_KEY10`` (address less 0x20)
cfg_word_data     32     the shadow register, in the bit order of the register map
commit_request    1      commit barrier, from the register block
parser_parked     1      one per parser, to the register block
cfg_commit        1      the stream has ended, parsers resume
================  =====  ==================================================================

Each parser keeps its own active keys and map. A commit is a barrier:

#. The register block raises ``commit_request`` and holds it.
#. Each parser finishes the frame it is parsing, hashing and mapping, starts no new one
   and asserts ``parser_parked``.
#. In the cycle after the register block first sees all four parsers parked, it starts
   the stream: the 38 words in index order, one a cycle, except that a cycle with a host
   register access carries no word. Each parser writes every word into its active copy.
#. Three cycles after the last word is read, the register block sends ``cfg_commit`` for
   one cycle and drops ``commit_request`` in the same cycle. The parsers resume.

So every frame is hashed and mapped with one copy, and the four parsers resume in the same
cycle. ``cfg_commit`` comes 41 cycles after the first cycle in which the register block
sees all four parsers parked, or 42 when a host access falls in the stream (one SPI access
lasts far longer than a stream, so at most one can). A key or map write that arrives
during the stream is in the shadow, but reaches the parsers only if its word has not yet
been sent. A ``COMMIT`` written after the stream has started keeps ``commit_request`` up
through ``cfg_commit``, and a second stream follows. So every key and map write made ahead
of a ``COMMIT`` write is active once ``STATUS`` bit 13 has cleared. Fragment key writes
behave the same way.

After a core reset the register block sweeps its reset values into the shadow and then
commits them in the same way, together with the fragment key it holds. A parser takes no
frame after a reset until it has seen ``cfg_commit``, and core ready (``STATUS`` bit 0)
stays low until then, so the reset key and map and the held fragment key are the active
copies before any port opens. A fragment key written but not committed before a core reset
is active after it.

Meeting points
--------------

Where two requests can meet on one resource, the outcome is as follows.

============================================  ==================================================
Meeting                                       Outcome
============================================  ==================================================
Two fragments of one context in the owner     processed in arrival order at the owner input
                                              the second sees the first one's update
Timer expiry and a fragment of that context   decided when the fragment's match hands over
                                              to its commit: an expiry before that point
                                              closes the context and the fragment opens a
                                              new one, an expiry after it waits for the
                                              commit
Release completion and a match                the match sees the context after the completion
Several sources to one tool                   order free between sources, except as the
                                              placeholder groups require
Several sources to one owner                  whole frames, order free between sources, in
                                              queue order per source
SPI access during a core reset                refused and reported in the status byte
Counter read during an increment              value before or after, from one snapshot
Commit in mid-frame                           the stream starts in the first cycle after
                                              all four parsers are between frames
Key, fragment key or map write during a       in the shadow, and sent if its word has not
commit's stream                               yet been sent
Tag commit and a frame at a tool port         the frame carries the old or the new settings
                                              whole, decided when its preamble starts
Grant and group append in an owner            serialized in the owner, so an append
                                              either extends the group or goes to the free
                                              list after the group's last grant
Tool enable write and a frame of that tool    the frame is dropped at the first of its
                                              samples (owner, grant, port) that reads
                                              clear, and sent if none does (specification,
                                              Tool scheduler and transmit MAC, Disabled
                                              tool)
============================================  ==================================================
