I/O timing budgets
==================

Every external interface of the broker is budgeted here from the board inwards. A margin
is what is left when every delay in the table is taken at its worst, and a negative margin
means the interface fails. Figures are in nanoseconds unless a unit is given.

We had no device data sheet. Device figures come from the Project Trellis timing database
that the installed flow uses (speed grade 8, cells PIO, IOLOGIC and SLOGICB), and every
figure that the ECP5 and ECP5-5G Family Data Sheet would give is marked ASSUMED in a column
of its own, with the value used and what would confirm it. The same holds for the board,
the host and the PHYs, none of which is named yet. The standards were read as reprinted by
vendors, as the source column says, and not in their own text.

Several delays can only come from the placed design (``make full``). They are written as
"from the routed run", and the arithmetic carries the assumed value beside them until the
run fills them in.

RGMII receive
-------------

The tap PHYs run RGMII with internal delay, so RXC reaches the pins centred on RXD and
RX_CTL. RXC enters on a PCLKT pin and reaches the IDDRX1F cells through the primary clock
network. The data enter through the input buffer and a DELAYG of ``RX_DELAY`` steps into
the same cells. The ECP5 and ECP5-5G High-Speed I/O Interface technical note (External
Interface Description) says that a centred interface must balance the clock and data delays
to the first flip-flop to keep the setup and hold that the pins provide.

We call the clock's lead over the data at the cells, at ``RX_DELAY`` = 0, the insertion
skew D0. The cell then samples a bit D = D0 - ``RX_DELAY`` x step after the RXC edge, and
the bit is caught when D lies between -(TsetupR - setup) and TholdR - hold.

==============================  ============  ======================  ==========================
Figure                          Value         Source                  Assumed, and confirmed by
==============================  ============  ======================  ==========================
TsetupR, data before RXC        1.0 min       RGMII Version 2.0,
                                              timing table (1)
TholdR, data after RXC          1.0 min       same
Board skew, RXC against data    within the    TsetupT 1.2 less        ASSUMED met, board length
                                0.2 that      TsetupR 1.0, same       report
                                RGMII allows  table
Input buffer, LVCMOS25          0.826-0.876   Trellis, PIO
                                              LVCMOS25
Buffer mismatch between pins    0.05          spread of the line
                                              above
IDDRX1F setup, rising edge      0.305         Trellis, IOLOGIC
                                              IDDRX1F
IDDRX1F hold, rising edge       0.197         same
IDDRX1F at the falling edge     0.305, 0.197                          ASSUMED equal to the
                                                                      rising edge, data sheet
Clock path, PCLKT pin to cell   from the
                                routed run
Data path, pin to cell          from the
                                routed run
Insertion skew D0               2.5                                   ASSUMED, data sheet input
                                                                      hold without input
                                                                      delay, or the sweep below
DELAYG step and range           0.025, 0-127  range from Trellis      step ASSUMED, data sheet
                                              (7-bit DEL_VALUE)       input delay step
Variation of D, all corners     ±0.40                                 ASSUMED, sweep at two
                                                                      temperatures
Duty distortion, falling edge   0.10                                  ASSUMED, data sheet
                                                                      primary clock figures
==============================  ============  ======================  ==========================

(1) Read in the RGMII timing sections of the KSZ9031RNX and KSZ8795CLX data sheets, which
reprint the table.

The window for D is -0.695 to +0.803, 1.50 wide, with its centre at +0.054. The budget
chooses ``RX_DELAY`` = (D0 - 0.054) / step = 98 (2.45 ns), which leaves D = 0.05. The
uncertainty taken off each margin is the buffer mismatch and the variation (0.45), and the
duty distortion as well at the falling edge.

============================  ==============  ===============
Margin                        RX_DELAY = 0    RX_DELAY = 98
============================  ==============  ===============
D, sample after the edge      2.50            0.05
Setup, rising edge            2.75            0.30
Hold, rising edge             -2.15           0.30
Setup, falling edge           2.65            0.20
Hold, falling edge            -2.25           0.20
============================  ==============  ===============

