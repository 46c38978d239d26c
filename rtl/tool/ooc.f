rtl/npb_pkg.sv
rtl/common/npb_crc_pkg.sv
rtl/common/npb_ecp5_cells.sv
sim/ecp5/ODDRX1F.v
rtl/common/npb_sync.sv
rtl/common/npb_reset_sync.sv
rtl/common/npb_pair_reset.sv
rtl/common/npb_async_fifo.sv
rtl/common/npb_event_cross.sv
rtl/common/npb_word_cross.sv
rtl/tool/npb_rgmii_tx.sv
rtl/tool/npb_tx_mac.sv
rtl/tool/npb_tool.sv
rtl/tool/npb_tool_ooc.sv
