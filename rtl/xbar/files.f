rtl/npb_pkg.sv
rtl/xbar/npb_xbar_queue.sv
rtl/xbar/npb_xbar_source.sv
rtl/xbar/npb_xbar_sink.sv
rtl/xbar/npb_xbar_sched.sv
rtl/xbar/npb_xbar.sv
