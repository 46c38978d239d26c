# INTERNAL CLOCKS
# Both nets must keep these names in the top level (PLL outputs).
FREQUENCY NET "core_clk" 90 MHZ;
FREQUENCY NET "tx_clk" 125 MHZ;

# CONFIGURATION
# Release the configuration ports after wake-up, so the dual-purpose pins of bank 8 are user I/O.
# The flash pins (CSSPIN R2, D0 W2, D1 V2) carry no port.
SYSCONFIG MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

# OSCILLATOR, BANK 2
FREQUENCY PORT "clk_25m" 25 MHZ;
LOCATE COMP "clk_25m" SITE "C18";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS25;

# TAP 0 RECEIVE, BANK 7
FREQUENCY PORT "tap_rxc[0]" 125 MHZ;
LOCATE COMP "tap_rxc[0]" SITE "F2";
LOCATE COMP "tap_rx_ctl[0]" SITE "E1";
LOCATE COMP "tap_rxd[0]" SITE "D2";
LOCATE COMP "tap_rxd[1]" SITE "D1";
LOCATE COMP "tap_rxd[2]" SITE "C1";
LOCATE COMP "tap_rxd[3]" SITE "C2";
IOBUF PORT "tap_rxc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[3]" IO_TYPE=LVCMOS25;

# TAP 1 RECEIVE, BANK 7
FREQUENCY PORT "tap_rxc[1]" 125 MHZ;
LOCATE COMP "tap_rxc[1]" SITE "G3";
LOCATE COMP "tap_rx_ctl[1]" SITE "F3";
LOCATE COMP "tap_rxd[4]" SITE "H3";
LOCATE COMP "tap_rxd[5]" SITE "H5";
LOCATE COMP "tap_rxd[6]" SITE "G5";
LOCATE COMP "tap_rxd[7]" SITE "H4";
IOBUF PORT "tap_rxc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[7]" IO_TYPE=LVCMOS25;

# TAP 2 RECEIVE, BANK 6
FREQUENCY PORT "tap_rxc[2]" 125 MHZ;
LOCATE COMP "tap_rxc[2]" SITE "H2";
LOCATE COMP "tap_rx_ctl[2]" SITE "G1";
LOCATE COMP "tap_rxd[8]" SITE "J4";
LOCATE COMP "tap_rxd[9]" SITE "J5";
LOCATE COMP "tap_rxd[10]" SITE "J3";
LOCATE COMP "tap_rxd[11]" SITE "K3";
IOBUF PORT "tap_rxc[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[11]" IO_TYPE=LVCMOS25;

# TAP 3 RECEIVE, BANK 6
FREQUENCY PORT "tap_rxc[3]" 125 MHZ;
LOCATE COMP "tap_rxc[3]" SITE "G2";
LOCATE COMP "tap_rx_ctl[3]" SITE "F1";
LOCATE COMP "tap_rxd[12]" SITE "K2";
LOCATE COMP "tap_rxd[13]" SITE "J1";
LOCATE COMP "tap_rxd[14]" SITE "H1";
LOCATE COMP "tap_rxd[15]" SITE "K1";
IOBUF PORT "tap_rxc[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "tap_rxd[15]" IO_TYPE=LVCMOS25;

# TOOL 0 TRANSMIT, BANK 2
# Trellis sets DRIVE on 3.3 V pins only, so the 2.5 V RGMII outputs keep the default drive.
LOCATE COMP "tool_txc[0]" SITE "E18";
LOCATE COMP "tool_tx_ctl[0]" SITE "D18";
LOCATE COMP "tool_txd[0]" SITE "E17";
LOCATE COMP "tool_txd[1]" SITE "F18";
LOCATE COMP "tool_txd[2]" SITE "F17";
LOCATE COMP "tool_txd[3]" SITE "G18";
IOBUF PORT "tool_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# TOOL 1 TRANSMIT, BANK 2
LOCATE COMP "tool_txc[1]" SITE "F19";
LOCATE COMP "tool_tx_ctl[1]" SITE "E20";
LOCATE COMP "tool_txd[4]" SITE "F20";
LOCATE COMP "tool_txd[5]" SITE "G20";
LOCATE COMP "tool_txd[6]" SITE "E19";
LOCATE COMP "tool_txd[7]" SITE "D19";
IOBUF PORT "tool_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# TOOL 2 TRANSMIT, BANK 3
LOCATE COMP "tool_txc[2]" SITE "M17";
LOCATE COMP "tool_tx_ctl[2]" SITE "N16";
LOCATE COMP "tool_txd[8]" SITE "N18";
LOCATE COMP "tool_txd[9]" SITE "P17";
LOCATE COMP "tool_txd[10]" SITE "L17";
LOCATE COMP "tool_txd[11]" SITE "M18";
IOBUF PORT "tool_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# TOOL 3 TRANSMIT, BANK 3
LOCATE COMP "tool_txc[3]" SITE "T20";
LOCATE COMP "tool_tx_ctl[3]" SITE "R20";
LOCATE COMP "tool_txd[12]" SITE "P20";
LOCATE COMP "tool_txd[13]" SITE "U20";
LOCATE COMP "tool_txd[14]" SITE "T19";
LOCATE COMP "tool_txd[15]" SITE "U19";
IOBUF PORT "tool_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "tool_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# HOST SPI, BANK 8
FREQUENCY PORT "spi_sclk" 20 MHZ;
LOCATE COMP "spi_sclk" SITE "T1";
LOCATE COMP "spi_cs_n" SITE "R1";
LOCATE COMP "spi_mosi" SITE "V1";
LOCATE COMP "spi_miso" SITE "U1";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# PHY MANAGEMENT, BANK 8
LOCATE COMP "mdc" SITE "W1";
LOCATE COMP "mdio" SITE "Y2";
LOCATE COMP "phy_reset_n[0]" SITE "T2";
LOCATE COMP "phy_reset_n[1]" SITE "U2";
LOCATE COMP "phy_reset_n[2]" SITE "R3";
LOCATE COMP "phy_reset_n[3]" SITE "T3";
IOBUF PORT "mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "phy_reset_n[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "phy_reset_n[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
