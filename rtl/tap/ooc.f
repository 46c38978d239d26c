rtl/npb_pkg.sv
rtl/common/npb_crc_pkg.sv
rtl/common/npb_ecp5_cells.sv
sim/ecp5/IDDRX1F.v
sim/ecp5/DELAYG.v
rtl/common/npb_sync.sv
rtl/common/npb_reset_sync.sv
rtl/common/npb_pair_reset.sv
rtl/common/npb_async_fifo.sv
rtl/common/npb_event_cross.sv
rtl/tap/npb_rgmii_rx.sv
rtl/tap/npb_rx_mac.sv
rtl/tap/npb_rx_reader.sv
rtl/tap/npb_clock_monitor.sv
rtl/tap/npb_tap.sv
rtl/tap/npb_tap_ooc.sv
