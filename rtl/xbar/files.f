rtl/npb_pkg.sv
rtl/xbar/npb_xbar.sv
