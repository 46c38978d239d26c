Tap and tool ports
==================

Each slice has a tap port (``npb_tap``), which turns RGMII receive data into whole frames
in ``core_clk``, and a tool port (``npb_tool``), which takes granted frames in ``core_clk``
and sends them on RGMII at ``tx_clk``. Both cross their clock boundary through
``npb_async_fifo``, a 512 x 72 Gray-pointer FIFO in two DP16KD, and carry their counter
events across with ``npb_event_cross``. The common library in ``rtl/common`` also holds
the synchronizers, the CRC-32 package and black-box declarations of the ECP5 cells for
synthesis. Behavioural models of IDDRX1F, ODDRX1F, DELAYG and EHXPLLL for simulation are
in ``sim/ecp5``.

Receive path
------------

* ``npb_rgmii_rx`` passes RXD[3:0] and RX_CTL through a DELAYG (``RX_DELAY`` taps, 98 at the
  top level from the receive budget in the I/O timing note) into an IDDRX1F clocked by the tap's own RXC. One register stage then gives a
  byte per ``rx_clk`` cycle, with RX_DV from the rising edge and RX_ER as the xor of the
  two edges. The IDDRX1F is taken to deliver the rising-edge bit on Q0 together with the
  falling-edge bit that followed it on Q1. The model in ``sim/ecp5`` does the same, and
  this alignment has not been checked on hardware.
* ``npb_rx_mac`` waits for RX_DV low after its reset, so that it never starts inside a
  frame. It accepts an SFD after any number of preamble bytes, including none.
* It computes the CRC over every frame byte and packs the bytes into 64-bit words, which
  it writes one behind, so that the last word always carries ``eop`` and ``bytes``. The
  word layout is bits 63:0 data, 64 ``sop``, 65 ``eop`` and 68:66 ``bytes``. Each write
  is made from registers one cycle after its decision, so the frame checks never reach
  the FIFO pointers.
* When RX_DV falls, the verdict is registered, and in the next cycle the frame is
  counted once, by the first rule that applies: RX_ER anywhere in the frame or its
  preamble (``RX_ERRORS``), more than 2,000 bytes (``RX_GIANTS``), fewer than 64
  (``RX_RUNTS``), a bad FCS (``RX_FCS_ERRORS``), then a frame that could not be kept
  (``RX_FIFO_DROPS``). A frame that passes is committed in that cycle with its last word,
  which publishes the write pointer. Any other frame is rewound. The verdict registers
  and the event registers are cleared by the core reset only (``hold_rst``), so a frame
  whose end was seen is counted even when ``rx_clk`` resets before its close.
* A commit advances a 4-bit Gray counter in ``rx_clk``, which also only the core reset
  clears. ``RX_FRAMES`` is counted in ``core_clk`` from its synchronized copy, so it needs
  no ``rx_clk`` after the commit. ``RX_BYTES`` crosses with the other events.
* A frame can not be kept when the tap is disabled or the core is not ready at its SFD,
  when the FIFO closes during it, or when the FIFO has no room for its next word. The MAC
  stops writing after 2,000 bytes, so a giant never fills the FIFO.
* Between frames (RX_DV and RX_ER low) the MAC takes RXD[0] as the in-band link status.
  Every up-to-down transition counts ``RX_LINK_DOWNS``, and the level drives ``link_up``.
* ``npb_rx_reader`` turns the raw read port into the first-word-fall-through stream
  ``rx_*``. It fetches a word only below the published write pointer and keeps up to
  three words in a small output queue, so it delivers one beat per cycle while
  ``rx_ready`` is high, and ``rx_ready`` has no combinational path to the RAM address.
  ``rx_valid`` is a flip-flop kept beside the queue count, because it crosses the die to
  the parser.
  It strobes ``frame_fetched`` when it keeps the first word of a frame, which it will then
  deliver whole.

Transmit path
-------------

