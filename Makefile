# kearsarge-dbf build, checks and release runs

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules --no-print-directory

include flow/settings.mk

VARIANT ?= A
SEED ?= $(PNR_SEED)
UNIT ?=
FREQ ?= $(OOC_FREQ)
PARAMS ?=

VARIANT_NUMBER_A := 0
VARIANT_NUMBER_B := 1
VARIANT_NUMBER = $(or $(VARIANT_NUMBER_$(VARIANT)),$(error VARIANT must be A or B, not '$(VARIANT)'))

BUILD := build/flow
RTL := $(shell cat flow/files.f)
CELLS_BB = $(shell yosys-config --datdir)/ecp5/cells_bb.v
TOOLS = $(shell yosys -V; nextpnr-ecp5 -V 2>&1; ecppack --version 2>&1)

# A stamp holds the hash of its inputs and is rewritten only when that hash changes, so
# make's date comparison follows content and a kept build/ is reused only when valid.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

FORCE:
.PHONY: FORCE all help lint lint-files pins pin-table flow-test model-test tb-short unit unit-mgmt mutants \
	doc-check model synth pnr bit pack \
	ooc ci release shell-match shell-placement floorplan-figure floorplan-check route-check pnr-seeds \
	shell-match-seeds

all: synth

help:
	@echo "make lint | pins | flow-test | doc-check | model-test | unit | tb-short | mutants | ci"
	@echo "make pin-table"
	@echo "make model | release"
	@echo "make synth|pack|pnr|bit|floorplan-check|route-check VARIANT=A|B [SEED=n]"
	@echo "make shell-placement | shell-match | floorplan-figure"
	@echo "make ooc UNIT=<module> [FREQ=<MHz>] [PARAMS=\"-G NAME=value\"]"

# Lint
lint: lint-files $(BUILD)/lint/verilator_A.ok $(BUILD)/lint/verilator_B.ok \
	$(BUILD)/lint/icarus_A.ok $(BUILD)/lint/icarus_B.ok \
	$(BUILD)/lint/slang_A.ok $(BUILD)/lint/slang_B.ok

lint-files:
	@missing=$$(comm -23 <(find rtl -name '*.sv' | sort) <(sort flow/files.f)); \
	if [ -n "$$missing" ]; then echo "not in flow/files.f:" $$missing; exit 1; fi

$(BUILD)/lint/inputs.sha: FORCE
	$(call stamp,flow/files.f $(RTL) $(wildcard sim/ecp5/*.v),$(TOOLS))

$(BUILD)/lint/verilator_%.ok: $(BUILD)/lint/inputs.sha
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module dbf_top -GVARIANT=$(VARIANT_NUMBER_$*) \
		-y sim/ecp5 -f flow/files.f
	touch $@

$(BUILD)/lint/icarus_%.ok: $(BUILD)/lint/inputs.sha
	iverilog -g2012 -o $(BUILD)/lint/icarus_$*.vvp -s dbf_top -P dbf_top.VARIANT=$(VARIANT_NUMBER_$*) \
		-y sim/ecp5 -Y .v -c flow/files.f
	touch $@

$(BUILD)/lint/slang_%.ok: $(BUILD)/lint/inputs.sha
	yosys -q -l $(BUILD)/lint/slang_$*.log -p "read_slang --top dbf_top \
		-G VARIANT=$(VARIANT_NUMBER_$*) -v $(CELLS_BB) -f flow/files.f"
	touch $@

# Pins
PORTS := $(BUILD)/ports.json

$(BUILD)/ports.sha: FORCE
	$(call stamp,flow/files.f $(RTL),$(TOOLS))

$(PORTS): $(BUILD)/ports.sha
	yosys -q -l $(BUILD)/ports.log -p "read_slang --top dbf_top --blackboxed-module dbf_core \
		-v $(CELLS_BB) -f flow/files.f; write_json $@.tmp"
	mv $@.tmp $@

# The pin tables of the pin and bank plan are generated and committed, and must match the LPF
PIN_TABLES := doc/generated/pins.rst

pins: $(PORTS)
	python3 flow/tools/check_pins.py --lpf flow/constraints/dbf.lpf --ports $(PORTS) \
		--table $(BUILD)/pins.csv
	python3 flow/tools/pin_table.py --lpf flow/constraints/dbf.lpf --ports $(PORTS) --check $(PIN_TABLES)

pin-table: $(PORTS)
	python3 flow/tools/pin_table.py --lpf flow/constraints/dbf.lpf --ports $(PORTS) --write $(PIN_TABLES)

flow-test: $(PORTS)
	PORTS_JSON=$(PORTS) python3 -m pytest -q -p no:cacheprovider \
		--basetemp=$(BUILD)/flow_test flow/tools flow/floorplan

# Model, host utility and testbench
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model tests/host

# Short top-level cases for CI; the long M = 128 case runs at a release (tb-long)
TB_SHORT_CASES := $(filter-out tests/cases/a_m128,$(sort $(patsubst %/case.txt,%,$(wildcard tests/cases/*/case.txt))))

