# Management port unit checks

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/mgmt

MGMT  := dbf_mgmt_pkg dbf_mgmt_rx_fifo dbf_mgmt_rx dbf_mgmt_ram dbf_mgmt_engine dbf_mgmt_regs \
         dbf_mgmt_bridge dbf_mgmt_tx dbf_mgmt_logic
LOGIC := $(ROOT)/rtl/dbf_pkg.sv $(patsubst %,$(ROOT)/rtl/shell/mgmt/%.sv,$(MGMT))
RTL   := $(LOGIC) $(ROOT)/rtl/shell/mgmt/dbf_rgmii_io.sv $(ROOT)/rtl/shell/mgmt/dbf_mgmt.sv
TB    := ecp5_ddr_stub.sv tb_mgmt.sv

OOC_FREQ := 166
SEED     := 1

.PHONY: all lint icarus icarus_cells verilator corrupt synth ooc decode bridge

all: lint icarus icarus_cells verilator corrupt synth decode bridge

$(BUILD):
	mkdir -p $@

$(BUILD)/script.hex: frames.py | $(BUILD)
	python3 frames.py $@

lint:
	verilator --lint-only -Wall --top-module dbf_mgmt lint.vlt ecp5_ddr_stub.sv $(RTL)
	verilator --lint-only -Wall -DDBF_EBR_CELLS --top-module dbf_mgmt lint.vlt ecp5_ddr_stub.sv ecp5_ebr_stub.sv $(RTL)

# Two runs, the receive clock 500 ppm slow and then 500 ppm fast against mgmt_clk
icarus: $(BUILD)/script.hex
	iverilog -g2012 -o $(BUILD)/tb.vvp -s tb_mgmt $(TB) $(RTL)
	vvp -n $(BUILD)/tb.vvp +script=$(BUILD)/script.hex > $(BUILD)/icarus_slow.log
	vvp -n $(BUILD)/tb.vvp +script=$(BUILD)/script.hex +rx_half_ps=3999 +mgmt_half_ps=4001 > $(BUILD)/icarus_fast.log
	grep -h '^PASS' $(BUILD)/icarus_slow.log $(BUILD)/icarus_fast.log | grep -c PASS | grep -qx 2

# Block RAM cells as synthesis sees them
icarus_cells: $(BUILD)/script.hex
	iverilog -g2012 -DDBF_EBR_CELLS -o $(BUILD)/tb_cells.vvp -s tb_mgmt $(TB) ecp5_ebr_stub.sv $(RTL)
	vvp -n $(BUILD)/tb_cells.vvp +script=$(BUILD)/script.hex > $(BUILD)/icarus_cells.log
	grep -q '^PASS' $(BUILD)/icarus_cells.log

verilator: $(BUILD)/script.hex
	verilator --binary --timing -j 2 -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module tb_mgmt \
	  -Mdir $(BUILD)/verilator $(TB) $(RTL) > $(BUILD)/verilator_build.log
	$(BUILD)/verilator/Vtb_mgmt +script=$(BUILD)/script.hex > $(BUILD)/verilator.log
	grep -q '^PASS' $(BUILD)/verilator.log

# The testbench must fail on a reply that differs in one byte
corrupt: | $(BUILD)
	python3 frames.py --corrupt $(BUILD)/corrupt.hex
	iverilog -g2012 -o $(BUILD)/tb.vvp -s tb_mgmt $(TB) $(RTL)
	! vvp -n $(BUILD)/tb.vvp +script=$(BUILD)/corrupt.hex > $(BUILD)/corrupt.log
	grep -q 'differs at byte 27' $(BUILD)/corrupt.log

# The register bridge alone, with core_clk stopped and restarted around core resets, three
# seeds in Icarus and one in Verilator
BRIDGE := $(ROOT)/rtl/dbf_pkg.sv tb_bridge.sv $(ROOT)/rtl/shell/mgmt/dbf_mgmt_bridge.sv

bridge: | $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_bridge.vvp -s tb_bridge $(BRIDGE)
	for seed in 1 2 3; do vvp -n $(BUILD)/tb_bridge.vvp +seed=$$seed; done > $(BUILD)/bridge_icarus.log
	grep -c '^PASS' $(BUILD)/bridge_icarus.log | grep -qx 3
	verilator --binary --timing -j 2 -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module tb_bridge \
	  -Mdir $(BUILD)/verilator_bridge $(BRIDGE) > $(BUILD)/verilator_bridge_build.log
	$(BUILD)/verilator_bridge/Vtb_bridge +seed=4 > $(BUILD)/bridge_verilator.log
	grep -q '^PASS' $(BUILD)/bridge_verilator.log

# The engine's decode of the following address, proved for every address and seen to fail
decode: | $(BUILD)
	python3 decode_proof.py $(ROOT)/rtl/shell/mgmt/dbf_mgmt_engine.sv $(BUILD)/decode
	! python3 decode_proof.py --break-rule $(ROOT)/rtl/shell/mgmt/dbf_mgmt_engine.sv $(BUILD)/decode_broken

synth: | $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL) --top dbf_mgmt; \
	  synth_ecp5 -top dbf_mgmt -json $(BUILD)/dbf_mgmt.json"

# Out of context without the DDR cells, which nextpnr only accepts next to real pads.
# The block RAMs are placed as cells with their output register, so the stand-in
# supplies the DP16KD declaration.
ooc: | $(BUILD)
	yosys -q -l $(BUILD)/ooc_synth.log -p "read_slang -DDBF_EBR_CELLS ecp5_ebr_stub.sv $(LOGIC) \
	  --top dbf_mgmt_logic --blackboxed-module DP16KD; synth_ecp5 -top dbf_mgmt_logic -json $(BUILD)/dbf_mgmt_logic.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(OOC_FREQ) --seed $(SEED) \
	  --threads 2 --json $(BUILD)/dbf_mgmt_logic.json --log $(BUILD)/ooc_pnr.log
