# ECO 1: layout revision 2, made in metal on L15's spare cells
ECO1 := eco1
ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/eco1
ECO1_CONFIG := signoff/varberga_oam_eco1.toml

.PHONY: eco1-source eco1-synth eco1-bench

# the patched copy of rtl, model, bench and cases, redone when any input changed
eco1-source:
	$(PYTHON) eco/copy.py --patches $(ECO1_PATCHES) --out $(ECO1_BUILD)

ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_BUILD)/design.json"))["files"]))' 2>/dev/null)

# the copy's synthesis, for the equivalence checks only
eco1-synth: eco1-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_BUILD)/synth RTL_FILES="$(ECO1_RTL_FILES)"

eco1-bench: eco1-source
	signoff run $(ECO1_CONFIG) --only design,bench

# the ECO's bench on the base rtl, where each new check must fail
eco1-base-source:
	$(PYTHON) eco/copy.py --patches $(ECO1_PATCHES) --out $(ECO1_BUILD)_base --skip rtl.patch

# the ECO stage on L15's routed database
ECO1_FLOW := $(ECO1_BUILD)/flow
ECO1_BASE := $(FLOW_BUILD)/5_droute
ECO1_SYNTH := $(ECO1_BUILD)/synth/$(TOP).v

# Scan is stitched in the layout only, so its enable is held and the chain
# tails are left out of the comparison.
ECO1_PATCH_ARGS := --hold pad_scan_en/p2c=0 --ignore 'pad_scan_out_*'

$(ECO1_FLOW)/eco_plan.sum: FORCE
	@mkdir -p $(ECO1_FLOW)/reports
	@sha256sum $(ECO1_BASE).v $(ECO1_BASE).def $(ECO1_SYNTH) flow/eco_patch.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The base must be release 1.5's layout, or the new masks would not fit the
# base layers already made.
$(ECO1_FLOW)/eco_plan.tcl: $(ECO1_FLOW)/eco_plan.sum
	$(MAKE) --no-print-directory check-release-1.5
	$(PYTHON) flow/eco_patch.py --layout $(ECO1_BASE).v --changed $(ECO1_SYNTH) --def $(ECO1_BASE).def \
	  --lib $(LIB_SLOW) $(ECO1_PATCH_ARGS) --tcl $@.new --report $(ECO1_FLOW)/reports/eco_plan.tsv \
	  > $(ECO1_FLOW)/eco_plan.log 2>&1 || { tail -20 $(ECO1_FLOW)/eco_plan.log; exit 1; }
	mv $@.new $@
	cat $(ECO1_FLOW)/eco_plan.log

$(ECO1_FLOW)/5_droute.sum: $(ECO1_FLOW)/eco_plan.tcl FORCE
	@sha256sum $(ECO1_FLOW)/eco_plan.tcl $(ECO1_BASE).def $(FLOW_SDC_FILES) flow/setup.tcl flow/late_setup.tcl \
	  flow/eco_route.tcl tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_FLOW)/5_droute.odb: private THREADS = 8
$(ECO1_FLOW)/5_droute.odb: $(ECO1_FLOW)/5_droute.sum
	$(FLOW_LATE_ENV) FLOW_REPORTS=$(ECO1_FLOW)/reports ECO_REPORTS=$(ECO1_FLOW)/reports ECO_BASE=$(ECO1_BASE) \
	  ECO_PLAN=$(ECO1_FLOW)/eco_plan.tcl ECO_OUT=$(ECO1_FLOW)/5_droute ECO_ROUTE_ARGS="$(PNR_ECO_ROUTE_ARGS)" \
	  $(PNR) flow/eco_route.tcl > $(ECO1_FLOW)/5_droute.log 2>&1 || { tail -20 $(ECO1_FLOW)/5_droute.log; exit 1; }
	grep -h 'Number of violations' $(ECO1_FLOW)/5_droute.log | tail -1 | sed 's/.*= *\([0-9]*\).*/router violations \1/' \
	  >> $(ECO1_FLOW)/reports/eco_checks.txt
	cat $(ECO1_FLOW)/reports/eco_checks.txt
	$(FLOW_ROUTE_CHECK) $(ECO1_FLOW)/reports/eco_checks.txt || { rm -f $@; exit 1; }

# the netlist comparison proves with z3, the one package beyond Python's own
Z3_VERSION := 5.5.0.0

.PHONY: eco1-plan eco1-route eco1-gds eco-python
eco-python:
	$(PYTHON) -c 'import z3' 2> /dev/null || $(PYTHON) -m pip install --quiet z3-solver==$(Z3_VERSION)
	$(PYTHON) -c 'import z3; print("z3", z3.get_version_string())'

eco1-plan: eco1-synth eco-python
	$(MAKE) --no-print-directory $(ECO1_FLOW)/eco_plan.tcl

eco1-route: eco1-plan
	$(MAKE) --no-print-directory $(ECO1_FLOW)/5_droute.odb

eco1-gds: eco1-route
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW) $(ECO1_FLOW)/6_final.gds