tb-short:
	tb/run_tb.sh models
	python3 tests/run_cases.py $(TB_SHORT_CASES)

# Unit testbenches, each in its own build folder
UNITS := core dac interp link nco capture tdd mdio_spi supervisor fifo

# The units are independent, so they run side by side
UNIT_JOBS ?= 4

unit:
	$(MAKE) -j$(UNIT_JOBS) --output-sync=target $(addprefix unit-,$(UNITS)) unit-mgmt

unit-%:
	BUILD_DIR=$(CURDIR)/build/unit/$* tb/unit/$*/run.sh

unit-mgmt:
	$(MAKE) -C tb/unit/mgmt all

# Planted faults of tests/mutants/table.csv, each in its own copy of the tree
mutants:
	python3 tests/mutants/run.py

# Documents must parse without a single message, and the interface tables must match the RTL
doc-check:
	@for file in doc/*.rst; do \
		python3 -m docutils --halt=info --report=info $$file /dev/null || exit 1; \
	done
	@echo "doc-check: $$(ls doc/*.rst | wc -l) documents parse cleanly"
	python3 doc/tools/check_interface.py --build $(BUILD)/interface

# Protocol models, outside CI (rumur from Debian)
model:
	model/murphi/run.sh build/murphi

# Synthesis: one shell netlist with the core as a black box, one core netlist per variant
SHELL_JSON := $(BUILD)/shell/shell.json
IMAGE_DIR = $(BUILD)/$(VARIANT)
IMAGE = $(IMAGE_DIR)/image.json

$(BUILD)/shell/inputs.sha: FORCE
	$(call stamp,flow/files.f $(RTL) flow/synth_shell.tcl,$(SYNTH_OPTIONS) $(TOOLS))

$(SHELL_JSON): $(BUILD)/shell/inputs.sha
	BUILD_DIR=$(@D) FILE_LIST=flow/files.f SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
		yosys -q -l $(@D)/synth.log -c flow/synth_shell.tcl

$(BUILD)/%/core.sha: FORCE
	$(call stamp,flow/files.f $(RTL) flow/synth_core.tcl,$* $(SYNTH_OPTIONS) $(TOOLS))

$(BUILD)/%/core.json: $(BUILD)/%/core.sha
	BUILD_DIR=$(@D) FILE_LIST=flow/files.f SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
		VARIANT_NUMBER=$(VARIANT_NUMBER_$*) yosys -q -l $(@D)/synth.log -c flow/synth_core.tcl

$(BUILD)/%/image.sha: $(SHELL_JSON) $(BUILD)/%/core.json FORCE
	$(call stamp,$(SHELL_JSON) $(BUILD)/$*/core.json flow/join.tcl,$(TOOLS))

$(BUILD)/%/image.json: $(BUILD)/%/image.sha
	BUILD_DIR=$(@D) SHELL_JSON=$(SHELL_JSON) yosys -q -l $(@D)/join.log -c flow/join.tcl

synth: $(IMAGE)
	@cat $(IMAGE_DIR)/image_stat.txt | sed -n '/cells$$/,/^$$/p'

# Pack only, as a quick fit check for CI
$(BUILD)/%/pack.sha: $(BUILD)/%/image.json FORCE
	$(call stamp,$(BUILD)/$*/image.json flow/constraints/dbf.lpf,$(PNR_DEVICE) $(TOOLS))

