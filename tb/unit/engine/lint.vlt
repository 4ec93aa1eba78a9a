`verilator_config
// ============================================================================
// lint.vlt : lint waivers for the generated packages
// ============================================================================

// The generated packages name every register and table entry, and each
// configuration of the engine uses only some of them.
lint_off -rule UNUSEDPARAM -file "*/ekf_issue_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/ekf_tables_pkg.sv"