With ``RX_DELAY`` = 0 the cell samples 2.5 ns after the edge, in the region where the PHY
may already be driving the next nibble. The hold margin is 0.803 - 2.5 - 0.45 = -2.15.
``RX_DELAY`` = 0 can only work when D0 is at most 0.35 at the rising edge and 0.25 at the
falling edge, which would need the primary network to deliver RXC within a quarter
nanosecond of the data. The budget gives no ground for that, so the top level sets
``RX_DELAY`` = 98 on every tap, and the unit's default of 0 is used only by its own
testbench. The symptom would be ``RX_FCS_ERRORS`` on every tap, varying
with temperature. The vendor's knowledge base describes the same hold problem for its
earlier families (article on hardware resources for input hold) and cures it with a fixed
data delay of 1.3 ns.

Because D0 is assumed, 98 is a starting point and not a result. Notes for the sweep:

* ``RX_DELAY`` is a static parameter, so each value is a build. Passing frames counted
  against ``RX_FCS_ERRORS`` at values 0, 16, 32 up to 127 bound the eye, and the centre of
  the passing range is the value to keep. A DELAYF with its move port would allow the same
  sweep at run time.
* If D0 exceeds about 3.2, no DELAYG value centres the window. The next window, one bit
  later (D about 3.7 to 4.4 with the 45% to 55% duty that RGMII allows), also catches
  every bit, but with the rising and falling captures exchanged, so the byte assembly in
  ``npb_rgmii_rx`` would have to change with it.
* All four taps share one ``RX_DELAY``. Their RXC pins sit in rows 44 and 47 and their data
  pins in rows 35 to 53, so the clock path differs a little per tap, and the sweep must
  pass on all four.
* The pairing of Q0 and Q1 (Q1 is the falling-edge bit that follows the Q0 bit) is taken
  from the cell description and the simulation model. A wrong pairing gives every frame a
  bad FCS at any delay, which the sweep would show as no passing value.

What the routed run gives
~~~~~~~~~~~~~~~~~~~~~~~~~

In a probe run of nextpnr-ecp5 0.11 with one tap's pins, DELAYG
and IDDRX1F cells, the report gave each data net from the pad to the IDDRX1F a fixed 0.60,
unchanged between ``DEL_VALUE`` 0 and 98, and no delay for RXC from the PCLKT pin to the
cells. Its ECP5 timing model takes the pad as an unclocked start point, with no input delay
and no clock insertion, and gives the I/O cell registers fixed setup and hold figures (0.1
and 0). A ``DEL_MODE`` other than ``USER_DEFINED``
(``SCLK_CENTERED`` was tried) was accepted without a message and written as value 0, so the
factory-matched delay modes are not available in this flow. The two "from the routed run"
rows therefore stay open after the run, and D0 stays assumed until the sweep.

RGMII transmit
--------------

TXD, TX_CTL and the forwarded TXC leave through ODDRX1F cells on ``tx_clk``. TXC is an
ODDRX1F with D0 = 1 and D1 = 0, so it leaves edge-aligned with the data, and the tool PHY
adds its internal delay to TXC. The six outputs of a tool use one cell type, one I/O
standard and one slew setting in one DQS group, so the skew between them is small. The
pairing is safe too, because TXC rises with the D0 half (TXD[3:0] and TX_EN) whichever
half the ODDRX1F sends first.

==============================  ============  ======================  ==========================
Figure                          Value         Source                  Assumed, and confirmed by
==============================  ============  ======================  ==========================
TskewT, data against TXC        -0.5 to +0.5  RGMII Version 2.0,
                                              timing table (1)
PHY window, internal delay on   as TskewT                             ASSUMED, tool PHY data
                                                                      sheet
Duty cycle of TXC               45% to 55%    RGMII Version 2.0,      PLL output duty ASSUMED
                                              Duty_G (1)              inside it, data sheet
ODDRX1F clock to output         0.739-0.743   Trellis, IOLOGIC
                                              ODDRX1F
