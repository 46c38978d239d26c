Pin and bank plan
=================

The broker uses 59 of the 205 user pins of the LFE5U-85F in the 381-ball caBGA. The four
tap PHYs are on the left side, the four tool PHYs on the right side, both at 2.5 V, and the
host SPI port, MDIO and the PHY resets are on the bottom bank at 3.3 V. The top banks (0 and
1) are unused. The pinout is frozen with the board, so ``constraints/npb.lpf`` changes only
together with the board.

The slices are horizontal bands with slice 0 at the top, so tap 0 and tool 0 sit highest on
their sides and every tap or tool keeps its six pins within a few adjacent I/O tiles.

Banks
-----

Pin counts are those of the Trellis database (``iodb.json``, package CABGA381).

====  ======  =====  ========  ==============  ====  ===============================================
Bank  Side    VCCIO  Standard  Pins (package)  Used  Signals
====  ======  =====  ========  ==============  ====  ===============================================
7     left    2.5 V  LVCMOS25  32              12    taps 0 and 1
6     left    2.5 V  LVCMOS25  33              12    taps 2 and 3
2     right   2.5 V  LVCMOS25  34              13    tools 0 and 1, 25 MHz oscillator
3     right   2.5 V  LVCMOS25  33              12    tools 2 and 3
8     bottom  3.3 V  LVCMOS33  13              10    host SPI, MDC, MDIO, four PHY resets
0     top     ..     ..        27              0     unused
1     top     ..     ..        33              0     unused
====  ======  =====  ========  ==============  ====  ===============================================

Every pin of a bank runs at the bank's VCCIO, so a bank carries exactly one I/O standard.
Note that nextpnr writes a VCCIO setting only for banks with outputs. Banks 6 and 7 hold
inputs only and keep the default, while each of their pins is set to LVCMOS25 input.
The VREF pins of the used banks (B2, D20, P16, K5) carry no signal.

Pins
----

The site is the Trellis PIO (row, column, letter), which is what placement and the
floorplan see. The function column gives the special role the database records for the pin.

================  ====  ====  =========  =========  ==========================
Port              Pin   Bank  Standard   Site       Function in the database
================  ====  ====  =========  =========  ==========================
clk_25m           C18   2     LVCMOS25   R11C126A   URC_GPLL0T_IN
tap_rxc[0]        F2    7     LVCMOS25   R44C0C     PCLKT7_0
tap_rx_ctl[0]     E1    7     LVCMOS25   R38C0D
tap_rxd[0]        D2    7     LVCMOS25   R38C0C
tap_rxd[1]        D1    7     LVCMOS25   R38C0B
tap_rxd[2]        C1    7     LVCMOS25   R38C0A
tap_rxd[3]        C2    7     LVCMOS25   R35C0D
tap_rxc[1]        G3    7     LVCMOS25   R44C0A     PCLKT7_1
tap_rx_ctl[1]     F3    7     LVCMOS25   R44C0B     PCLKC7_1
tap_rxd[4]        H3    7     LVCMOS25   R41C0D
tap_rxd[5]        H5    7     LVCMOS25   R41C0C     GR_PCLK7_0
tap_rxd[6]        G5    7     LVCMOS25   R41C0B
tap_rxd[7]        H4    7     LVCMOS25   R41C0A     GR_PCLK7_1
tap_rxc[2]        H2    6     LVCMOS25   R47C0C     PCLKT6_0
tap_rx_ctl[2]     G1    6     LVCMOS25   R47C0D     PCLKC6_0
tap_rxd[8]        J4    6     LVCMOS25   R50C0A     GR_PCLK6_0
tap_rxd[9]        J5    6     LVCMOS25   R50C0B
tap_rxd[10]       J3    6     LVCMOS25   R50C0C     GR_PCLK6_1
tap_rxd[11]       K3    6     LVCMOS25   R50C0D
tap_rxc[3]        G2    6     LVCMOS25   R47C0A     PCLKT6_1
tap_rx_ctl[3]     F1    6     LVCMOS25   R47C0B     PCLKC6_1
tap_rxd[12]       K2    6     LVCMOS25   R53C0A
tap_rxd[13]       J1    6     LVCMOS25   R53C0B
tap_rxd[14]       H1    6     LVCMOS25   R53C0C
tap_rxd[15]       K1    6     LVCMOS25   R53C0D
tool_txc[0]       E18   2     LVCMOS25   R14C126C
tool_tx_ctl[0]    D18   2     LVCMOS25   R14C126A
tool_txd[0]       E17   2     LVCMOS25   R14C126B
tool_txd[1]       F18   2     LVCMOS25   R14C126D
tool_txd[2]       F17   2     LVCMOS25   R17C126A
tool_txd[3]       G18   2     LVCMOS25   R17C126B
tool_txc[1]       F19   2     LVCMOS25   R38C126B
tool_tx_ctl[1]    E20   2     LVCMOS25   R38C126A
tool_txd[4]       F20   2     LVCMOS25   R38C126C
tool_txd[5]       G20   2     LVCMOS25   R38C126D
tool_txd[6]       E19   2     LVCMOS25   R35C126D
tool_txd[7]       D19   2     LVCMOS25   R35C126B
tool_txc[2]       M17   3     LVCMOS25   R53C126B
tool_tx_ctl[2]    N16   3     LVCMOS25   R53C126A
tool_txd[8]       N18   3     LVCMOS25   R53C126C
tool_txd[9]       P17   3     LVCMOS25   R53C126D
tool_txd[10]      L17   3     LVCMOS25   R50C126B
tool_txd[11]      M18   3     LVCMOS25   R50C126D
tool_txc[3]       T20   3     LVCMOS25   R86C126C
tool_tx_ctl[3]    R20   3     LVCMOS25   R86C126B
tool_txd[12]      P20   3     LVCMOS25   R86C126A
tool_txd[13]      U20   3     LVCMOS25   R86C126D
tool_txd[14]      T19   3     LVCMOS25   R89C126A
tool_txd[15]      U19   3     LVCMOS25   R89C126C
spi_sclk          T1    8     LVCMOS33   R95C4B     D6/IO6
spi_cs_n          R1    8     LVCMOS33   R95C4A     D7/IO7
spi_mosi          V1    8     LVCMOS33   R95C6B     D4/MOSI2/IO4
spi_miso          U1    8     LVCMOS33   R95C6A     D5/MISO2/IO5
mdc               W1    8     LVCMOS33   R95C9A     D3/IO3
mdio              Y2    8     LVCMOS33   R95C9B     D2/IO2
phy_reset_n[0]    T2    8     LVCMOS33   R95C13A    SN/CSN
phy_reset_n[1]    U2    8     LVCMOS33   R95C13B    CS1N
phy_reset_n[2]    R3    8     LVCMOS33   R95C15B    DOUT/CSON
phy_reset_n[3]    T3    8     LVCMOS33   R95C18A    WRITEN
================  ====  ====  =========  =========  ==========================


