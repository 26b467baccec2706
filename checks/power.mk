FINAL_ODB ?= $(FLOW_BUILD)/5_droute.odb
FINAL_DEF ?= $(FLOW_BUILD)/5_droute.def
FINAL_NETLIST ?= $(FLOW_BUILD)/5_droute.v
FINAL_GDS ?= $(FLOW_BUILD)/6_final.gds

POWER_BUILD ?= build/checks/power
POWER_SDC ?= constraints/func.sdc
POWER_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
POWER_SIM_FILES = $(SIM_CELLS) $(FINAL_NETLIST) $(filter %_pkg.sv,$(RTL_FILES)) $(POWER_BENCH_FILES) tests/power/power_window.sv
POWER_MEASURE = LIB_TYP='$(LIB_TYP)' PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/idle_power.py measure \
	--odb $(FINAL_ODB) --sdc $(POWER_SDC) --pnr '$(PNR)' --out $(POWER_BUILD)

.PHONY: check-idle-power

# Both windows are simulated on the routed netlist with zero delay, and their
# activity is dumped only between the testbench's marks, because a dump of a
# whole run takes several gigabytes.
check-idle-power: private SIM_LIMIT = 3600
check-idle-power:
	@for file in $(FINAL_NETLIST) $(FINAL_ODB) $(POWER_BENCH_FILES) tests/cases/idle_production/control.hex; do \
	  test -f $$file || { echo "CHECK-IDLE-POWER FAIL missing $$file"; exit 1; }; done
	rm -rf $(POWER_BUILD) && mkdir -p $(POWER_BUILD)

	# full load, the load window of the workload run
	$(call sim_run,varberga_oam_tb,$(POWER_SIM_FILES) +test=workload +power_vcd=$(POWER_BUILD)/load.vcd \
	  +power_mark=0,$(POWER_BUILD)/load_sim.log) || { echo "CHECK-IDLE-POWER FAIL full-load simulation"; exit 1; }
	$(POWER_MEASURE) --kind load --log $(POWER_BUILD)/load_sim.log --vcd $(POWER_BUILD)/load.vcd
	rm -f $(POWER_BUILD)/load.vcd

	# idle cells only, two ticks at the production tick
	$(call sim_run,varberga_oam_tb,$(POWER_SIM_FILES) +test=idle_production \
	  +power_vcd=$(POWER_BUILD)/idle.vcd +power_mark=2,$(POWER_BUILD)/idle_sim.log) \
	  || { echo "CHECK-IDLE-POWER FAIL idle simulation"; exit 1; }
	$(POWER_MEASURE) --kind idle --log $(POWER_BUILD)/idle_sim.log --vcd $(POWER_BUILD)/idle.vcd
	rm -f $(POWER_BUILD)/idle.vcd

	$(PYTHON) checks/idle_power.py judge --load $(POWER_BUILD)/load_power.txt --idle $(POWER_BUILD)/idle_power.txt \
	  --report $(POWER_BUILD)/idle_power_report.txt

# The clock trees of the final layout level by level, with the wires that
# the skew check extracted and the cell power of the idle-power check. This
# is a reading for runs/cts.rst and judges nothing.
CLOCK_REPORT_BUILD ?= build/checks/clock_tree

.PHONY: report-clock-tree
report-clock-tree:
	@for file in $(FINAL_ODB) $(SKEW_BUILD)/final.spef $(POWER_BUILD)/load_power.txt.cells $(POWER_BUILD)/idle_power.txt.cells; do \
	  test -f $$file || { echo "REPORT-CLOCK-TREE FAIL missing $$file (run check-skew and check-idle-power first)"; exit 1; }; done
	mkdir -p $(CLOCK_REPORT_BUILD)
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(LIB_SLOW)" REPORT_DB=$(FINAL_ODB) \
	  REPORT_SPEF=$(SKEW_BUILD)/final.spef REPORT_SDC=constraints/func.sdc REPORT_OUT=$(CLOCK_REPORT_BUILD)/clock_tree.txt \
	  REPORT_CELLS=$(CLOCK_REPORT_BUILD)/clock_cells.tsv REPORT_LOAD_CELLS=$(POWER_BUILD)/load_power.txt.cells \
	  REPORT_IDLE_CELLS=$(POWER_BUILD)/idle_power.txt.cells $(PNR) checks/clock_report.tcl > $(CLOCK_REPORT_BUILD)/clock_tree.log 2>&1 \
	  || { tail -5 $(CLOCK_REPORT_BUILD)/clock_tree.log; exit 1; }
	grep -q 'CLOCK-REPORT written' $(CLOCK_REPORT_BUILD)/clock_tree.log || { tail -5 $(CLOCK_REPORT_BUILD)/clock_tree.log; exit 1; }
	cat $(CLOCK_REPORT_BUILD)/clock_tree.txt