$(BUILD)/%/pack.log: $(BUILD)/%/pack.sha
	nextpnr-ecp5 $(PNR_DEVICE) --json $(BUILD)/$*/image.json --lpf flow/constraints/dbf.lpf \
		--pack-only -q -l $@.tmp
	python3 flow/tools/pnr_report.py --pack-only --log $@.tmp
	mv $@.tmp $@

pack: $(BUILD)/$(VARIANT)/pack.log

# Shell placement, made once from image A inside the shell regions and committed. Both images
# lock it; run this again only when the shell netlist changes.
SHELL_PLACEMENT := flow/floorplan/shell_placement.json
SHELL_SCRIPTS := flow/lock_shell.py flow/tools/shell_prepack.py flow/tools/shell_place.py \
	flow/tools/floorplan.py flow/floorplan/shell_regions.json
PLACE_DIR := $(BUILD)/shell/place
FLOORPLAN := flow/floorplan/core.py flow/floorplan/place_core.py flow/floorplan/check_core.py
# dsp binds every core multiplier to its unit's sites; areas also holds the core's fabric in the
# areas of the floorplan
CORE_FLOORPLAN ?= dsp
export CORE_FLOORPLAN

shell-placement: $(BUILD)/A/image.json
	mkdir -p $(PLACE_DIR)
	CORE_VARIANT=A nextpnr-ecp5 $(PNR_DEVICE) $(PNR_OPTIONS) --threads $(PNR_THREADS) --seed $(PNR_SEED) \
		--json $(BUILD)/A/image.json --lpf flow/constraints/dbf.lpf \
		--pre-pack flow/tools/shell_prepack.py --pre-place flow/lock_shell.py \
		--pre-place flow/floorplan/place_core.py --no-route \
		--write $(PLACE_DIR)/placed.json -l $(PLACE_DIR)/place.log -q
	python3 flow/tools/check_floorplan.py $(PLACE_DIR)/placed.json
	python3 flow/tools/shell_place.py extract $(PLACE_DIR)/placed.json $(SHELL_PLACEMENT)

# Picture of the committed shell placement over the shell regions and both core floorplans
FLOORPLAN_FIGURE := doc/figures/floorplan.png

floorplan-figure:
	python3 flow/tools/placement_plot.py $(SHELL_PLACEMENT) $(FLOORPLAN_FIGURE) --floorplan A --floorplan B \
		--title "Shell placement and core floorplan"

# Place and route
# SHELL_LOCK=0 places the shell freely for a diagnostic run, kept apart in free<seed>. REPEAT=1
# routes the same seed again in <seed>-repeat, to see whether a second run gives the same image.
SHELL_LOCK ?= 1
REPEAT ?= 0
LOCK_SCRIPT = $(if $(filter 1,$(SHELL_LOCK)),--pre-place flow/lock_shell.py)
RUN_DIR = $(IMAGE_DIR)/$(if $(filter 1,$(SHELL_LOCK)),seed,free)$(SEED)$(if $(filter 1,$(REPEAT)),-repeat)

$(RUN_DIR)/routed.sha: FORCE
	$(call stamp,$(IMAGE) $(SHELL_PLACEMENT) $(SHELL_SCRIPTS) $(FLOORPLAN) flow/tools/route_delays.py \
		flow/constraints/dbf.lpf flow/settings.mk,$(SEED) $(SHELL_LOCK) $(CORE_FLOORPLAN) $(PNR_TIME_LIMIT) $(TOOLS))