Output buffer, LVCMOS25         1.736-1.766   Trellis, PIO            equal for every slew
                                              LVCMOS25                setting ASSUMED
``tx_clk`` skew between cells   0.10                                  ASSUMED, data sheet
                                                                      primary clock skew
Board skew, TXC against data    0.10                                  ASSUMED, board length
                                                                      report
==============================  ============  ======================  ==========================

The skew at the PHY pins is at most 0.10 + 0.004 + 0.03 + 0.10 = 0.234 against 0.5 either
way, so the margin is 0.27 on each side of both edges. The routed run adds nothing here,
because the output cells sit at fixed sites next to their pads.

SPI host port
-------------

SCLK (T1) has no clock pin in bank 8 and reaches a global buffer through general routing.
In mode 0 the host changes MOSI on the falling edge and samples MISO on the rising edge.
The broker samples MOSI on the rising edge and launches each MISO bit from a rising-edge
flop, through an AND with ``spi_cs_n``, on the edge at which the host takes the bit before
it. A bit so has a whole SCLK period to reach the host, against half a period for a
falling-edge launch, and its hold at the host is the delay of the same path. The shift
logic is reset asynchronously with ``spi_cs_n``.
``spi_miso`` has fast slew (``SLEWRATE=FAST``, ``DRIVE=8``), which the release run of 2.3
(run 40) placed and routed on all four seeds with the rest of the constraints.

The host, the board and the FPGA timing that Trellis does not give are assumed. The last
column names the class of part each assumed figure stands for:

* host: the SPI master of a host microcontroller or processor running SCLK at 20 MHz,
* board: a point-to-point trace of up to about 15 cm on FR-4,
* FPGA: the LFE5U-85F at speed grade 8, as the ECP5 and ECP5-5G Family Data Sheet would
  give it.

==============================  ============  ======================  ==========================
Figure                          Value         Source                  Assumed (class), and
                                                                      confirmed by
==============================  ============  ======================  ==========================
SCLK period                     50            interface note
SCLK high or low time           22.5 min                              ASSUMED (host), 45% duty,
                                                                      host data sheet
Host MOSI valid after falling   0 to 10                               ASSUMED (host), host data
                                                                      sheet
Host MISO setup                 10                                    ASSUMED (host), host data
                                                                      sheet
Host MISO hold                  5                                     ASSUMED (host), host data
                                                                      sheet
CS_N low to first rising edge   25 min                                ASSUMED (host), host data
                                                                      sheet
Board delay, each way           1.0                                   ASSUMED (board), board
                                                                      length report
Input buffer, LVCMOS33          0.921-0.970   Trellis, PIO LVCMOS33
Output buffer, LVCMOS33         1.819-2.193   Trellis, PIO LVCMOS33   taken for fast slew
                                                                      ASSUMED (FPGA), data
                                                                      sheet
Adder for ``SLEWRATE=SLOW``     2.0                                   ASSUMED (FPGA), data
                                                                      sheet output adders
Flop clock to Q, setup, hold    0.395, 0,     Trellis, SLOGICB
                                0.232
Flop reset recovery             0.287         Trellis, SLOGICB LSR    ASSUMED (FPGA) equal to
                                              setup                   the LSR setup, data sheet
SCLK pin to flops               6.0           general routing part    global part ASSUMED
                                              from the routed run     (FPGA), data sheet
Routes of MISO, MOSI, CS_N      4.0, 4.0,     from the routed run     ASSUMED (FPGA) until the
                                5.0                                   run
I/O register clock to pad       1.018         Trellis, IOLOGIC OREG
==============================  ============  ======================  ==========================

==========================================  =========  =========  ========
Path                                        Available  Used       Margin
==========================================  =========  =========  ========
MISO setup, rising edge to the next one     50.0       25.56      24.44
MISO hold after the host's rising edge      15.13      5.0        10.13
MOSI setup at the rising edge               28.5       14.0       14.5
MOSI hold after the rising edge             22.5       6.23       16.27
CS_N low, recovery before the first edge    31.0       5.29       25.71
CS_N low to the first MISO bit at the host  25.0       20.16      4.84
==========================================  =========  =========  ========

