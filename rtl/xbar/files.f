rtl/npb_pkg.sv
rtl/common/npb_reg_copy.sv
rtl/xbar/npb_xbar_queue.sv
rtl/xbar/npb_xbar_source.sv
rtl/xbar/npb_xbar_sink.sv
rtl/xbar/npb_xbar_sched.sv
rtl/xbar/npb_xbar.sv
