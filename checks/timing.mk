FINAL_ODB ?= $(FLOW_BUILD)/5_droute.odb
FINAL_DEF ?= $(FLOW_BUILD)/5_droute.def
FINAL_NETLIST ?= $(FLOW_BUILD)/5_droute.v
FINAL_GDS ?= $(FLOW_BUILD)/6_final.gds
FINAL_PLAN ?= $(FLOW_BUILD)/floorplan_plan.tcl
CHECKS_BUILD ?= build/checks

# clock skew per domain
SKEW_BUILD = $(CHECKS_BUILD)/skew
SKEW_LIMIT ?= 0.7
SKEW_SDC ?= constraints/func.sdc
SKEW_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
SKEW_CORNERS := slow typ fast
SKEW_LIBS_slow = $(LIB_SLOW)
SKEW_LIBS_typ = $(LIB_TYP)
SKEW_LIBS_fast = $(LIB_FAST)
SKEW_ENV = SKEW_BUILD=$(SKEW_BUILD) FINAL_ODB=$(FINAL_ODB) SKEW_SDC=$(SKEW_SDC) SKEW_RULES=$(SKEW_RULES) \
	SKEW_LIMIT=$(SKEW_LIMIT) SKEW_CORNERS="$(SKEW_CORNERS)"

define skew_corner
	$(SKEW_ENV) SKEW_STEP=corner SKEW_CORNER=$(1) SKEW_LIBS="$(SKEW_LIBS_$(1))" $(PNR) checks/skew.tcl \
		> $(SKEW_BUILD)/$(1).log 2>&1 || { tail -5 $(SKEW_BUILD)/$(1).log; echo "CHECK-SKEW FAIL $(1) corner"; exit 1; }

endef

.PHONY: check-skew
check-skew:
	@test -f $(FINAL_ODB) || { echo "CHECK-SKEW FAIL no layout $(FINAL_ODB)"; exit 1; }
	rm -rf $(SKEW_BUILD) && mkdir -p $(SKEW_BUILD)
	$(SKEW_ENV) SKEW_STEP=extract $(PNR) checks/skew.tcl > $(SKEW_BUILD)/extract.log 2>&1 \
		|| { tail -5 $(SKEW_BUILD)/extract.log; echo "CHECK-SKEW FAIL extraction"; exit 1; }
	$(foreach corner,$(SKEW_CORNERS),$(call skew_corner,$(corner)))
	$(SKEW_ENV) SKEW_STEP=summary tclsh checks/skew.tcl

# utilization and core shape
UTILIZATION_BUILD = $(CHECKS_BUILD)/utilization

.PHONY: check-utilization
check-utilization:
	@test -f $(FINAL_DEF) || { echo "CHECK-UTILIZATION FAIL no layout $(FINAL_DEF)"; exit 1; }
	@test -f $(FINAL_PLAN) || { echo "CHECK-UTILIZATION FAIL no floorplan $(FINAL_PLAN)"; exit 1; }
	mkdir -p $(UTILIZATION_BUILD)
	$(PYTHON) checks/utilization.py --def $(FINAL_DEF) --plan $(FINAL_PLAN) --lef $(LEF_FILES) \
		--report $(UTILIZATION_BUILD)/utilization.rpt
