rtl/npb_pkg.sv
rtl/owner/npb_owner.sv