Tap i and tool i use bits 4i+3 to 4i of their data buses. Within each side the pins of one
tap or tool are in one DQS group of rows (left LDQ41 for taps 0 and 1, LDQ53 for taps 2
and 3, right RDQ17, RDQ41, RDQ53 and RDQ89 for tools 0 to 3). The DQS logic itself is not
used.

Clock pins
----------

* Each RXC enters on the true pin of a primary clock pair (PCLKT7_0, PCLKT7_1, PCLKT6_0,
  PCLKT6_1). The complement pins F3, G1 and F1 carry RX_CTL as ordinary single-ended inputs,
  and E2 (PCLKC7_0) is left free.
* The left side has primary clock pins only at rows 44 and 47. All four taps therefore enter
  in rows 35 to 53, near the middle of the side, and the receive cells of slice 3 are far
  from its band. The receive FIFO of each slice crosses that distance, and the floorplan must
  place the IDDRX1F cells and FIFO write side near these rows.
* The oscillator is on C18, the true input of the upper right PLL (URC_GPLL0T_IN). D17, its
  complement, and E16 and F16 next to it are left free, so no output switches beside the
  reference.
* ``spi_sclk`` has no clock pin in bank 8. It reaches a global buffer through general
  routing, which is acceptable at 20 MHz.
* The timing budget of every interface, including the RXC and SCLK clock paths, is in the
  I/O timing note (io_timing.rst).

Floorplan
---------

Each slice has a horizontal band of the die. The tool pins fix the order of the bands,
because tool 0 to tool 3 leave on the right side in rows 14-17, 35-38, 50-53 and 86-89.
Within a band the parser and the crossbar source sit at the left, where the tap data
arrives, and the owner and the crossbar sink take the rest of the band towards the tool
pins. ``constraints/npb_floorplan.py`` puts the plan into nextpnr with ``--pre-place``: it
places every block RAM of the slices and of the crossbar on a fixed site, and it holds the
LUTs and distributed RAMs of each owner, parser, crossbar source, crossbar sink and tool
port in a rectangular region of its band. Flip-flops are not held: nextpnr packs a flip-flop with the
LUT that feeds it, so most of them follow their LUTs, and with flip-flops held HeAP's
legalisation did not finish on one seed of two (runs/pnr, run 9). The crossbar scheduler,
the host, the taps and the side-band pipes are left to the placer.

