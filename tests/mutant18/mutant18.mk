# sign-off mutant 18 at the outputs of the memory BIST sequencer
# MUTANT18_MUTATE=0 builds the copy without the mutation, and
# MUTANT18_MUTATE=2 adds a march address of 300 out of reset, so that the
# copies must differ and the test must fail.
MUTANT18_BUILD := $(TESTS_BUILD)/mutant18
MUTANT18_MUTATE ?= 1
MUTANT18_RTL := rtl/oam_pkg.sv rtl/reset_mux.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/clock_gate.sv \
	rtl/mbist_sequencer.sv
MUTANT18_COPY := $(MUTANT18_BUILD)/mbist_sequencer_mutant18.sv

.PHONY: test-mutant18

test-mutant18: SIM_LIMIT = 120
test-mutant18: tests/mutant18/mutant18_tb.sv tests/mutant18/mutate.py tools/sim.mk $(MUTANT18_RTL)
	mkdir -p $(MUTANT18_BUILD)
	$(PYTHON) tests/mutant18/mutate.py $(if $(filter 0,$(MUTANT18_MUTATE)),--plain) \
	  $(if $(filter 2,$(MUTANT18_MUTATE)),--stronger 300) rtl/mbist_sequencer.sv $(MUTANT18_COPY)
	$(call sim_run,mutant18_tb,$(SIM_CELLS) $(MUTANT18_RTL) $(MUTANT18_COPY) $<,$(MUTANT18_BUILD)/mutant18.log)
	grep -q '^MUTANT18 PASS' $(MUTANT18_BUILD)/mutant18.log
