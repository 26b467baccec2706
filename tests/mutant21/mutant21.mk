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

# the chip testbench's store_forward run with the same mutation in one
# receive port, atx as drawn and frx as well; each must fail and the copy
# without the mutation must pass
MUTANT21_CHIP_BUILD := $(TESTS_BUILD)/mutant21_chip
MUTANT21_CHIP := $(PYTHON) tests/mutant21/chip_bench.py --threads $(THREADS)

.PHONY: test-mutant21-chip test-mutant21-pairs

test-mutant21-chip: tests/mutant21/chip_bench.py tests/mutant21/mutate.py $(RTL_FILES) tests/cases/store_forward/frx.hex
	$(MUTANT21_CHIP) --plain --build $(MUTANT21_CHIP_BUILD)/plain > $(MUTANT21_CHIP_BUILD).plain.log 2>&1 || \
	  { tail -20 $(MUTANT21_CHIP_BUILD).plain.log; echo "MUTANT21-CHIP FAIL unchanged copy"; exit 1; }
	for port in atx frx; do \
	  $(MUTANT21_CHIP) --port $$port $(if $(filter 0,$(MUTANT21_MUTATE)),--plain) \
	    --build $(MUTANT21_CHIP_BUILD)/$$port > $(MUTANT21_CHIP_BUILD).$$port.log 2>&1; status=$$?; \
	  tail -4 $(MUTANT21_CHIP_BUILD).$$port.log; \
	  test $$status -eq 1 || { echo "MUTANT21-CHIP FAIL $$port: the run did not fail on the mutation (exit $$status)"; exit 1; }; \
	done
	@echo "MUTANT21-CHIP PASS store_forward fails with the mutation in atx and in frx, and passes without it"

# the mutation moved to every pair of both ports, run by hand
MUTANT21_PAIRS ?= $(shell seq 0 31)
MUTANT21_JOBS ?= 3

test-mutant21-pairs: tests/mutant21/chip_bench.py tests/mutant21/mutate.py
	mkdir -p $(MUTANT21_CHIP_BUILD)
	for port in atx frx; do for pair in $(MUTANT21_PAIRS); do echo $$port $$pair; done; done | \
	  xargs -P $(MUTANT21_JOBS) -n 2 sh -c '$(MUTANT21_CHIP) --port $$0 --pair $$1 \
	    --build $(MUTANT21_CHIP_BUILD)/$$0_$$1 > $(MUTANT21_CHIP_BUILD).$$0_$$1.log 2>&1; \
	    echo "$$0 pair $$1 exit $$?"; rm -rf $(MUTANT21_CHIP_BUILD)/$$0_$$1/obj' | sort -k3n | tee $(MUTANT21_CHIP_BUILD).pairs.txt
	! grep -v ' exit 1$$' $(MUTANT21_CHIP_BUILD).pairs.txt
	@echo "MUTANT21-PAIRS PASS store_forward fails with the mutation at each of the listed pairs of atx and frx"
