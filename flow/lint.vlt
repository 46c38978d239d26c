`verilator_config
// Behavioural models of the vendor primitives are simulation code, not design RTL.
lint_off -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"
// core_rst deasserts synchronously to core_clk, so it may clear the pair-reset crossings
// asynchronously and the rest of the core synchronously.
lint_off -rule SYNCASYNCNET -file "*rtl/tap/*"
// A registered copy, the transmit enables and the slave side of a pair reset take their
// power-up value before their first clock edge, as the device sets them at configuration.
lint_off -rule PROCASSINIT -file "*rtl/common/npb_reg_copy.sv"
lint_off -rule PROCASSINIT -file "*rtl/tool/npb_tx_mac.sv"
lint_off -rule PROCASSINIT -file "*rtl/common/npb_pair_reset.sv"