* The core side of ``npb_tool`` takes D0 and the frame on ``ti_*``. It keeps the
  overlap, duplicate and tiny flags of D0 and holds every data beat for one cycle, so
  that it can cut the old FCS from the last one or two beats. A frame whose last beat
  holds five bytes or more writes that beat one cycle after it arrives, in the cycle of
  the next D0, which writes nothing. The flags ride in bits 71:69 of every word, and
  ``src_tap`` of D0 rides in bits 67:66 of the frame's first word, which never carries
  ``eop``, for the outer tag. The FIFO keeps the frame untagged.
* The write pointer is published at the last word of a frame, so the transmit MAC sees
  only whole frames and starts one only when all of it is in the FIFO.
* ``npb_tx_mac`` sends seven 0x55 bytes and the SFD, the frame without its old FCS, the
  new FCS and then eleven idle cycles, which with the idle cycle of its start check make
  a gap of exactly 12 bytes between frames that wait in the FIFO. A tool port therefore
  runs at 1 Gb/s of ``tx_clk``. Its fetch and load enables are flops decided one cycle
  ahead, in preamble cycle 6 and in lane 6 of a data word without ``eop``. The first word
  is fetched in the first preamble cycle, and each later word when the one before it is
  loaded, so a fetched word waits at least six cycles. The word in hand shifts down a byte
  per data cycle, so the byte sent is always its bits 7:0.
* The outer tag goes in after frame byte 11, which is lane 3 of the second word. In that
  cycle the word in hand is refilled with the four tag bytes (TPID high, TPID low,
  PCP with DEI 0 and VID high, VID low) below frame bytes 12 to 15, and the lane count
  waits for four cycles while they are sent. The CRC and the byte count run on as usual,
  so the FCS covers the tag and ``TX_BYTES`` counts it. A frame at the tool has at least
  eight words, so the second word never ends the frame, and the fetch and load enables
  see the same lane sequence as without the tag. The next word waits four cycles longer
  in ``next_word``, and its release comes with its load as before.
* The MAC takes the enable, PCP, TPID and the four VIDs when it leaves idle for the
  preamble, and picks the VID by the arrival tap in the first word's side bits when it
  loads that word. A commit therefore applies from the next whole frame. With the enable
  clear the frame leaves exactly as before.
