`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/npb_pkg.sv"