The logic fabric has columns 2 to 124 and rows 2 to 93, with no logic in the block RAM
rows (22, 46, 70 and 82) or the multiplier rows (10, 34 and 58). A block RAM row has 52
sites.

====  =========  ============  ==========
Band  Rows       RAM row       Logic rows
====  =========  ============  ==========
0     2 to 22    22            19
1     23 to 46   46 (and 22)   22
2     47 to 70   70            22
3     71 to 93   82            22
====  =========  ============  ==========

Sizes
~~~~~

The sizes of one instance are below, for the owner, parser, tap, tool and host from the
synthesis of one instance in the release run (run 27), and for the parts of the crossbar
from the cell names of run 7's netlist. A logic tile holds eight LUT positions and eight
flip-flops.

=================  ============  ===========  ==========
Unit               LUT pos.      Flip-flops   Block RAM
=================  ============  ===========  ==========
owner              8,010         3,890        32
parser             3,580         2,410        3
crossbar source    660           860          10
crossbar sink      410           150          0
tap                980           860          2
tool               920           1,130        2
crossbar, other    1,300         530          0
host               2,310         2,630        3
=================  ============  ===========  ==========

A slice with its share of the crossbar and host needs about 15,000 LUT positions and 45
block RAMs. A band of 22 logic rows has 21,650 LUT positions, so a slice fills 69% of it,
just below the 70% density at which the placer spreads (``flow/pnr.sh``). Band 0 has only
19 logic rows, because the multiplier row 10 lies in it, and is filled to 80%. Since the
scheduler and the host are free, the placer can move them out of band 0.

Block RAM sites
~~~~~~~~~~~~~~~

Each row is filled from the left in the order below. The device has 208 block RAMs and the
design uses 199, so the rows are full or nearly so and the plan is exact.

=======  ================================================================  ======
Row      Left to right                                                     Free
=======  ================================================================  ======
22       parser 0 (3), parser 1 (3), source 0 (10), source 1 (2),          0
         owner 0 (32), tool 0 FIFO (2)
46       tap FIFOs 0 to 3 (8), source 1 (8), owner 1 (32),                 0
         tool 2 FIFO (2), tool 1 FIFO (2)
70       parser 2 (3), five times source 2 (2) and free (1), free (2),     7
         owner 2 (32)
82       parser 3 (3), five times source 3 (2) and free (1), owner 3       5
         (32), tool 3 FIFO (2)
=======  ================================================================  ======

* The tap FIFOs stay in row 46, columns 4 to 19, next to the tap pins in rows 35 to 53, so
  that each FIFO's ``rx_clk`` side is short. In run 5 of the full place and route, tap 1's
  receive FIFO landed 66 columns from its pins, so its ``rx_clk`` write side crossed half
  the die.
* Each tool FIFO sits at the right end of the row nearest its pins.
* Row 46 has only 40 sites after the taps and tools, against slice 1's 45, so slice 1's
  parser and two queues of its crossbar source take the last five sites of row 22, at the
  top edge of its band.
* Within an owner the 16 packet buffer RAMs come first, towards the crossbar source that
  sends its releases, and the 12 match RAMs last, so the match logic gathers in one place.
* The host's three block RAMs are left to the placer, among the 12 free sites.
* In rows 70 and 82 a free site follows the two block RAMs of each of the five queues of
  crossbar sources 2 and 3, so their read data leaves the row over 31 columns, 10 to 40,
  instead of 22. With the ten RAMs side by side, router2's last overused wires lay on their
  outputs and on parser 3's nets just above them (runs/pnr, run 41).

Regions
~~~~~~~

=================  ======================================  ==================
Region             Columns                                 Rows
=================  ======================================  ==================
owner ``k``        two left of its first block RAM to 124  band ``k``
parser ``k``       2 to 48                                 band ``k`` (from
                                                           row 22 for slice 1)
source ``k``       2 to 60                                 band ``k``
sink ``k``         30 to 124                               band ``k``
tool ``k``         96 to 124                               band ``k``
=================  ======================================  ==================