* A MISO bit takes 1.0 + 0.970 + 6.0 + 0.395 + 4.0 + 2.193 + 1.0 = 15.56 from the host's
  rising edge to the host's pin, plus the host's 10 of setup, out of the 50 of the period.
  Launched on the falling edge, as up to 7b38da3, the same path had the low time of 22.5
  and missed by 3.06 (5.06 with slow slew).
* The hold counts the same path with the fastest buffer figures, 1.0 + 0.921 + 6.0 +
  0.395 + 4.0 + 1.819 + 1.0 = 15.13. The SCLK path and the MISO route are single figures
  (nextpnr gives one delay per route), so the margin rests on them as for setup. With no
  routing at all the path would still take 0.921 + 0.395 + 1.819 = 3.14.
* The MOSI setup counts the SCLK path (6.0) as gain, because it delays the sampling edge.
  The hold is safe for the same reason as long as the SCLK path stays under the high time.
* The first MISO bit (status bit 7, which is 1) leaves through the ``spi_cs_n`` path
  (1.0 + 0.970 + 5.0 + 2.193 + 1.0) and must meet the host's setup at the first rising
  edge.
* The shift logic has no requirement at ``spi_cs_n`` rising, because the last access is
  handed over at its last rising edge and the reset only clears state.

MISO in the I/O cell
~~~~~~~~~~~~~~~~~~~~

Before the launch moved to the rising edge, an I/O cell register was the other way to meet
20 MHz. Launching MISO from a falling-edge flop in the I/O cell (``syn_useioff``, mode OREG) would
replace the flop and the 4.0 route by the cell's 1.018 to the pad. The path would then use
1.0 + 0.970 + 6.0 + 1.018 + 2.193 + 1.0 + 10 = 22.18 of the 22.5, a margin of +0.32.

The interface note rules it out. MISO must be driven low while ``spi_cs_n`` is high and
must show status bit 7, a 1, from ``spi_cs_n`` falling to the first rising edge, and no
SCLK edge comes in between in mode 0. Both changes must therefore follow ``spi_cs_n``
without a clock. An I/O cell register can be forced by its set or reset input in one
direction only, the cell offers no gate after the register, and the flow has no output
latch (nextpnr packs only flops into the I/O cell). The AND with ``spi_cs_n`` so stays in
the fabric with the route behind it.

Either of these interface changes would allow the I/O cell register and give the +0.32
above: MISO driven high while ``spi_cs_n`` is high (register preset by ``spi_cs_n``), or a
status byte whose bit 7 is 0 (register cleared by ``spi_cs_n``). The rising-edge launch
needs neither.

MDIO
----

The master is clocked by ``core_clk`` (11.11 ns). MDC is 18 cycles low and 19 high, and
MDIO changes with the falling edge of MDC from the same clock edge. Read data is taken at
the rising edge of MDC from a two-flop synchronizer, which shows the pin as it was two
cycles earlier, 35 cycles (388.9) after the previous rising edge.

==============================  ============  ======================  ==========================
Figure                          Value         Source                  Assumed, and confirmed by
==============================  ============  ======================  ==========================
MDC period, high and low time   400, 160 min  IEEE 802.3, 22.2.2.13
                                              (2)
MDIO setup and hold at the PHY  10, 10 min    IEEE 802.3, 22.3.4 (2)
PHY output after MDC rising     0 to 300      IEEE 802.3, 22.3.4 (2)
MDC as built                    411.1, 200.0  host note
Oscillator tolerance            ±50 ppm                               ASSUMED, oscillator data
                                                                      sheet
MDC and MDIO output path        7.6           buffer 2.193 and flop   slow adder 2.0 and route
                                              0.395 from Trellis      3.0 ASSUMED, routed run
MDIO input path                 3.97          buffer 0.970 from       route 3.0 ASSUMED, routed
                                              Trellis                 run
MDC against MDIO skew           4.0                                   ASSUMED, routed run and
                                                                      board
==============================  ============  ======================  ==========================

