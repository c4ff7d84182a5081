`verilator_config
// Shared package constants that the management port does not use
lint_off -rule UNUSEDPARAM -file "*dbf_pkg.sv"

// Vendor cell stand-ins keep the vendor names and parameters
lint_off -rule DECLFILENAME -file "*ecp5_ddr_stub.sv"
lint_off -rule UNUSEDPARAM -file "*ecp5_ddr_stub.sv"
lint_off -rule DECLFILENAME -file "*ecp5_ebr_stub.sv"
lint_off -rule UNUSEDPARAM -file "*ecp5_ebr_stub.sv"
lint_off -rule UNUSEDSIGNAL -file "*ecp5_ebr_stub.sv"

// The upper bits of each block RAM half are not used
lint_off -rule UNUSEDSIGNAL -file "*dbf_mgmt_ram.sv" -match "*data_out*"

// mgmt_rst is synchronous in mgmt_clk and also asserts the PHY clock and core_clk
// reset synchronizers asynchronously, so that they clear while those clocks are stopped
lint_off -rule SYNCASYNCNET -file "*dbf_mgmt.sv" -match "*mgmt_rst*"
