# sign-off mutant 21 shown at the outputs of the receive ingress unit
# MUTANT21_MUTATE=0 builds the copy without the mutation, so that the test
# must fail with both copies equal.
MUTANT21_BUILD := $(TESTS_BUILD)/mutant21
MUTANT21_MUTATE ?= 1
MUTANT21_RTL := rtl/oam_pkg.sv rtl/reset_mux.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/clock_gate.sv \
	rtl/port_ingress.sv
MUTANT21_COPY := $(MUTANT21_BUILD)/port_ingress_mutant21.sv

.PHONY: test-mutant21

test-mutant21: SIM_LIMIT = 120
test-mutant21: tests/mutant21/mutant21_tb.sv tests/mutant21/ingress_collector.sv tests/mutant21/mutate.py \
	tools/sim.mk $(MUTANT21_RTL)
	mkdir -p $(MUTANT21_BUILD)
	$(PYTHON) tests/mutant21/mutate.py $(if $(filter 0,$(MUTANT21_MUTATE)),--plain) rtl/port_ingress.sv $(MUTANT21_COPY)
	$(call sim_run,mutant21_tb,$(SIM_CELLS) $(MUTANT21_RTL) $(MUTANT21_COPY) tests/mutant21/ingress_collector.sv $<,$(MUTANT21_BUILD)/mutant21.log)
	grep -q '^MUTANT21 PASS' $(MUTANT21_BUILD)/mutant21.log