An owner region is 83 to 87 columns wide and about 1,600 to 1,900 tiles, so an owner fills
it to about 55 to 60%, with room for the sink and the tool. The tool region lies between
the transmit FIFOs (columns 114 to 120) and the tool pins on the right edge. In run 12,
before it existed, a transmit MAC was spread from column 59 to 124, and routes of 2.5 ns
inside a path of four LUTs missed ``tx_clk`` on three seeds of four. The tool's own copy of
the tag settings is flip-flops only, which the region does not hold, but the placer puts
them with the tool's logic, and their crossing to ``tx_clk`` routed in 1.46 to 1.60 ns in
run 24. Regions may overlap, and cells that are not held may
use them.

The taps have no region. Each tap's FIFO sits on a fixed site next to its pins, and the
tap registers the received bytes once more before its MAC, so the route from the input
registers at the die's edge runs from flop to flop (specification, Tap receive MAC). Holding each whole tap in the rows of its pins, or
only its MAC beside them, left router2's overuse growing on seed 1 in two trial runs that
were stopped (out-of-context record, Receive MAC placement), so neither is in the floorplan.

The script fails when a unit's count of block RAMs differs from the plan or when a
region holds no cell, so a renamed instance or a changed memory cannot fall back to the
placer silently. ``flow/placement_png.py`` draws the owner and parser regions on the
placement picture and counts the held cells outside their regions. nextpnr leaves a few of
them just past a region's edge (24 of 50,455 in run 10, at most ten tiles out), for a reason
we have not traced, so the script fails when more than one in a thousand lie outside. On
run 7's placement, made before the regions existed, it counted 22,563 of 51,050.

Bank 8 and the configuration pins
---------------------------------

Bank 8 is the only bottom bank in this package and has 13 user pins, every one of them
shared with a configuration function. The configuration clock has no PIO and is not counted.

====  ==========================  ================================
Pin   Function in the database    Use
====  ==========================  ================================
R2    HOLDN/DI/BUSY/CSSPIN/CEN    flash chip select, kept free
W2    D0/MOSI/IO0                 flash data 0, kept free
V2    D1/MISO/IO1                 flash data 1, kept free
R1    D7/IO7                      spi_cs_n
T1    D6/IO6                      spi_sclk
U1    D5/MISO2/IO5                spi_miso
V1    D4/MOSI2/IO4                spi_mosi
W1    D3/IO3                      mdc
Y2    D2/IO2                      mdio
T2    SN/CSN                      phy_reset_n[0]
U2    CS1N                        phy_reset_n[1]
R3    DOUT/CSON                   phy_reset_n[2]
T3    WRITEN                      phy_reset_n[3]
====  ==========================  ================================

The arithmetic:

* The bank has 13 user pins, and the configuration flash keeps three (R2, W2, V2), which
  leaves 10.
* SPI (4), MDC and MDIO (2) and one reset per PHY (8) would need 14.
* We keep the package figure, so the board has four reset lines: tap PHYs 0 and 1, tap PHYs
  2 and 3, tool PHYs 0 and 1, tool PHYs 2 and 3. Bank 8 is then full (10 of 10).
* A single PHY is reset through bit 15 of its clause 22 control register over MDIO.
* In all, 24 tap pins, 24 tool pins, the oscillator and 10 bank 8 pins make 59 of the
  package's 205. The requirements speak of about 70 of the 205 pins. Even with eight
  separate resets the count would be 63, and bank 8 cannot hold them, so the package figure
  is kept.

Consequences for the board and the flow:

* D2 and D3 (Y2, W1) carry MDIO and MDC, so the flash must be read in single or dual SPI
  mode, never quad (``ecppack --spimode qspi`` must not be used).
* The LPF sets ``SYSCONFIG MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE
  SLAVE_PARALLEL_PORT=DISABLE``. This is also the database default, and it hands the shared
  pins to the design after wake-up.
* We have not checked what the device drives on SN, CS1N, DOUT/CSON and WRITEN before
  wake-up. The board must hold the PHY reset lines low with its own pull-downs until the
  design drives them.

I/O settings
------------

========================  ========  ===================================================
Ports                     Standard  Settings
========================  ========  ===================================================
tap inputs, clk_25m       LVCMOS25  defaults
tool outputs              LVCMOS25  ``SLEWRATE=FAST``, default drive
spi_sclk, spi_mosi        LVCMOS33  defaults
spi_cs_n                  LVCMOS33  ``PULLMODE=UP``
spi_miso                  LVCMOS33  ``DRIVE=8 SLEWRATE=FAST``
mdc, phy_reset_n[3:0]     LVCMOS33  ``DRIVE=4 SLEWRATE=SLOW``
mdio                      LVCMOS33  ``DRIVE=4 SLEWRATE=SLOW PULLMODE=UP``
========================  ========  ===================================================

