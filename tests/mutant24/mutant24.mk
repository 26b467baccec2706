# sign-off mutant 24 at the performance bank macro's read enable
# MUTANT24_MUTATE=0 builds the copy without the mutation, so that the test
# must fail with both copies equal.
MUTANT24_BUILD := $(TESTS_BUILD)/mutant24
MUTANT24_MUTATE ?= 1
MUTANT24_RTL := rtl/oam_pkg.sv rtl/mbist_collar.sv rtl/mbist_sequencer.sv rtl/sram_512x32.sv rtl/sram_512x64.sv \
	rtl/table_clear.sv rtl/bank_engine.sv
MUTANT24_COPY := $(MUTANT24_BUILD)/sram_512x64_mutant24.sv

.PHONY: test-mutant24

test-mutant24: SIM_LIMIT = 30
test-mutant24: THREADS = 2
test-mutant24: tests/mutant24/mutant24_tb.sv tests/mutant24/mutate.py tools/sim.mk $(MUTANT24_RTL)
	mkdir -p $(MUTANT24_BUILD)
	$(PYTHON) tests/mutant24/mutate.py $(if $(filter 0,$(MUTANT24_MUTATE)),--plain) rtl/sram_512x64.sv $(MUTANT24_COPY)
	$(call sim_run,mutant24_tb,$(SIM_CELLS) $(MUTANT24_RTL) $(MUTANT24_COPY) $< $(MUTANT24_PLUSARGS),$(MUTANT24_BUILD)/mutant24.log)
	grep -q '^MUTANT24 PASS' $(MUTANT24_BUILD)/mutant24.log