(2) Read as quoted in the MDIO section of the Intel Agilex 7 Device Design Guidelines and in
the MDIO timing tables of several SoC data sheets. The standard was not available here.

==========================================  =========  =========  ========
Path                                        Available  Used       Margin
==========================================  =========  =========  ========
Write, MDIO setup before MDC rising         196.0      10         186.0
Write, MDIO hold after MDC rising           207.1      10         197.1
Read, previous MDC rising edge to sample    388.9      313.57     75.3
MDC period at +50 ppm                       411.09     400 min    11.09
==========================================  =========  =========  ========

The read uses 7.6 + 1.0 + 300 + 1.0 + 3.97. MDC takes 37 cycles per bit rather than 36,
because 36 cycles are exactly 400 ns, and an oscillator on the fast side of its tolerance
would then make MDC shorter than the clause 22 minimum.

On a read the master releases MDIO at the falling edge that starts the turnaround, and the
PHY drives only after the next rising edge, so the bus is never driven from both ends.

Reference clock
---------------

The 25 MHz oscillator enters on C18, the dedicated input of the upper right PLL. The
second PLL, which the placement picks, takes the reference through general routing. The
delay of that route only shifts the phase of one PLL's output against the other, and no
path between ``core_clk`` and ``tx_clk`` is timed as synchronous, so the delay needs no
budget. The route can add jitter and duty distortion. The phase detector uses one edge,
so only the jitter counts.

==============================  ============  ======================  ==========================
Figure                          Value         Source                  Assumed, and confirmed by
==============================  ============  ======================  ==========================
Core PLL PFD, VCO, out (MHz)    5, 630, 90    ``npb_clocks``
                                              (dividers 5, 18, 7)
TX PLL PFD, VCO, out (MHz)      25, 625, 125  ``npb_clocks``
                                              (dividers 1, 5, 5)
PLL PFD min, VCO range (MHz)    3.125,                                ASSUMED, data sheet
                                400-800                               sysCLOCK PLL timing
Oscillator period jitter        0.05 p-p                              ASSUMED, oscillator data
                                                                      sheet
Jitter of the general route     0.10 p-p                              ASSUMED, measure on the
                                                                      board
PLL input jitter tolerance      1.0 p-p                               ASSUMED, data sheet
                                                                      sysCLOCK PLL timing,
                                                                      at a 5 MHz PFD
Route, C18 to the second PLL    from the
                                routed run
==============================  ============  ======================  ==========================

Both PLLs run inside the assumed ranges, and the core PLL keeps 1.0 - 0.05 - 0.10 = 0.85
of jitter tolerance. The output jitter of the PLLs is not deducted by nextpnr, so the clock
constraints assume perfect clocks. The timing closure should keep a few tenths of a
nanosecond of slack on ``core_clk`` and ``tx_clk`` for it.

PHY resets
----------

The four ``phy_reset_n`` lines come straight from flops in ``core_clk`` (bits 3:0 of
PHY_RESET, inverted), so they cannot glitch, and they are asynchronous to the PHYs. The
design does not stretch a reset. The host sets a bit, waits, and clears it, and the pulse
is the time between the two writes, at least one SPI transaction (56 SCLK periods, 2.8 us
at 20 MHz).

==============================  ============  ======================  ==========================
Figure                          Value         Source                  Assumed, and confirmed by
==============================  ============  ======================  ==========================
Reset pulse the PHYs need       10 ms min                             ASSUMED, PHY data sheets
Release to first MDIO access    0.1 ms min                            ASSUMED, PHY data sheets
Low time at power-up            until                                 ASSUMED at least 10 ms,
                                wake-up                               configuration timing
==============================  ============  ======================  ==========================

The host must therefore hold a PHY_RESET bit for at least 10 ms and wait 0.1 ms after
clearing it before it talks to that PHY over MDIO. At power-up the board's pull-downs hold
the lines low until the design drives them. PHY_RESET starts at zero, so the design
releases them within the first ``core_clk`` cycles after wake-up. A core reset also clears
PHY_RESET and so releases any reset that the host is holding.