* Trellis sets DRIVE on 3.3 V pins only. nextpnr warns ("Trellis limitation: DRIVE can only
  be set on 3V3 IO pins") and ignores it on LVCMOS25, so the RGMII outputs keep the default
  drive and the checker refuses DRIVE on a 2.5 V pin.
* The pull-up on ``spi_cs_n`` keeps the SPI shift logic in reset when no host drives the
  line. The pull-up on ``mdio`` is weak, and clause 22 still needs the external pull-up.
* ``spi_miso`` has fast slew because its read budget is short (I/O timing note, SPI host
  port). The slower outputs keep slow slew.

Clock constraints
-----------------

==============  =========  ==================================
Clock           Frequency  LPF statement
==============  =========  ==================================
clk_25m         25 MHz     ``FREQUENCY PORT "clk_25m"``
tap_rxc[0..3]   125 MHz    ``FREQUENCY PORT "tap_rxc[i]"``
core_clk        90 MHz     ``FREQUENCY NET "core_clk"``
tx_clk          125 MHz    ``FREQUENCY NET "tx_clk"``
spi_sclk        20 MHz     ``FREQUENCY PORT "spi_sclk"``
==============  =========  ==================================

nextpnr-ecp5 0.11 takes no wildcards, so each RXC has its own line. ``core_clk`` and
``tx_clk`` must be nets of that name in ``npb_top`` (the PLL outputs). A name that does not
exist draws only a warning ("net ... does not exist in design, ignoring clock constraint"),
and nextpnr then falls back on the frequency it derives from the PLL settings.

How nextpnr reads the LPF
-------------------------

nextpnr-ecp5 0.11 acts on ``LOCATE COMP``, ``IOBUF PORT``, ``FREQUENCY PORT``,
``FREQUENCY NET`` and ``SYSCONFIG``. In a pack-only run it skipped ``BANK 8 VCCIO 3.3 V;``
and a made-up statement without a message, and dropped an ``IOBUF`` for a name that is not
a port just as silently. Only an unknown IOBUF attribute drew a warning. A misspelt
``LOCATE`` is still caught, because nextpnr stops with "IO ... is unconstrained in LPF"
unless ``--lpf-allow-unconstrained`` is given, and the flow never gives it. Everything else is caught by the checker below.

Checks
------

``scripts/check_pins.py`` reads the LPF, the port list ``scripts/pin_ports.txt`` and the
Trellis ``iodb.json`` (found under ``/usr/local/share/trellis/database/ECP5/LFE5U-85F``, or
given with ``--db``). It fails on any of these:

* a line it cannot parse, or one statement spread over several lines,
* a port without exactly one ``LOCATE`` and one ``IO_TYPE``, or a constraint on a name that
  is not a port,
* a pin that is not in CABGA381, a pin used twice, or a pin in another bank than planned,
* a bank with mixed VCCIO, or an I/O standard other than the bank's (LVCMOS25 on banks 2, 3,
  6 and 7, LVCMOS33 on bank 8),
* an RXC off a PCLKT pin or the oscillator off a GPLL true input, judged by the database's
  function names, or a clock input without ``FREQUENCY PORT``,
* a port on a flash pin (R2, W2, V2), or a reserved pin whose database function does not
  match,
* output attributes on an input, DRIVE on a 2.5 V pin, or an attribute nextpnr does not
  know.

When ``rtl/npb_top.sv`` exists, the checker also compares its ANSI port list (names, widths
and directions) with ``scripts/pin_ports.txt``. On success it prints the pin table above.

``tests/pins/test_check_pins.py`` runs the checker on the real file and on bad copies
written to a temporary folder: a pin outside the package, a pin moved to bank 3, a wrong
I/O standard, a missing port, an RXC swapped onto a plain pin, the oscillator moved off the
PLL input, a flash pin in use, a pin used twice, an unknown statement, a split statement,
DRIVE on a 2.5 V pin, an RXC without a frequency and a misspelt port. Each must fail with its
own message. It also checks an RTL top with the right ports (pass) and one without
``mdio`` (fail), a missing database (fail), and that the pin table in this note matches the
LPF.

nextpnr-ecp5 accepted the file on a throwaway top with these ports, two PLLs driving nets
named ``core_clk`` and ``tx_clk``, and ODDRX1F cells on the forwarded TXC, with every bank 8
pin taken as user I/O and no warning. The run record is ``runs/pins/README.md``. No board
has been built, so signal integrity, drive strength and the configuration-time state of the
bank 8 pins are unchecked.
