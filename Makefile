TOP := varberga_oam
SHELL := bash

PYTHON ?= python3

# sources in the order that the design description gives
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/oam_pkg.sv $(filter-out rtl/oam_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_SDC := constraints/func.sdc
MODE_SDC_FILES := $(addprefix constraints/,func.sdc mbist.sdc shift.sdc capture.sdc)
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

include tools/tools.mk

FLOW_SDC := constraints/func.sdc
-include flow/flow.mk

# the final layout, which the sign-off checks read
FINAL_ODB ?= $(FLOW_BUILD)/5_droute.odb
FINAL_DEF ?= $(FLOW_BUILD)/5_droute.def
FINAL_NETLIST ?= $(FLOW_BUILD)/5_droute.v
FINAL_GDS ?= $(FLOW_BUILD)/6_final.gds

PLACED_DEF ?= $(FLOW_BUILD)/2_4_dplace.def
PLACED_NETLIST ?= $(FLOW_BUILD)/2_4_dplace.v

include tests/tests.mk
include tb/bench.mk

# the project's own sign-off checks on the final layout
-include $(sort $(wildcard checks/*.mk))

# the layout starts from this checkout's synthesis
$(FLOW_BUILD)/1_floorplan.sum: $(SYNTH_NETLIST)

.PHONY: handoff signoff-checks check-scan flow-final tools-present synth equivalence equivalence-placed cases bench signoff early ci ci-bench ci-place ci-equivalence ci-early ci-floorplan

synth: $(SYNTH_NETLIST)

equivalence: equivalence-run

# Scan is stitched in the layout, so the shift enable is held at 0 and the
# chain tails are left out. The placed netlist is proved against the
# synthesized one, and that one against the rtl.
equivalence-placed: ci-place equivalence-run
	$(MAKE) equivalence-layout EQ_LAYOUT_NETLIST=$(PLACED_NETLIST) EQ_HELD_NETS=pad_scan_en/p2c=0 \
	  EQ_HELD_PINS='$(foreach bit,0 1 2 3,pad_scan_out_$(bit)/c2p=0)'

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

flow-final: flow-droute flow-gds

# The whole sign-off: the chip rebuilt to its merged GDS, the sign-off
# command, then the project's own checks on the same layout. Every part
# runs, and the target fails if any part failed.
SIGNOFF_CHECKS := bench-assert bench-floor test-xprop check-scan check-bist check-skew check-utilization check-idle-power \
	check-decap check-spares check-topmetal2 check-antenna-strict

signoff: flow-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

signoff-checks: $(SIGNOFF_CHECKS)

# hand-off views of the final layout, from the database that sign-off
# judges: GDS, LEF, netlist and the SDC of each mode in one session, Liberty
# and SPEF one corner a session
RELEASE ?= 1.9
HANDOFF_FLOW := $(FLOW_BUILD)
HANDOFF_ODB := $(HANDOFF_FLOW)/5_droute.odb
HANDOFF_DEF := $(HANDOFF_FLOW)/5_droute.def
HANDOFF_NETLIST := $(HANDOFF_FLOW)/5_droute.v
HANDOFF_GDS := $(HANDOFF_FLOW)/6_final.gds
HANDOFF_DIR ?= build/handoff/$(RELEASE)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture mbist
HANDOFF_LIBS_common = $(LIB_SLOW)
HANDOFF_LIBS_slow = $(LIB_SLOW)
HANDOFF_LIBS_typ = $(LIB_TYP)
HANDOFF_LIBS_fast = $(LIB_FAST)

HANDOFF_COMMON := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_BY_CORNER := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_COMMON) $(HANDOFF_BY_CORNER)
HANDOFF_INPUTS := $(HANDOFF_ODB) flow/handoff.tcl flow/setup.tcl flow/late_setup.tcl $(SDC_FILES)

# $(call handoff_session,CORNER,VIEWS)
define handoff_session
mkdir -p $(HANDOFF_DIR)
FLOW_DIR=$(FLOW_DIR) FLOW_TOP=$(TOP) FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_IN=$(basename $(HANDOFF_ODB)) \
HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_MODES="$(HANDOFF_MODES)" \
HANDOFF_SDC_DIR=$(dir $(FLOW_SDC)) $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/$(1).log; rm -f $(2); exit 1; }
grep -q 'handoff $(1) written' $(HANDOFF_DIR)/$(1).log || { tail -20 $(HANDOFF_DIR)/$(1).log; rm -f $(2); exit 1; }
endef

.PHONY: pad-table check-pad-table

handoff: check-pad-table $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > views.sha256
	sha256sum $(HANDOFF_DEF) $(HANDOFF_GDS) > $(HANDOFF_DIR)/layout.sha256
	ls -l $(HANDOFF_VIEWS)

# The hand-off netlist must be the flow's final netlist, which the BIST
# simulation reads, so a difference stops the hand-off.
$(HANDOFF_COMMON) &: $(HANDOFF_INPUTS)
	$(call handoff_session,common,$(HANDOFF_COMMON))
	cmp -s $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_NETLIST) \
	  || { echo "handoff: $(HANDOFF_DIR)/$(TOP).v differs from $(HANDOFF_NETLIST)"; rm -f $(HANDOFF_COMMON); exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_INPUTS)
	$(call handoff_session,$*,$(HANDOFF_DIR)/$(TOP)_$*.lib $(HANDOFF_DIR)/$(TOP)_$*.spef)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# pad table of the integration notes, from the pad order and the chip top
PAD_ORDER ?= $(FLOW_DIR)/pad_order.csv
PAD_TABLE_ARGS = --pads $(PAD_ORDER) --top rtl/$(TOP).sv --doc doc/integration.rst

pad-table:
	$(PYTHON) $(FLOW_DIR)/pad_table.py $(PAD_TABLE_ARGS) --write

check-pad-table:
	$(PYTHON) $(FLOW_DIR)/pad_table.py $(PAD_TABLE_ARGS) --check

# every scan chain of the routed netlist
check-scan:
	$(MAKE) test-scan SCAN_NETLIST=$(FINAL_NETLIST)

early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# what CI runs
ci: ci-bench bench-assert bench-floor ci-place ci-equivalence ci-early ci-floorplan tests

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

# the placed design must be fully constrained, legal and supplied
ci-place: flow-place
	mkdir -p build/ci
	PLACED_DEF=$(PLACED_DEF) SDC_FILES='$(MODE_SDC_FILES)' LEF_FILES='$(LEF_FILES)' LIB_SLOW='$(LIB_SLOW)' \
	$(PNR) .ci/placed.tcl > build/ci/placed.log 2>&1 || { tail -30 build/ci/placed.log; exit 1; }
	tail -1 build/ci/placed.log

ci-equivalence: equivalence-placed

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci-floorplan: ci-place
	$(MAKE) flow-check