# A run still going at PNR_TIME_LIMIT is stopped, and its verdict fails and names the limit
$(RUN_DIR)/routed.config: $(RUN_DIR)/routed.sha
	rm -f $(RUN_DIR)/verdict $(RUN_DIR)/report.json
	start=$$(date +%s); status=0; stopped=""; \
	SHELL_PLACEMENT=$(SHELL_PLACEMENT) ROUTE_DELAYS=$(RUN_DIR)/route_delays.json CORE_VARIANT=$(VARIANT) \
	timeout --kill-after=60 $(PNR_TIME_LIMIT)m nextpnr-ecp5 $(PNR_DEVICE) $(PNR_OPTIONS) \
		--threads $(PNR_THREADS) --seed $(SEED) --json $(IMAGE) --lpf flow/constraints/dbf.lpf \
		--pre-pack flow/tools/shell_prepack.py $(LOCK_SCRIPT) \
		--pre-place flow/floorplan/place_core.py --pre-route flow/floorplan/check_core.py \
		--post-route flow/tools/route_delays.py --textcfg $@.tmp --write $(RUN_DIR)/routed.json \
		--report $(RUN_DIR)/report.json -l $(RUN_DIR)/pnr.log -q > $(RUN_DIR)/scripts.log \
		|| status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(RUN_DIR)/wall_seconds; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
		stopped="stopped at the time limit of $(PNR_TIME_LIMIT) min"; \
		printf '### Result\n\nRun %s, after %s s.\n' "$$stopped" "$$(cat $(RUN_DIR)/wall_seconds)" \
			> $(RUN_DIR)/excerpt.md; \
	else \
		python3 flow/tools/pnr_report.py --log $(RUN_DIR)/pnr.log --report $(RUN_DIR)/report.json \
			--wall $(RUN_DIR)/wall_seconds > $(RUN_DIR)/excerpt.md || status=1; \
	fi; \
	{ printf '\n## Shell lock and core floorplan\n\n```\n'; \
		grep -h '^lock_shell\|^place_core: variant\|^check_core' $(RUN_DIR)/scripts.log || true; \
		printf '```\n'; } >> $(RUN_DIR)/excerpt.md; \
	grep -q '^check_core: .* cells placed' $(RUN_DIR)/scripts.log || status=1; \
	! grep -q 'Hold/min time violation' $(RUN_DIR)/pnr.log || status=1; \
	echo "$$([ $$status -eq 0 ] && echo pass || echo fail) $$(sha256sum < $(RUN_DIR)/routed.sha | cut -c1-16)$${stopped:+ $$stopped}" \
		> $(RUN_DIR)/verdict; \
	[ $$status -eq 0 ] || { cat $(RUN_DIR)/excerpt.md; exit 1; }
	mv $@.tmp $@

pnr: $(IMAGE) $(SHELL_PLACEMENT)
	$(MAKE) $(RUN_DIR)/routed.config VARIANT=$(VARIANT) SEED=$(SEED)
	@cat $(RUN_DIR)/excerpt.md

# Checks of one routed image: core cells outside the shell regions, and the start-up paths and
# RGMII receive window in the routed delays
floorplan-check:
	python3 flow/tools/check_floorplan.py $(RUN_DIR)/routed.json

route-check:
	python3 flow/tools/check_route_delays.py $(RUN_DIR)/route_delays.json --report $(RUN_DIR)/report.json

$(BUILD)/%/image.bit: $(BUILD)/%/seed$(PNR_SEED)/routed.config
	ecppack --compress --input $< --bit $@.tmp
	mv $@.tmp $@

bit: $(IMAGE) $(SHELL_PLACEMENT)
	$(MAKE) $(BUILD)/$(VARIANT)/seed$(PNR_SEED)/routed.config VARIANT=$(VARIANT) SEED=$(PNR_SEED)
	$(MAKE) $(BUILD)/$(VARIANT)/image.bit VARIANT=$(VARIANT)

# Out-of-context timing of one unit
OOC_DIR = $(BUILD)/ooc/$(UNIT)

ooc:
	@[ -n "$(UNIT)" ] || { echo "make ooc needs UNIT=<module>"; exit 1; }
	mkdir -p $(OOC_DIR)
	yosys -q -l $(OOC_DIR)/synth.log -p "read_slang --top $(UNIT) $(PARAMS) -v $(CELLS_BB) -f flow/files.f; \
		synth_ecp5 -top $(UNIT) $(SYNTH_OPTIONS); write_json $(OOC_DIR)/unit.json"
	status=0; \
	nextpnr-ecp5 $(PNR_DEVICE) --out-of-context --freq $(FREQ) --seed $(OOC_SEED) \
		--threads $(PNR_THREADS) --json $(OOC_DIR)/unit.json --report $(OOC_DIR)/report.json \
		-l $(OOC_DIR)/pnr.log -q || status=$$?; \
	python3 flow/tools/pnr_report.py --log $(OOC_DIR)/pnr.log --report $(OOC_DIR)/report.json \
		|| status=1; \
	exit $$status

