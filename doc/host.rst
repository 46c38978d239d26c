Host block
==========

The host block holds the SPI register port, the register map, the statistics counters and
the MDIO master. Everything except the SPI shift logic runs on ``core_clk``. The SPI side
runs on ``spi_sclk``, which toggles only while the host clocks a transaction, and every
access crosses to ``core_clk`` through one level handshake.

=============  ==========================================================================
Module         Contents
=============  ==========================================================================
npb_spi        SPI slave, status byte, handshake (SPI and core ends)
npb_regs       register map, readback mirror, clamping, commit barrier, microsecond tick,
               counter snapshot, status synchronizers
npb_stats      event accumulators, counter RAM and its read-modify-write pipeline
npb_mdio       clause 22 master
npb_host       wrapper for the top level
=============  ==========================================================================

Ports of npb_host
-----------------

====================  =====  ==================================================================
Port                  Dir    Function
====================  =====  ==================================================================
core_clk, core_rst    in     90 MHz clock and its reset (synchronous release)
spi_sclk              in     SCLK, on a global clock
spi_cs_n, spi_mosi    in     SPI pins
spi_miso              out    low while ``spi_cs_n`` is high
mdc                   out    MDIO clock, low between frames
mdio_out, mdio_oe     out    MDIO data and output enable, for the tristate at the top level
mdio_in               in     MDIO pin as seen by the input buffer
phy_reset_n[3:0]      out    PHY reset lines, registered
cfg_*, tick_us        out    configuration of the interface note, in ``core_clk``
cfg_word_valid        out    key and map stream to the parsers
cfg_word_index        out    5 bits, register address less 0x10
cfg_word_data         out    32 bits
commit_request        out    commit barrier, raised by a write of COMMIT or a sweep's end
parser_parked[3:0]    in     one per parser
cfg_commit            out    one cycle, after the stream's last word
stat_event[255:0]     in     unit ``u``, counter ``n`` at bit ``16u + n``
stat_bytes[175:0]     in     unit ``u`` at bits ``11u + 10 : 11u``, units 0 to 3 and 12 to 15,
                             and bits 1:0 of units 8 to 11 (an owner discard's tool)
units_ready           in     sweeps of every other unit done, without ``host_ready``
tap_clock_present     in     4 bits, synchronized here
tap_link_up           in     4 bits, synchronized here
tx_ready              in     ``tx_clk`` domain out of reset, synchronized here
host_ready            out    counter sweep, register defaults and their stream done
====================  =====  ==================================================================

Core ready (status byte bit 0, STATUS bit 0) is ``units_ready`` and ``host_ready`` with
``core_rst`` released, registered in ``core_clk``.

SPI port
--------

Transactions follow the interface note. The slave counts SCLK rising edges from 0 at the
first command bit. The command is complete at edge 7 and the address at edge 23. A read is
handed to the core at edge 23. A write is handed over at edge 55, its last bit, so a
transaction cut before that edge does nothing. MISO changes on rising edges, each bit on
the edge at which the host takes the bit before it. The status
byte is taken from live flags while it is shifted out, so bit 0 shows the ready level
after two SCLK edges of resynchronization.

An access is accepted only when the SPI side sees the core ready and the acknowledge of the
previous access has returned. Otherwise it is refused, and the refused flag (status bit 1)
is set. Each accepted access clears the flag, and a read that misses its data deadline sets
it again at the first data bit.

Read timing budget
~~~~~~~~~~~~~~~~~~

We take the read data on rising edge 31, at which the host takes the last turnaround bit,
so that data bit 31 is on MISO for the whole next period. The SPI side loads it only if the
acknowledge has passed its two-flop synchronizer, whose first flop samples on rising
edge 29. So the acknowledge must leave ``core_clk`` within 6 SCLK periods of the request.
SCLK edges exist throughout, because the host is clocking the turnaround byte.

=========================================================  ===========  ==========
Figure                                                     Cycles       ns
=========================================================  ===========  ==========
Time from request to acknowledge allowed at 20 MHz         27           300
Request synchronizer, including the phase                  up to 3      33
Register read, request to acknowledge, synchronizer incl.  up to 6      67
Counter read, request to acknowledge, synchronizer incl.   up to 11     122
Margin of a counter read at 20 MHz                         16           178
=========================================================  ===========  ==========

A counter read can wait one cycle more when its slot would read the RAM word being written,
which is included above. The testbench measures the longest request-to-acknowledge time
of every read it makes and requires less than 12 cycles. The highest SCLK rate at which a
counter read still makes its deadline is about 49 MHz (122 ns over 6 periods), and a read
of any other register about 89 MHz. The SPI-side synchronizer flops have a whole SCLK
period to resolve.

A write has no deadline. Its acknowledge is needed only by the next access, whose issue
point comes at least 24 SCLK edges after its ``spi_cs_n`` falls, and the core finishes a
write within 6 cycles. So back-to-back transactions at 20 MHz are never refused for a
pending acknowledge.

Handshake and reset rules
~~~~~~~~~~~~~~~~~~~~~~~~~

* The SPI side owns the request level and the held command, address and write data. They
  change only when an access is issued, and the core samples them two synchronizer flops
  after the request level changes. The core side owns the acknowledge level and the read
  result, which change together when an access completes.
* ``spi_cs_n`` high resets the shift logic asynchronously: bit counter, shift register,
  command, address, the read-issued flag and the MISO register. It leaves the handshake
  alone, so a read cut after edge 23 still completes in the core and the next access waits
  for its acknowledge.
* ``core_rst`` resets both ends together. It clears the SPI-side request level, both
  synchronizers and the held data asynchronously, and the core end synchronously. When it
  is released, every SPI-side flop already has its reset value at its D input, because
  the ready synchronizer is low and so no access can be issued. A recovery violation at an
  SCLK edge near the release therefore leaves every flop at the same value.
* While the core is not ready the acknowledge copies the synchronized request level instead
  of looking for a change, so a release from reset never starts an access.
* ``core_rst`` presets the refused flag, because an access in flight at that moment is lost.
  The first status byte after any core reset shows bit 1 set, and the host repeats its last
  access. A read whose request was issued before a reset returns zero.
* An access is judged at its issue point. A write whose last bit comes after the reset and
  the sweeps have ended is accepted, even if the reset happened during its earlier bits.

Register map
------------

The map is the one of the interface note. Every writable register (CONTROL, PHY_RESET,
HOLD_TIMEOUT, REASM_TIMEOUT, TINY_THRESHOLD, MDIO_COMMAND, SCRATCH, KEY0 to KEY10 and MAP0
to MAP15) is also written into a 64-word block RAM, which serves its readback. This takes
one DP16KD instead of a 27-word read multiplexer of about 800 LUT4s. After a core reset a
64-cycle sweep loads the reset values into the mirror, and the flops take them directly.
The key and map have no flops at all. The mirror is their only shadow copy, and a commit
reads them from it.

FRAG_KEY0 to FRAG_KEY10 are kept in mirror words 64 to 74 (the mirror has 128 words in the
same DP16KD). The sweep covers words 0 to 63 only, and their power-up value is the RAM's
initial contents, so the fragment key outlasts a core reset. They are not in the readback
decode, and a read returns zero. Their write address carries the page bit, so FRAG_KEY3 does
not alias onto CONTROL.

* HOLD_TIMEOUT and REASM_TIMEOUT clamp the whole 32-bit written value: 0 becomes 1, and
  anything above 500 (65,535) becomes 500 (65,535). TINY_THRESHOLD and CONTROL keep their
  own field bits and read the others as zero.
* A write of MDIO_COMMAND while the master is busy is ignored, and the readback keeps the
  command that runs.
* COMMIT with bit 0 set raises ``commit_request``. In the cycle after all four
  ``parser_parked`` are first seen high, the stream starts. It reads KEY0 to KEY10, MAP0
  to MAP15 and FRAG_KEY0 to FRAG_KEY10 from the mirror, one word in each cycle without a
  bus request, and sends each word one cycle after its read, so the mirror output is
  registered once more before it crosses the die. ``cfg_commit`` follows the last word and
  the request drops with it, 41 cycles after the parsers were seen parked, or 42 with a
  host access in between.
  STATUS bit 13 shows the pending request.
* Key and map writes that reach the mirror before the stream reads their word are part of
  the commit. A COMMIT write that arrives while a stream runs sets a flag that keeps the
  request up at the stream's end, so a second stream follows at once.
* The end of the reset sweep raises ``commit_request`` as well, so the reset key and map,
  with the held fragment key, are streamed before ``host_ready`` rises.
* ``tick_us`` is a one-cycle strobe every 90 cycles.
* Status inputs from other domains pass a two-flop synchronizer.

Statistics
----------

The 256 counters of 48 bits are kept in one 256 x 64 RAM (two DP16KD used as 512 x 36).
Bits 47:0 of a word hold the count, bits 63:48 the state that the counter's accumulator had
when it was last drained. The interface note defines 204 counters: 11 per receive MAC, 15
per parser, 15 per owner and 10 per tool port. Only those have an accumulator, and the
strobes of the others are not connected, so those counters read zero.

Accumulators
~~~~~~~~~~~~

Every strobe steps its own accumulator, so events from all units in the same cycle are all
kept. An event accumulator is a free-running 5-bit LFSR (x^5 + x^3 + 1, period 31) with the
strobe as clock enable. It costs one LUT, where a binary counter with a clear costs five or
six. Nothing ever clears it: the drain looks up the discrete logarithm of the LFSR state in
a 31-entry table, subtracts the logarithm stored with the count modulo 31, adds the
difference and stores the new logarithm. A byte accumulator is a 16-bit binary sum, drained
the same way by subtraction modulo 2^16.

``TX_DISABLED_DISCARDS`` of a tool takes up to five events in one cycle besides its own
strobe: the crossbar's grant discard for that tool (tool strobe 11) and a discard of each
owner that names the tool (owner strobe 14, its tool in bits 1:0 of the owner's
``stat_bytes``). They are summed into an 11-bit binary accumulator per tool, kept with the
count in bits 63:53 beside the LFSR's logarithm in bits 52:48. At most 5 x 205 events fall
between two drains, below its 2,048 states.

Sizing:

* The scan drains one defined counter per cycle, 204 in turn, so each is drained every 204
  cycles. A host counter read takes one slot. A read transaction lasts at least 64 SCLK
  periods, 3.2 us or 288 cycles at 20 MHz, so at most one slot is taken in a scan, and the
  longest time between two drains of a counter is 205 cycles.
* An event counter fires at most once per 10 cycles, so it gets at most 21 events between
  drains. The LFSR tells apart 0 to 30 events, so a counter may fire as often as once per
  6.7 cycles, sustained, without loss.
* A byte counter adds at most 2,000 per event, so at most 60,000 in 30 events, below 65,536.
  At the gigabit line rate it sees only about 270 bytes between drains.

Pipeline
~~~~~~~~

=====  =================================================================================
Stage  Work
=====  =================================================================================
0      slot: reset sweep, host read, or the next defined counter of the scan
1      RAM read, accumulator of the counter's position in each unit (16:1 per unit)
2      unit select (16:1), RAM word registered; a host read returns here
3      logarithm lookup and difference modulo 31, or byte difference
4      count plus difference, written back
=====  =================================================================================

A counter is read in stage 1 and written in stage 4, and the scan comes back to it only 204
cycles later, so the pipeline needs no bypass. A host read never writes. Its slot is
delayed by one cycle when it would read the word that stage 4 writes in the same cycle,
because the RAM gives no defined data on that collision.

The count that the host reads is the RAM word, which lacks the events still in the
accumulators (at most 205 cycles' worth) and in the pipeline. So a read during an increment
returns the value before it. Reading a low word latches bits 47:32 and the counter number
into a snapshot. A read of that counter's high word returns the snapshot. A high word read
of another counter reads the RAM.

After a core reset the sweep writes every word with a zero count and the current
accumulator state, 256 cycles plus the pipeline, about 2.9 us, and ``host_ready`` stays low
until it ends.

MDIO
----

MDC runs only during a frame, 37 cycles per bit (411 ns, about 2.43 MHz), low for 18 cycles
and high for 19. A 36-cycle bit would be exactly 400 ns, the clause 22 minimum, and an
oscillator on the fast side of its tolerance would take it below. The master changes MDIO
18 cycles before each rising edge and holds it until the next falling edge, 200 ns of setup
and 211 ns of hold. A frame is 32 preamble bits and 32 frame bits, 26.3 us. On a read the master releases MDIO for both turnaround bits and the data. It
samples MDIO at each rising MDC edge through a two-flop synchronizer, which shows the pin as
it was about 2 cycles earlier, 389 ns after the previous rising edge. A PHY that answers
within the clause 22 limit of 300 ns therefore leaves 89 ns for board and I/O delays.
MDIO_STATUS bit 31 is busy, and bits 15:0 keep the last read data until the next read ends.

Verification
------------

The unit testbench (tests/unit/host/run.sh, Verilator) drives the pins with a mode 0 SPI
host model and an MDIO PHY model. It checks:

* reset values and a read and write of every register, the ``cfg_*`` outputs and PHY reset
  pins behind them, clamping, read-only registers and unmapped addresses (which must not
  alias into the mirror),
* the status byte, SCLK at 20, 10, 5 and 1 MHz and with SCLK stopped inside fields, and a
  counter read at 100 MHz, which must be refused with zero data,
* writes cut at nine points and reads cut at seven, each followed by good accesses,
* accesses during a core reset, during the sweep, a reset inside a slow read's turnaround,
  a reset across a write's last bit, and the first read and write after a reset ends,
* the commit barrier with every partial set of parked parsers, the stream's words, order
  and length against a parser model, its 41 cycles, a host read that delays it by one
  cycle, a COMMIT written during a stream followed by a second stream, the reset key and
  map streamed after every reset, and ``host_ready`` low until that stream has ended,
* MDIO writes and reads against the PHY model with 250 ns and 290 ns PHY delays, an absent
  PHY, a command while busy, MDC half periods and bus contention,
* counters against a model count: random events from every unit, every counter of every
  unit in the same cycle every 10 cycles and every 7 cycles, reads under load, and a counter
  carried into its high word while both words are read, with events fired in the very
  cycle of the host read slot,
* ``TX_DISABLED_DISCARDS`` with a tool's grant strobe and all four owners' strobe 14 naming
  it in every cycle for two runs of 3,000 cycles beside port discards, read under load and
  exactly after each run, owners naming different tools in one cycle, and an owner's tool
  field present only in its strobe cycle, every tool and owner counter exact,
* the tag registers: reset values, readback masked to the fields (``TAG_TPID`` 0xFFFF,
  ``TAG_CONTROL`` 0xF7, each ``TAG_VIDk`` 0xFFF), ``tag_*`` unchanged by writes and loaded
  with one cycle of ``tag_update`` in the cycle after ``cfg_commit``, a commit without tag
  writes that reloads the same settings, tag writes made after ``COMMIT`` and before
  ``cfg_commit`` taken by that commit, and the reset values on ``tag_*`` from the fourth
  cycle of a core reset (the reset's distribution to the host) and after the sweep's commit,
  with one ``tag_update``. A monitor checks in every cycle that ``tag_*`` change only with
  ``tag_update`` and that ``tag_update`` comes in the cycle after every ``cfg_commit`` and in
  no other cycle. ``VERSION`` reads 0x00020004.
* the fragment key: its power-up value streamed after the first reset, FRAG_KEY0 to
  FRAG_KEY10 and 0x004B reading zero before and after writes, CONTROL and KEY3 unchanged
  by FRAG_KEY writes, the active copy unchanged until COMMIT, one COMMIT carrying key, map
  and fragment key to the parsers together in 38 words, the key kept through a core reset
  and streamed after it while the flow key returns to its reset value, and a key written
  without COMMIT made active by the reset stream.

The tag checks were seen to fail on planted faults: a TPID that follows the shadow, bit 3 of
``TAG_CONTROL`` kept, VID reset values one low, an active TPID without reset, no
``tag_update``, the old ``VERSION``, and an active PCP without reset (also unknown in the
four-state run).

The fragment key checks were seen to fail on planted faults (commit 3fc02b9 with the RTL of
676b2ad): the write address without its page bit (6 failures, CONTROL read back with key
bits), the registers read back from the mirror (11), the stream ending after MAP15 (39,
27 words against 38), and the reset stream sending a cleared fragment key (5).

The longest request-to-acknowledge time of a read seen in the run is 122 ns, sampled on
``core_clk``. A short four-state run on Icarus checks that every output, ``tag_*`` included,
is known in reset and after it, and makes a first read, write, ``TAG_TPID`` read and counter
read. Icarus 13.0 found an unknown bit in one concatenation of all the outputs although each
part tested alone was known, so the run tests the tag outputs in a second call. The
asynchronous resets act on an edge in simulation, so a testbench must let ``core_rst`` and
``spi_cs_n`` rise from unknown (in the device both act on their level). Out-of-context
timing is recorded in the run record of the host block. Not done: a gate-level run. The
simulation model of the RAM returns the old word when a read meets a write of the same word,
so the unit testbench cannot show what the delayed host read slot prevents.
