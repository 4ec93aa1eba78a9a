`verilator_config
// ============================================================================
// lint.vlt : lint waivers for the generated packages
// ============================================================================

// The generated packages name every register and table entry, and each
// configuration of the engine uses only some of them.
lint_off -rule UNUSEDPARAM -file "*/ekf_issue_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/ekf_tables_pkg.sv"

// The product adder's carries stay open, since only the accumulator's
// saturation uses an adder's carries.
lint_off -rule PINCONNECTEMPTY -file "*/ekf_mult.sv"