# Everything CI runs, with one tally. The steps are independent, so they run side by side
# and each leaves its verdict in build/ci; synth-B waits for synth-A because both need the
# one shell netlist.
CI_STEPS := lint pins flow-test doc-check model-test unit tb-short synth-A synth-B pack-A pack-B \
	mutants
CI_JOBS ?= 6

synth-% pack-%:
	$(MAKE) $(firstword $(subst -, ,$@)) VARIANT=$*

ci-step-%:
	@mkdir -p build/ci
	@rm -f build/ci/$*.pass build/ci/$*.fail
	@if $(MAKE) $* > build/ci/$*.log 2>&1; then touch build/ci/$*.pass; echo "== $*: pass"; \
	else touch build/ci/$*.fail; echo "== $*: FAIL"; tail -40 build/ci/$*.log; fi

ci-step-synth-B: ci-step-synth-A
ci-step-flow-test: ci-step-pins
ci-step-pack-A: ci-step-synth-B
ci-step-pack-B: ci-step-synth-B

ci:
	@$(MAKE) -j$(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS))
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		if [ -f build/ci/$$step.pass ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures (logs in build/ci)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full-size runs, outside CI
PNR_RUNS_A := $(foreach seed,$(RELEASE_SEEDS),pnr-A-$(seed))
PNR_RUNS_B := $(foreach seed,$(RELEASE_SEEDS),pnr-B-$(seed))
PNR_RUNS := $(PNR_RUNS_A) $(PNR_RUNS_B)
RELEASE_PNR_JOBS ?= 8

pnr-%:
	$(MAKE) pnr VARIANT=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*))

# The committed seed routed a second time in its own folder and packed, for the bitstream compare
pnr-repeat-%:
	$(MAKE) pnr VARIANT=$* SEED=$(PNR_SEED) REPEAT=1
	ecppack --compress --input $(BUILD)/$*/seed$(PNR_SEED)-repeat/routed.config \
		--bit $(BUILD)/$*/seed$(PNR_SEED)-repeat/image.bit

bit-match-%:
	cmp $(BUILD)/$*/image.bit $(BUILD)/$*/seed$(PNR_SEED)-repeat/image.bit

# One table per image: the committed seed and at least one other must meet every clock, hold included
seed-table-%:
	python3 flow/tools/seed_table.py --image $* --committed $(PNR_SEED) \
		$(foreach seed,$(RELEASE_SEEDS),$(seed)=$(BUILD)/$*/seed$(seed))

# Both images on every release seed outside a release, one thread per run
pnr-seeds:
	$(MAKE) synth VARIANT=A
	$(MAKE) synth VARIANT=B
	-$(MAKE) -k -j$(RELEASE_PNR_JOBS) $(PNR_RUNS) PNR_THREADS=1
	status=0; for variant in A B; do $(MAKE) seed-table-$$variant || status=1; echo; done; exit $$status

bit-%:
	$(MAKE) bit VARIANT=$*

# Routed checks on the committed seed and on every other seed whose run passed
floorplan-check-% route-check-%:
	@status=0; for seed in $(RELEASE_SEEDS); do \
		if [ $$seed != $(PNR_SEED) ] && ! grep -qs '^pass ' $(BUILD)/$*/seed$$seed/verdict; then \
			echo "seed $$seed: not checked, its run did not pass"; continue; \
		fi; \
		echo "seed $$seed:"; \
		$(MAKE) $(subst -$*,,$@) VARIANT=$* SEED=$$seed || status=1; \
	done; \
	exit $$status

# Compares the routed images of one seed, which make pnr leaves even when timing fails. The
# release runs pnr-A-n and pnr-B-n first.
shell-match:
	python3 flow/tools/shell_place.py compare $(BUILD)/A/seed$(SEED)/routed.json \
		$(BUILD)/B/seed$(SEED)/routed.json

