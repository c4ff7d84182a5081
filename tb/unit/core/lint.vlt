`verilator_config
// The shared package carries constants for the shell and the testbench too
lint_off -rule UNUSEDPARAM -file "*/dbf_pkg.sv"
