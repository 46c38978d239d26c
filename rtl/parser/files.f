rtl/npb_pkg.sv
rtl/common/npb_reg_copy.sv
rtl/parser/npb_parser_equal.sv
rtl/parser/npb_parser_hash.sv
rtl/parser/npb_parser_header.sv
rtl/parser/npb_parser_table.sv
rtl/parser/npb_parser.sv