# A seed whose run was stopped at the time limit has no routed image to compare. It is named and
# left out, but the committed seed must always be compared.
shell-match-seeds:
	@status=0; for seed in $(RELEASE_SEEDS); do \
		if [ $$seed != $(PNR_SEED) ] && grep -qs 'stopped at the time limit' \
			$(BUILD)/A/seed$$seed/verdict $(BUILD)/B/seed$$seed/verdict; then \
			echo "seed $$seed: not compared, a run was stopped at the time limit"; continue; \
		fi; \
		echo "seed $$seed:"; \
		$(MAKE) shell-match SEED=$$seed || status=1; \
	done; \
	exit $$status

include flow/release.mk

# Release steps
RELEASE_JOBS ?= 15
RELEASE_DIR := build/release
RELEASE_RUN ?= $(MAKE) PNR_THREADS=1 TB_JOBS=1 MARK_SWEEP_JOBS=1

# Five simulations start beside synthesis, and every other one waits for it to end. With ten
# runs of one thread, 15 slots are then full when synthesis ends and no run waits for a slot.
RELEASE_EARLY := gate-smoke-A gate-smoke-B four-state-1 four-state-2 four-state-3
RELEASE_LATE := coverage $(filter-out $(RELEASE_EARLY),$(FOUR_STATE_STEPS)) mark-sweep tb-long tb-phy-reset

# make starts ready steps in this order, so the runs and their checks come before the queue
# of simulations
RELEASE_STEPS := synth-A synth-B $(RELEASE_EARLY) $(PNR_RUNS) pnr-repeat-A pnr-repeat-B \
	seed-table-A seed-table-B bit-A bit-B bit-match-A bit-match-B shell-match-seeds \
	floorplan-check-A floorplan-check-B route-check-A route-check-B $(RELEASE_LATE)

# Order of the steps. A step runs only when the steps it names have passed, and only waits for
# those after a bar.
release-step-synth-B: release-step-synth-A
$(addprefix release-step-,$(PNR_RUNS_A) pnr-repeat-A): release-step-synth-A
$(addprefix release-step-,$(PNR_RUNS_B) pnr-repeat-B): release-step-synth-B
release-step-bit-A: release-step-pnr-A-$(PNR_SEED)
release-step-bit-B: release-step-pnr-B-$(PNR_SEED)
release-step-bit-match-A: release-step-bit-A release-step-pnr-repeat-A
release-step-bit-match-B: release-step-bit-B release-step-pnr-repeat-B
$(addprefix release-step-,seed-table-A floorplan-check-A route-check-A): | $(addprefix release-step-,$(PNR_RUNS_A))
$(addprefix release-step-,seed-table-B floorplan-check-B route-check-B): | $(addprefix release-step-,$(PNR_RUNS_B))
release-step-shell-match-seeds: | $(addprefix release-step-,$(PNR_RUNS))
$(addprefix release-step-,$(RELEASE_LATE)): | release-step-synth-B

# Each step leaves its log, its start and end time and a pass or fail file in build/release
release-step-%:
	@start=$$(date +%s); status=0; missing=""; \
	for step in $(patsubst release-step-%,%,$^); do \
		[ -f $(RELEASE_DIR)/$$step.pass ] || missing="$$missing $$step"; \
	done; \
	if [ -n "$$missing" ]; then echo "not run, failed before it:$$missing" > $(RELEASE_DIR)/$*.log; status=1; \
	else $(RELEASE_RUN) $* > $(RELEASE_DIR)/$*.log 2>&1 || status=1; fi; \
	echo "$$start $$(date +%s)" > $(RELEASE_DIR)/$*.time; \
	if [ $$status -eq 0 ]; then touch $(RELEASE_DIR)/$*.pass; echo "== $*: pass"; \
	else touch $(RELEASE_DIR)/$*.fail; echo "== $*: FAIL, log in $(RELEASE_DIR)/$*.log"; fi

release:
	python3 flow/tools/release_record.py start --dir $(RELEASE_DIR) --jobs $(RELEASE_JOBS)
	-$(MAKE) -k -j$(RELEASE_JOBS) $(addprefix release-step-,$(RELEASE_STEPS))
	python3 flow/tools/release_record.py summary --dir $(RELEASE_DIR) --build $(BUILD) \
		--committed $(PNR_SEED) $(RELEASE_STEPS)
