rtl/npb_pkg.sv
rtl/common/npb_reg_copy.sv
rtl/owner/npb_owner_pkg.sv
rtl/owner/npb_owner_ram.sv
rtl/owner/npb_owner_lutram.sv
rtl/owner/npb_owner_free.sv
rtl/owner/npb_owner_input.sv
rtl/owner/npb_owner_lru.sv
rtl/owner/npb_owner_match.sv
rtl/owner/npb_owner_lists.sv
rtl/owner/npb_owner_release.sv
rtl/owner/npb_owner_credit.sv
rtl/owner/npb_owner.sv
