# Release runs of the top-level testbench, outside CI

RELEASE_TB := build/tb/release
TB_CASES := $(sort $(patsubst %/case.txt,%,$(wildcard tests/cases/*/case.txt)))
LONG_CASES := tests/cases/a_m128 $(RELEASE_TB)/long/a_long $(RELEASE_TB)/long/b_long \
	$(RELEASE_TB)/long/a_capture_full
FOUR_STATE_CASES := $(filter-out tests/cases/a_m128,$(TB_CASES))

.PHONY: tb-long tb-phy-reset coverage gate-smoke four-state mark-sweep

# Full-length runs, each checking 30 MS/s at the DAC pins on every antenna, and the full
# readout of a capture. The full-load cases are 9.5 to 15 MB each, so they are written at
# run time and not kept. Only the logs of these cases are removed first, because tb-phy-reset
# can be writing its own log beside them.
tb-long:
	python3 model/tools/gen_cases.py --out $(RELEASE_TB)/long a_long b_long a_capture_full
	rm -f $(foreach case,$(notdir $(LONG_CASES)),$(RELEASE_TB)/log/verilator-$(case)-1.log)
	TB_BUILD=$(RELEASE_TB) tb/run_tb.sh $(LONG_CASES) -- +rate
	@for case in $(notdir $(LONG_CASES)); do \
		grep -h '^info antenna\|^check sample rate' $(RELEASE_TB)/log/verilator-$$case-1.log \
			|| { echo "tb-long: no rate report for $$case"; exit 1; }; \
	done
	@grep -h '^check capture against pins *PASS  24576 words' \
		$(RELEASE_TB)/log/verilator-a_capture_full-1.log \
		|| { echo "tb-long: a_capture_full did not read back all 24576 words"; exit 1; }

# PHY reset pulses at the lengths of dbf_top, held by the PHY model to the 10 ms and 100 us
# that the PHY needs (assumed)
tb-phy-reset:
	python3 model/tools/gen_cases.py --out $(RELEASE_TB)/long a_phy_reset_long
	rm -f $(RELEASE_TB)/log/verilator-a_phy_reset_long-1.log
	TB_BUILD=$(RELEASE_TB) tb/run_tb.sh --phy-reset 262144,4096 $(RELEASE_TB)/long/a_phy_reset_long
	@grep -h '^check PHY reset *PASS  2 pulses' $(RELEASE_TB)/log/verilator-a_phy_reset_long-1.log \
		|| { echo "tb-phy-reset: the PHY model did not see two good pulses"; exit 1; }

# Line coverage of the RTL over the short cases
coverage:
	@[ -n "$(TB_CASES)" ] || { echo "coverage: no cases in tests/cases"; exit 1; }
	rm -rf $(RELEASE_TB)/coverage
	-TB_BUILD=$(RELEASE_TB) tb/run_tb.sh --coverage $(TB_CASES)
	ls $(RELEASE_TB)/coverage/*.dat >/dev/null
	verilator_coverage --write-info $(RELEASE_TB)/coverage.info $(RELEASE_TB)/coverage/*.dat
	python3 tb/coverage_report.py $(RELEASE_TB)/coverage.info --files flow/files.f \
		--table $(RELEASE_TB)/coverage.md

# Short case on the netlist from synth_ecp5, in Icarus, one variant per target
SMOKE_CASE_A := tests/cases/a_smoke
SMOKE_CASE_B := tests/cases/b_smoke

gate-smoke:
	$(MAKE) -k -j2 gate-smoke-A gate-smoke-B

gate-smoke-%:
	rm -f $(RELEASE_TB)/gate-$*/dbf_top.v
	TB_BUILD=$(RELEASE_TB) tb/run_tb.sh --gate $(SMOKE_CASE_$*)

# Four-state runs, judged on unknown control outputs after reset and on the case's own
# checks. A case of 100 frames takes about 7 min in Icarus, so the cases are dealt by frame count into parts that run side
# by side. Each part builds in its own folder because run_tb.sh would otherwise compile one
# binary from several parts at once.
FOUR_STATE_PARTS := 12
FOUR_STATE_STEPS := $(addprefix four-state-,$(shell seq $(FOUR_STATE_PARTS)))
FOUR_STATE_JOBS ?= 3

four-state:
	$(MAKE) -k -j$(FOUR_STATE_JOBS) $(FOUR_STATE_STEPS)

four-state-%:
	cases=$$(python3 flow/tools/deal_cases.py --parts $(FOUR_STATE_PARTS) --part $* $(FOUR_STATE_CASES)); \
	rm -rf $(RELEASE_TB)/four-state-$*/log; \
	TB_BUILD=$(RELEASE_TB)/four-state-$* tb/run_tb.sh --icarus $$cases || true; \
	failed=0; \
	for case in $$cases; do \
		name=$$(basename $$case); \
		log=$(RELEASE_TB)/four-state-$*/log/icarus-$$name-1.log; \
		result=$$(sed -n 's/^case [^:]*: \(PASS\|FAIL\) (\(.*\))$$/\1, \2/p' $$log 2>/dev/null); \
		if [ "$${result%%,*}" = PASS ] && grep -q '^check known outputs *PASS' $$log; then \
			echo "four-state $$name: PASS (the case: $$result)"; \
		else echo "four-state $$name: FAIL (the case: $${result:-no result})"; failed=$$((failed + 1)); fi; \
	done; \
	echo "four-state-$*: $$failed of $$(echo $$cases | wc -w) cases with unknown outputs, a failed check or no result"; \
	[ $$failed -eq 0 ]

# Link phase swept over one core period around the marker registration step in 100 ps steps,
# with three power-ups at each phase and the marker samplers resolving at random inside their
# setup-and-hold window. Each run takes about 4 s of Verilator.
MARK_SWEEP_JOBS ?= 6

mark-sweep:
	python3 tb/mark_sweep.py --jobs $(MARK_SWEEP_JOBS) --build $(RELEASE_TB)/mark_sweep \
		--table $(RELEASE_TB)/mark_sweep/phases.md