* The tag settings reach the port from the host block in ``core_clk``. Two register
  stages inside the port give it a copy of its own, and ``tag_update`` passes the same
  stages. The copy's logic is named under the port and falls in its floorplan region,
  while its flip-flops, like every other, are left to the placer. ``npb_word_cross`` carries
  the 68-bit word (this port's enable, PCP, TPID, VIDs of taps 3 to 0) to ``tx_clk`` by
  a four-phase request and acknowledge with held data. The ``core_clk`` side loads the
  word and raises the request only while the synchronized acknowledge is low and the
  request has been low for three cycles. The ``tx_clk`` side takes the word
  when it sees the request and its acknowledge is low, raises the acknowledge and drops
  it when the request falls. The word is sent again after every ``tag_update``, after
  the port's ``core_clk`` reset and whenever the ``tx_clk`` side has no word, which
  covers the end of every ``tx_clk`` reset. The MAC starts no frame until a word has
  landed after its reset.
* ``npb_rgmii_tx`` drives TXD and TX_CTL through ODDRX1F cells (TX_EN on the rising half,
  TX_EN xor TX_ER on the falling half) and forwards TXC through its own ODDRX1F with D0 = 1
  and D1 = 0, so TXC leaves edge-aligned with the data and the PHY adds the delay.
* ``tx_free`` is registered and counts written words, words held in the strip stage and
  a margin of 8 words (``FREE_MARGIN``). The margin covers up to 6 cycles between a beat
  on ``ti_*`` and its effect on the figure that the crossbar compares. It reads 504 when
  the FIFO is empty and 0 while the FIFO is closed.
* The port also checks for room itself, with a registered full flag. The flag is set from
  the used-word count and the write of the cycle before, at 511 words with a write or 512
  without, so it sees the read pointer one cycle later than an exact compare would and can
  stay set for a cycle after a word has left, never the other way. A word that meets the
  flag is not written, and its frame is rewound at its end and counted like a frame that
  met a closed FIFO. Registering the flag keeps the synchronized read pointer off the path
  into the write pointer.
* ``tool_enable`` is registered once in the port. At each D0 the port notes whether the
  frame is discarded, and a discarded frame writes no word and leaves its held words
  out of ``tx_free``, so the figure stays where it was. Its rewind at the end does
  nothing, because no word was written, and it is left on so that the enable stays off
  the FIFO pointer path.
* ``TX_FRAMES``, ``TX_BYTES`` and the three flag counters are counted when the last FCS
  byte leaves, in ``tx_clk``, and crossed to ``core_clk``. ``TX_GROUPS`` and
  ``TX_OWNER_FRAMES`` (bits 6 and 7 of ``stat_event``) are left at zero here, because the
  crossbar reports them.

FIFO crossing and pair reset
----------------------------

The write side owns the working and committed pointers and publishes the committed one
in Gray code. The read side publishes its release pointer in Gray code. Each side takes
the far pointer through two flops and converts it to binary in a third, so that the Gray
decode is not in series with the pointer compare.

A crossing is reset as a pair by ``npb_pair_reset``. The side whose clock always runs
(``core_clk``) is the master, so the receive FIFO has a read master and the transmit
FIFO a write master. Pointers are cleared only by the handshake, never by a reset alone.

#. A reset of either domain closes its own side at once and tells the far side, through
   a two-flop synchronizer, that the pair must close.
#. The slave closes, waits until its reader is no longer draining, clears its pointers
   and acknowledges.
#. The master takes an acknowledge seen for eight cycles in a row as fresh, clears its
   pointers, waits two cycles and then waits until both resets have ended and its own
   reader no longer drains. It then reopens.
#. The slave reopens when it sees the master's request fall.

A published pointer therefore changes only while the far side is closed, and no side can
see the other's pointer move backwards. A slave whose clock has stopped holds the whole
pair closed until its clock returns, and the side with the running clock reopens last in
the sense that matters: it never reopens before the stopped side has cleared.

The read port of the RAM stays live while a side is closed. A reader that was inside a
frame when the pair closed fetches the rest of that frame by address (``rd_hold``), and
the write side stays closed until it has finished.

* On the receive side the parser gets the frame it was reading, and the one whose first
  word was already in the output queue, whole and good. Frames committed behind it are
  discarded with the pair and counted in ``RX_RESET_DROPS``. The tap keeps the frames
  counted in ``RX_FRAMES`` and those fetched by the reader as two 8-bit counts in
  ``core_clk``. While the pair is closed, a positive difference is discarded at once and
  strobed one frame per seven cycles, the rate that the statistics block allows. A fetch
  can be seen a few cycles before its commit count arrives, so the difference is taken as
  signed and a negative one waits.
* On the transmit side a ``core_clk`` reset closes the pair while the MAC may be inside a
  frame. The MAC keeps reading that frame, sends the rest of it and its FCS with TX_ER
  asserted, keeps the gap, and only then lets the pair clear. The frames not yet started
  are discarded.

Clock monitor
-------------

``npb_clock_monitor`` divides RXC by eight in a counter that only the monitor's own
``core_clk`` reset touches, so the loss reset it drives never stops it. Its top bit
changes every 32 ns and is sampled in ``core_clk`` through two flops.

======================================  =====================================================
Rule                                    Figure
======================================  =====================================================
Loss declared                           a whole ``tick_us`` interval without an edge, so
                                        after 1 to 2 us of silence
Reset held                              the tap's ``rx_clk`` domain, hence the MAC and the
                                        receive FIFO pair
Counted at the loss                     ``RX_CLOCK_LOSSES``, and ``RX_CUT_FRAMES`` when a
                                        frame was open
Release                                 100 consecutive tick intervals each with an edge,
                                        the first being the one in which the clock
                                        returns, so 99 to 100 us after it returns
Tap receives again                      first frame whose RX_DV rises after the release and
                                        the pair handshake, well within the 1 ms of the
                                        specification
======================================  =====================================================

The MAC keeps a ``frame_open`` flag from the SFD to the end of a frame in a flop that only
the core reset clears. When the ``rx_clk`` reset, seen through a synchronizer, finds a frame
open and the MAC out of its data state, the MAC closes the frame and counts it in
``RX_CUT_FRAMES`` through its event crossing. A frame that has ended is never open, so a
good frame is never counted as cut. A clock that stops may never return, so at a loss with
``frame_open`` set the monitor counts the cut at once and absorbs the MAC's own count of
that frame when the clock comes back.

In hardware the ``rx_clk`` domain is reset only by the monitor, after a microsecond
without a clock edge. The ``rx_rst`` port is a simulation hook, and a reset that it asserts
within a fraction of a nanosecond of an ``rx_clk`` edge could leave the open flag and the
verdict registers, which that reset does not clear, disagreeing about the last frame.

Counter events
--------------

``npb_event_cross`` accumulates each event in a 4-bit counter and the byte amounts in a
16-bit one in the source domain. When the previous handshake has finished it hands over
the totals by a toggle and the destination replays them as strobes, one per cycle, with
byte amounts in chunks of at most 1,024. A round trip takes about ten cycles, against one
frame per 84 ``rx_clk`` cycles at most, so the accumulators never come close to
overflowing. The crossing belongs to the counter domain and only ``core_rst`` resets it,
so an ``rx_clk`` or ``tx_clk`` reset neither loses nor invents events that happened before
it.

The tool port also counts:

* ``TX_RESET_DISCARDS``: frames committed and not yet reported sent become suspect when
  the FIFO closes after a ``tx_clk`` reset. Completions still in flight clear them one by
  one, and a marker that the ``tx_clk`` side sends behind them at its reset turns the rest
  into discards. The frame on the wire at the reset is among them, and so is a frame that
  arrived on ``ti_*`` while the FIFO was closed. A frame written after the reset completes
  at least 84 cycles after it, long after the marker, so completions and the marker
  arrive in order and every frame is counted once, as sent or as discarded.
* ``TX_ABORTS``: the transmit MAC holds the abort in ``tx_clk`` until ``core_ready``
  returns, so it is counted after the reset sweep.
* ``TX_DISABLED_DISCARDS``: one strobe in ``core_clk`` at the end of each discarded
  frame, registered like the other accounting inputs. A discarded frame is never counted
  in ``TX_RESET_DISCARDS``, even when the FIFO was closed as well.

Budgets
-------

* Receive FIFO: 512 words of 8 bytes. A 2,000-byte frame takes 250 words, so two fit.
  The room check is registered with two words of slack, so a frame is kept while at most
  510 words are in use, counting the words in the reader's output queue. Three frames of
  1,500 bytes (188 words each) do not fit, and the third is dropped whole.
* The reader drains at 8 bytes per ``core_clk`` cycle, 720 MB/s against 125 MB/s of one
  tap, so the FIFO only fills while the parser holds ``rx_ready`` low.
* Transmit FIFO: 512 words. ``tx_free`` can reach 504. The FIFO keeps frames without
  their FCS and without the outer tag, so a 2,000-byte frame takes 250 words and two fit.
* A tagged frame at the tool pins is at most 2,004 bytes, which the 11-bit byte count of
  the MAC and of the event crossing hold. The crossing's 16-bit byte accumulator holds
  the few frames that can end in one round trip of about ten cycles.
* Tag settings crossing. A word lands on the third ``tx_clk`` edge after the request
  rises, and a handshake that is under way when a new word is due ends first. Counted
  by cycles, a word lands within about 230 ns of ``tag_update`` at the port, and a
  randomized simulation of the crossing alone, outside the unit testbenches, saw at
  most 132 ns from a send to its landing. Both are well inside the 2 us that the
  interface note allows after ``cfg_commit``.
* A ``tx_clk`` reset clears the acknowledge early. The ``core_clk`` side can then see it
  low right after dropping a request that the ``tx_clk`` side, just out of its reset,
  has sampled high, and that side takes the word two ``tx_clk`` cycles later. The three
  quiet cycles of the request keep the held word steady until then. The held word goes
  to the ``tx_clk`` register with no logic between them, and the crossing report bounds
  that route like the other handshake data.
* LUT and RAM figures of both units are in the out-of-context run records.

Ports
-----

``npb_tap`` (parameters ``RX_DELAY`` = 0, ``RELEASE_US`` = 100, ``IO_CELLS`` = 1):

==================  =====  =====  ==============================================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================================
rgmii_rxc           in     1      RXC of the tap PHY, the tap's ``rx_clk``
rgmii_rx_ctl        in     1      RX_CTL
rgmii_rxd           in     4      RXD
rx_rst              in     1      ``rx_clk`` domain reset request, any domain, asynchronous
core_clk, core_rst  in     1      core clock and its synchronized reset
core_ready          in     1      reset sweep finished, frames are kept only while high
tap_enable          in     1      ``CONTROL`` bit of this tap
tick_us             in     1      one-microsecond strobe in ``core_clk``, of any phase, and it may
                                  run through a core reset
rx_valid ...        out           receive FIFO stream, as in the interface note
rx_ready            in     1
clock_present       out    1      ``STATUS`` tap clock bit
link_up             out    1      ``STATUS`` in-band link bit
stat_event          out    16     counters 0 to 10 of the receive MAC
stat_bytes          out    11     ``RX_BYTES`` amount with ``stat_event[1]``
==================  =====  =====  ==============================================================

``npb_tool`` (parameters ``FREE_MARGIN`` = 8, ``IO_CELLS`` = 1):

==================  =====  =====  ==============================================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================================
core_clk, core_rst  in     1      core clock and its synchronized reset
core_ready          in     1      reset sweep finished, an abort is counted only then
tool_enable         in     1      ``CONTROL`` bit of this tool, frames are sent only while
                                  high
tag_tpid            in     16     active ``TAG_TPID``, in ``core_clk``
tag_pcp             in     3      active PCP
tag_vid             in     48     active VIDs, tap k on bits 12k+11:12k
tag_enable          in     1      active tag enable of this tool
tag_update          in     1      one cycle, the active settings changed or were reloaded
ti_valid ...        in            tool input, D0 then the frame, no ``ready``
tx_free             out    10     free transmit FIFO words, lags and never exceeds
tx_up               out    1      ``STATUS`` bit 12, the transmit FIFO is open
stat_event          out    16     counters 0 to 5, 8 and 9 of the tool port
stat_bytes          out    11     ``TX_BYTES`` amount with ``stat_event[1]``
tx_clk              in     1      shared transmit clock
tx_rst              in     1      ``tx_clk`` domain reset request, asynchronous
rgmii_txc           out    1      forwarded TXC
rgmii_tx_ctl        out    1      TX_CTL
rgmii_txd           out    4      TXD
==================  =====  =====  ==============================================================

``IO_CELLS`` = 0 replaces the I/O cells by fabric flops. It exists only for the
out-of-context timing runs (``npb_tap_ooc``, ``npb_tool_ooc``), because nextpnr places
IDDRX1F, ODDRX1F and DELAYG only next to a pad.

Verification
------------

================================  ===============================================================
Testbench                         What it checks
================================  ===============================================================
``tests/unit/common``             Frames through both FIFO orientations with resets of each side
                                  in mid-traffic, overlapping resets, a master reset as the
                                  pair reopens, and the slave clock stopped with and without a
                                  reset. No frame is replayed, reordered, cut outside a reset
                                  or lost after the writer reopens. An Icarus four-state run of
                                  both port units shows no unknown output after reset.
``tests/unit/tap``                PHY model whose RXC drifts between -100 and +100 ppm. Good
                                  frames of 64 to 2,000 bytes back to back, a short preamble,
                                  bad FCS, runts, a 2,001-byte giant against a 2,000-byte frame,
                                  RX_ER, a full FIFO, a disabled tap, core not ready, link down,
                                  RXC stopped mid-frame with frames waiting (reopens after 99
                                  us and within 1 ms, no stale frame, one frame counted in
                                  ``RX_RESET_DROPS``), an ``rx_clk`` reset in mid-frame, twelve
                                  ``rx_clk`` resets stepped from 0 to 88 ns after the end of a
                                  good frame (each frame counted once), a core reset in
                                  mid-frame, and core resets with RXC running and the next
                                  ``tick_us`` 1 to 90 cycles after the release, running
                                  through the reset or restarted after it (no clock loss, the
                                  frame after ``core_ready`` received). Every counter is
                                  compared, and ``RX_FRAMES`` less ``RX_RESET_DROPS`` against
                                  the frames delivered.
``tests/unit/tool``               Crossbar model that grants on ``tx_free``, RGMII receiver model
                                  that checks preamble, SFD, FCS, gap and TX_ER and compares
                                  every byte of a frame with one built apart under each set of
                                  tag settings the port may carry at the frame's start. Frames of
                                  64 to 2,000 bytes with flags, a 12-byte gap at full rate, a
                                  ``tx_clk`` reset in traffic (sent plus discarded equals
                                  offered, ``tx_free`` recovers), a core reset during a
                                  2,000-byte frame (ended with TX_ER at full length, one
                                  ``TX_ABORTS`` after ``core_ready``), a core reset at each of
                                  1 to 140 ``tx_clk`` cycles before the end of a 400-byte frame
                                  (one ``TX_ABORTS`` after ``core_ready`` for each frame ended
                                  with TX_ER, none for one sent whole), and a disabled port (30
                                  frames taken in under 100 us with nothing at the pins,
                                  ``tx_free`` held at 504, the bit changed in mid-frame both
                                  ways, 40 sent and discarded frames interleaved, every counter
                                  compared). For the outer tag, frames of 64 to 71 and 1,993 to
                                  2,000 bytes from every tap under five settings (TPID 0x8100,
                                  0x88A8, 0x9100 and 0x5A3C, PCP 0 to 7, tags off), each burst
                                  with 12-byte gaps only, and a double-tagged 2,000-byte frame
                                  counted as 2,004 bytes in ``TX_BYTES``. Then 120 commits among
                                  1,500 frames, one in five two cycles after the one before,
                                  where every frame carries one whole set, none older than the
                                  frame before, and the newest set from 2 us after its
                                  ``tag_update``. Nine ``tx_clk`` resets in traffic follow, with
                                  the settings settled, a commit just before the reset, one
                                  during it, and a commit waiting behind a word in flight. The
                                  frame granted in the first cycle of the reopening and the ten
                                  after it must carry the committed set. The frames after the
                                  core reset must carry the reset values, which reach the port
                                  without a ``tag_update``. The tag checks were seen to fail on
                                  planted faults: DEI set, TPID bytes swapped, an FCS that skips
                                  the tag, the VID chosen by D0's tool field, ``TX_BYTES``
                                  without the tag, a 13-byte gap, the word sent before the port's
                                  copy holds the new settings, the TPID taken after the preamble
                                  starts, the TPID half of the word not held, no resend after a
                                  core reset or after a ``tx_clk`` reset, and a ``tx_clk`` copy
                                  reset to 0x8100 that is not sent again. Removing only the MAC's
                                  wait for the first word after a ``tx_clk`` reset changed
                                  nothing at the pins, because the word lands before the reopened
                                  FIFO can hand over a frame.
================================  ===============================================================

Each testbench was seen to fail on a planted fault: an 11-byte gap, no TX_ER on an abort,
no suspect frames at a ``tx_clk`` reset, the enable bit ignored, sampled on every beat
instead of at D0, held words charged to ``tx_free`` while discarding, no discard
strobe, and a crossbar model that grants 16 words beyond ``tx_free`` (tool), a 2,001-byte
limit, a release after 10 us, a reader that keeps words fetched past a drained frame,
and the receive MAC before its frame accounting, which counted four of the twelve frames ended just before an ``rx_clk``
reset as both received and cut and had no ``RX_RESET_DROPS`` (tap), a write pointer not cleared
by the handshake, and an output queue without reset (common).

Limits
------

* A runt pulse on RXC as a PHY stops its clock could upset the ``rx_clk`` registers during
  the 1 to 2 us before the monitor reacts. Only the reset that follows clears them, and it
  does not clear the open flag, the verdict and event registers or the commit counter, so
  such a pulse could also add a count.
* DELAYG values are not tuned, and the IDDRX1F and ODDRX1F alignment of the models is
  assumed from the cell descriptions. The EHXPLLL model gives frequencies and lock only.
