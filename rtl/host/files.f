rtl/npb_pkg.sv
rtl/host/npb_host.sv