# the project's own checks on ECO 1's layout, as on L15's: the copy's bench,
# the copy's rtl for the unknown-state check, and the ECO's final netlist,
# database and GDS for the rest
ECO1_L15_FLOW := $(FLOW_BUILD)
ECO1_CHECK_VARS = FLOW_BUILD=$(ECO1_FLOW) FINAL_PLAN=$(ECO1_L15_FLOW)/floorplan_plan.tcl \
	CHECKS_BUILD=$(ECO1_BUILD)/checks POWER_BUILD=$(ECO1_BUILD)/checks/power BIST_BUILD=$(ECO1_BUILD)/checks/bist \
	SPARES_ARGS=--allow-used
ECO1_LAYOUT_CHECKS := check-bist check-skew check-utilization check-idle-power check-decap check-spares \
	check-topmetal2 check-antenna-strict
ECO1_LAYERS := 8/0 8/22 19/0 10/0 10/22 29/0 30/0 30/22 49/0 50/0 50/22 66/0 67/0 67/22

.PHONY: eco1-checks eco1-bench-assert eco1-bench-floor eco1-xprop eco1-scan eco1-digest

eco1-bench-assert: eco1-source
	$(PYTHON) $(ECO1_SRC)/tb/run_bench.py --build $(abspath $(ECO1_BUILD))/bench_assert

eco1-bench-floor: eco1-source
	$(PYTHON) $(ECO1_SRC)/tb/run_bench.py --build $(abspath $(ECO1_BUILD))/bench_floor --stage-bytes $(BENCH_FLOOR_BYTES)

eco1-xprop: eco1-source
	$(MAKE) --no-print-directory test-xprop TESTS_BUILD=$(ECO1_BUILD)/tests XPROP_RTL_FILES="$(ECO1_RTL_FILES)"

eco1-scan:
	$(MAKE) --no-print-directory test-scan TESTS_BUILD=$(ECO1_BUILD)/tests SCAN_NETLIST=$(ECO1_FLOW)/5_droute.v

# every layer that the ECO leaves is release 1.5's, cell by cell
eco1-digest:
	$(MAKE) --no-print-directory check-eco-digest ECO_GDS=$(ECO1_FLOW)/6_final.gds ECO_LAYERS="$(ECO1_LAYERS)"

eco1-checks: eco1-bench-assert eco1-bench-floor eco1-xprop eco1-scan eco1-digest
	$(MAKE) --no-print-directory -k $(ECO1_CHECK_VARS) $(ECO1_LAYOUT_CHECKS)

# revision 2's bench on revision 1's rtl, where every run that reads ID or
# sees an alarm event must fail, the five stamp runs alone too
ECO1_BASE_PASSING := workload reset_min
ECO1_STAMP_RUNS := stamp_tick_edges stamp_wrap stamp_both_directions stamp_held stamp_after_reset
ECO1_BASE_BENCH := $(abspath $(ECO1_BUILD))_base/bench

.PHONY: eco1-bench-base
eco1-bench-base: eco1-base-source
	$(PYTHON) $(ECO1_BUILD)_base/src/tb/run_bench.py --build $(ECO1_BASE_BENCH) > $(ECO1_BASE_BENCH).log 2>&1; \
	  test $$? -eq 1 || { echo "ECO1-BENCH-BASE FAIL the bench passed on revision 1"; exit 1; }
	$(PYTHON) $(ECO1_BUILD)_base/src/tb/run_bench.py --build $(ECO1_BASE_BENCH) --no-build $(ECO1_STAMP_RUNS) \
	  > $(ECO1_BASE_BENCH)_stamp.log 2>&1; test $$? -eq 1 || { echo "ECO1-BENCH-BASE FAIL a stamp run passed"; exit 1; }
	@passing=$$(awk '/^test=/ && / BENCH PASS/ { sub(/^test=/, "", $$1); sub(/,.*/, "", $$1); print $$1 }' \
	  $(ECO1_BASE_BENCH).log | sort | tr '\n' ' '); \
	  wanted=$$(echo $(ECO1_BASE_PASSING) | tr ' ' '\n' | sort | tr '\n' ' '); \
	  failing=$$(grep -c '^test=.*  FAIL' $(ECO1_BASE_BENCH).log); \
	  stamps=$$(grep -c '^test=.*  FAIL' $(ECO1_BASE_BENCH)_stamp.log); \
	  grep -h '^test=' $(ECO1_BASE_BENCH).log $(ECO1_BASE_BENCH)_stamp.log | cut -c1-60; \
	  if [ "$$passing" = "$$wanted" ] && [ "$$failing" = 10 ] && [ "$$stamps" = 5 ]; then \
	    echo "ECO1-BENCH-BASE PASS on revision 1 only $$passing pass, 10 runs and the 5 stamp runs alone fail"; \
	  else echo "ECO1-BENCH-BASE FAIL on revision 1 passing: $$passing, failing $$failing, stamp runs failing $$stamps"; \
	    exit 1; fi
