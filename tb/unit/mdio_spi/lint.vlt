`verilator_config
// The shared package carries constants for the other units too
lint_off -rule UNUSEDPARAM -file "*/dbf_pkg.sv"
