rtl/npb_pkg.sv
rtl/common/npb_reg_copy.sv
rtl/host/npb_spi.sv
rtl/host/npb_regs.sv
rtl/host/npb_stats.sv
rtl/host/npb_mdio.sv
rtl/host/npb_host.sv
