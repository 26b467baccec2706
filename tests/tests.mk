include tools/sim.mk

TESTS_BUILD := build/tests

.PHONY: tests test-xprop test-scan

tests: test-xprop test-scan test-mutant21 test-mutant21-chip test-mutant18 test-mutant23 test-mutant24 test-mutant31

# no output unknown after a reset of minimum length
XPROP_RTL_FILES ?= $(RTL_FILES)

test-xprop: tests/xprop/xprop_tb.sv tools/sim.mk $(XPROP_RTL_FILES)
	mkdir -p $(TESTS_BUILD)/xprop
	$(call sim_run,xprop_tb,$(SIM_CELLS) $(XPROP_RTL_FILES) $<,$(TESTS_BUILD)/xprop/xprop.log)
	grep -qx 'XPROP PASS' $(TESTS_BUILD)/xprop/xprop.log

# every scan chain of the placed netlist shifts a pattern end to end
# The lengths can be taken from another netlist than the one simulated, so
# that a cut chain is seen failing in simulation and not only in the trace.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_LENGTHS_FROM ?= $(SCAN_NETLIST)
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt

test-scan: tests/scan/scan_shift_tb.sv tests/scan/scan_chains.py tools/sim.mk flow-place
	mkdir -p $(TESTS_BUILD)/scan
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_LENGTHS_FROM) --report $(SCAN_REPORT) \
	  --plusargs $(TESTS_BUILD)/scan/chains.f
	$(call sim_run,scan_shift_tb,$(SIM_CELLS) $(SCAN_NETLIST) $< -f $(TESTS_BUILD)/scan/chains.f,$(TESTS_BUILD)/scan/scan.log)
	grep -qx 'SCAN PASS' $(TESTS_BUILD)/scan/scan.log
include tests/mutant21/mutant21.mk
include tests/mutant18/mutant18.mk
include tests/mutant23/mutant23.mk
include tests/mutant24/mutant24.mk
include tests/mutant31/mutant31.mk
