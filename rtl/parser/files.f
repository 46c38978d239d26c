rtl/npb_pkg.sv
rtl/parser/npb_parser.sv
