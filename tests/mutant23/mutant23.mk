# sign-off mutant 23 at the receive fifo macro's read port
# MUTANT23_MUTATE=0 builds the copy without the mutation, so that the test
# must fail with both copies equal.
MUTANT23_BUILD := $(TESTS_BUILD)/mutant23
MUTANT23_MUTATE ?= 1
MUTANT23_RTL := rtl/oam_pkg.sv rtl/direction_pkg.sv rtl/mbist_collar.sv rtl/mbist_sequencer.sv \
	rtl/sram_256x16.sv rtl/user_fifo.sv
MUTANT23_COPY := $(MUTANT23_BUILD)/sram_256x16_mutant23.sv

.PHONY: test-mutant23

test-mutant23: SIM_LIMIT = 30
test-mutant23: THREADS = 2
test-mutant23: tests/mutant23/mutant23_tb.sv tests/mutant23/mutate.py tools/sim.mk $(MUTANT23_RTL)
	mkdir -p $(MUTANT23_BUILD)
	$(PYTHON) tests/mutant23/mutate.py $(if $(filter 0,$(MUTANT23_MUTATE)),--plain) rtl/sram_256x16.sv $(MUTANT23_COPY)
	$(call sim_run,mutant23_tb,$(SIM_CELLS) $(MUTANT23_RTL) $(MUTANT23_COPY) $< $(MUTANT23_PLUSARGS),$(MUTANT23_BUILD)/mutant23.log)
	grep -q '^MUTANT23 PASS' $(MUTANT23_BUILD)/mutant23.log
