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
