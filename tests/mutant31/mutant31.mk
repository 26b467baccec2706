# sign-off mutant 31 at the outputs of the receive user-cell fifo
# MUTANT31_MUTATE=0 builds the copy without the mutation, so that the gaps
# in the hand-off show nothing and the test must fail.
MUTANT31_BUILD := $(TESTS_BUILD)/mutant31
MUTANT31_MUTATE ?= 1
MUTANT31_PLUSARGS ?=
MUTANT31_RTL := rtl/oam_pkg.sv rtl/direction_pkg.sv rtl/mbist_collar.sv rtl/sram_256x16.sv rtl/user_fifo.sv \
	rtl/cell_builder.sv rtl/egress_select.sv
MUTANT31_COPY := $(MUTANT31_BUILD)/user_fifo_mutant31.sv

.PHONY: test-mutant31

test-mutant31: SIM_LIMIT = 60
test-mutant31: tests/mutant31/mutant31_tb.sv tests/mutant31/mutate.py tools/sim.mk $(MUTANT31_RTL)
	mkdir -p $(MUTANT31_BUILD)
	$(PYTHON) tests/mutant31/mutate.py $(if $(filter 0,$(MUTANT31_MUTATE)),--plain) rtl/user_fifo.sv $(MUTANT31_COPY)
	$(call sim_run,mutant31_tb,$(SIM_CELLS) $(MUTANT31_RTL) $(MUTANT31_COPY) $< $(MUTANT31_PLUSARGS),$(MUTANT31_BUILD)/mutant31.log)
	grep -q '^MUTANT31 PASS' $(MUTANT31_BUILD)/mutant31.log
