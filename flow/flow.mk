FLOW_DIR := flow
FLOW_BUILD := build/flow
FLOW_TOP ?= varberga_oam
FLOW_NETLIST ?= build/synth/$(FLOW_TOP).v
FLOW_SDC ?= constraints/$(FLOW_TOP).sdc
FLOW_SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc)
PYTHON ?= python3

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_TOP=$(FLOW_TOP) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOW_PLAN=$(FLOW_BUILD)/floorplan_plan.tcl FLOW_REPORTS=$(FLOW_BUILD)/reports \
	LEF_FILES="$(LEF_FILES)" LIB_SLOW="$(LIB_SLOW)" PLATFORM_DIR=$(PLATFORM_DIR)

# a stage reruns only when the content of its inputs changed
define input_sum
	@mkdir -p $(FLOW_BUILD)/reports
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC_FILES) $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/pad_order.csv \
	$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pdn.tcl

$(FLOW_BUILD)/1_floorplan.sum: $(FLOW_NETLIST) FORCE
	$(call input_sum,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_BUILD)/2_1_gplace.sum: $(FLOW_BUILD)/1_floorplan.odb FORCE
	$(call input_sum,$(FLOW_BUILD)/1_floorplan.def $(FLOW_SDC_FILES) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/global_place.tcl)

$(FLOW_BUILD)/2_2_scan.sum: $(FLOW_BUILD)/2_1_gplace.odb FORCE
	$(call input_sum,$(FLOW_BUILD)/2_1_gplace.def $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan_stitch.tcl)

$(FLOW_BUILD)/2_3_resize.sum: $(FLOW_BUILD)/2_2_scan.odb FORCE
	$(call input_sum,$(FLOW_BUILD)/2_2_scan.def $(FLOW_SDC_FILES) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/resize.tcl \
		$(FLOW_DIR)/spares.tcl $(FLOW_DIR)/fanout_trees.tcl $(FLOW_DIR)/transmit_ports.tcl)

$(FLOW_BUILD)/2_4_dplace.sum: $(FLOW_BUILD)/2_3_resize.odb FORCE
	$(call input_sum,$(FLOW_BUILD)/2_3_resize.def $(FLOW_SDC_FILES) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/detail_place.tcl)

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sum
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(FLOW_NETLIST) --lef $(LEF_FILES) \
		--pads $(FLOW_DIR)/pad_order.csv --tcl $(FLOW_BUILD)/floorplan_plan.tcl \
		--report $(FLOW_BUILD)/reports/floorplan.txt
	$(FLOW_ENV) FLOW_OUT=$(FLOW_BUILD)/1_floorplan $(PNR) $(FLOW_DIR)/floorplan.tcl \
		> $(FLOW_BUILD)/1_floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/1_floorplan.log; exit 1)

$(FLOW_BUILD)/2_1_gplace.odb: $(FLOW_BUILD)/2_1_gplace.sum
	$(FLOW_ENV) FLOW_IN=$(FLOW_BUILD)/1_floorplan FLOW_OUT=$(FLOW_BUILD)/2_1_gplace \
		$(PNR) $(FLOW_DIR)/global_place.tcl > $(FLOW_BUILD)/2_1_gplace.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/2_1_gplace.log; exit 1)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_2_scan.sum
	$(FLOW_ENV) FLOW_IN=$(FLOW_BUILD)/2_1_gplace FLOW_OUT=$(FLOW_BUILD)/2_2_scan \
		$(PNR) $(FLOW_DIR)/scan_stitch.tcl > $(FLOW_BUILD)/2_2_scan.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/2_2_scan.log; exit 1)

$(FLOW_BUILD)/2_3_resize.odb: $(FLOW_BUILD)/2_3_resize.sum
	$(FLOW_ENV) FLOW_IN=$(FLOW_BUILD)/2_2_scan FLOW_OUT=$(FLOW_BUILD)/2_3_resize \
		$(PNR) $(FLOW_DIR)/resize.tcl > $(FLOW_BUILD)/2_3_resize.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/2_3_resize.log; exit 1)

$(FLOW_BUILD)/2_4_dplace.odb: $(FLOW_BUILD)/2_4_dplace.sum
	$(FLOW_ENV) FLOW_IN=$(FLOW_BUILD)/2_3_resize FLOW_OUT=$(FLOW_BUILD)/2_4_dplace \
		$(PNR) $(FLOW_DIR)/detail_place.tcl > $(FLOW_BUILD)/2_4_dplace.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/2_4_dplace.log; exit 1)

# placed timing of every mode, one corner a session
FLOW_MODES := func mbist shift capture
FLOW_LIBS_slow = $(LIB_SLOW)
FLOW_LIBS_fast = $(LIB_FAST)

$(FLOW_BUILD)/reports/placed_summary_%.txt: $(FLOW_BUILD)/2_4_dplace.odb $(FLOW_SDC_FILES) $(FLOW_DIR)/setup.tcl \
		$(FLOW_DIR)/report_placed.tcl
	$(FLOW_ENV) FLOW_IN=$(FLOW_BUILD)/2_4_dplace FLOW_CORNER=$* FLOW_CORNER_LIBS="$(FLOW_LIBS_$*)" \
		FLOW_MODES="$(FLOW_MODES)" FLOW_SDC_DIR=$(dir $(FLOW_SDC)) \
		$(PNR) $(FLOW_DIR)/report_placed.tcl > $(FLOW_BUILD)/2_5_report_$*.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/2_5_report_$*.log; exit 1)
	cat $@

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/2_4_dplace.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(FLOW_BUILD)/2_4_dplace FLOW_OUT=$@ LEF_FILES="$(LEF_FILES)" \
		$(OPENROAD) $(FLOW_DIR)/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/picture.log; exit 1)

.PHONY: flow-floorplan flow-place flow-report flow-picture flow-check FORCE
flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-place: $(FLOW_BUILD)/2_4_dplace.odb flow-report
flow-report: $(FLOW_BUILD)/reports/placed_summary_slow.txt $(FLOW_BUILD)/reports/placed_summary_fast.txt
flow-picture: $(FLOW_BUILD)/placed.png

flow-check: $(FLOW_BUILD)/2_4_dplace.odb
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(FLOW_BUILD)/2_4_dplace.def \
		--plan $(FLOW_BUILD)/floorplan_plan.tcl --pads $(FLOW_DIR)/pad_order.csv \
		--setup $(FLOW_DIR)/setup.tcl --lef $(LEF_FILES)

FORCE:

# clock tree and routing
$(FLOW_BUILD)/3_cts.odb $(FLOW_BUILD)/4_groute.odb $(FLOW_BUILD)/5_droute.odb $(FLOW_BUILD)/reports/cts_summary_%.txt \
	$(FLOW_BUILD)/reports/groute_summary_%.txt: private THREADS = 8

FLOW_LATE_ENV = $(FLOW_ENV) LIB_FAST="$(LIB_FAST)" FLOW_TREE_LIMITS="$(PNR_TREE_LIMITS)"

$(FLOW_BUILD)/3_cts.sum: $(FLOW_BUILD)/2_4_dplace.odb FORCE
	$(call input_sum,$(FLOW_BUILD)/2_4_dplace.def $(FLOW_SDC_FILES) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/late_setup.tcl $(FLOW_DIR)/cts.tcl \
		$(FLOW_DIR)/transmit_leaves.tcl $(FLOW_DIR)/clock_branches.tcl tools/tools.mk)

$(FLOW_BUILD)/3_cts.odb: $(FLOW_BUILD)/3_cts.sum
	$(FLOW_LATE_ENV) FLOW_IN=$(FLOW_BUILD)/2_4_dplace FLOW_OUT=$(FLOW_BUILD)/3_cts \
		$(PNR) $(FLOW_DIR)/cts.tcl > $(FLOW_BUILD)/3_cts.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/3_cts.log; exit 1)

# timing of every mode after a late stage, one corner a session
define stage_report
$(FLOW_BUILD)/reports/$(1)_summary_%.txt: $(FLOW_BUILD)/$(2).odb $(FLOW_SDC_FILES) $(FLOW_DIR)/setup.tcl \
		$(FLOW_DIR)/late_setup.tcl $(FLOW_DIR)/report_stage.tcl
	$$(FLOW_LATE_ENV) FLOW_IN=$(FLOW_BUILD)/$(2) FLOW_STAGE=$(1) FLOW_CORNER=$$* FLOW_CORNER_LIBS="$$(FLOW_LIBS_$$*)" \
		FLOW_MODES="$$(FLOW_MODES)" FLOW_SDC_DIR=$$(dir $$(FLOW_SDC)) \
		$$(PNR) $$(FLOW_DIR)/report_stage.tcl > $(FLOW_BUILD)/$(2)_report_$$*.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/$(2)_report_$$*.log; exit 1)
	cat $$@
endef
$(eval $(call stage_report,cts,3_cts))
$(eval $(call stage_report,groute,4_groute))

$(FLOW_BUILD)/4_groute.sum: $(FLOW_BUILD)/3_cts.odb FORCE
	$(call input_sum,$(FLOW_BUILD)/3_cts.def $(FLOW_SDC_FILES) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/late_setup.tcl $(FLOW_DIR)/global_route.tcl)

$(FLOW_BUILD)/4_groute.odb: $(FLOW_BUILD)/4_groute.sum
	$(FLOW_LATE_ENV) FLOW_IN=$(FLOW_BUILD)/3_cts FLOW_OUT=$(FLOW_BUILD)/4_groute \
		$(PNR) $(FLOW_DIR)/global_route.tcl > $(FLOW_BUILD)/4_groute.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/4_groute.log; exit 1)
	grep -h -A8 'Final congestion report' $(FLOW_BUILD)/4_groute.log | tail -9
	$(FLOW_OVERFLOW_CHECK) $(FLOW_BUILD)/4_groute.log || { rm -f $@; exit 1; }

# The global route must end with no overflow on any layer, counted on the
# last congestion report of the log, before detailed routing starts.
FLOW_OVERFLOW_CHECK = awk '/Final congestion report/ { found = 1 } found && /^Total/ { overflow = $$NF; found = 0 } \
	END { if (overflow == "") { print "global route: no congestion report"; exit 1 } \
	if (overflow != 0) { print "global route: overflow " overflow; exit 1 } print "global route: no overflow" }'

# a routed layout has no router violation or antenna violation
FLOW_ROUTE_CHECK = awk '{ count[$$1] = $$NF } END { if (!("antenna" in count) || !("router" in count)) \
	{ print "detailed route: checks incomplete"; exit 1 } for (name in count) if (count[name] != 0) \
	{ print "detailed route: " name " " count[name]; exit 1 } print "detailed route: clean" }'

$(FLOW_BUILD)/5_droute.sum: $(FLOW_BUILD)/4_groute.odb FORCE
	$(call input_sum,$(FLOW_BUILD)/4_groute.def $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/late_setup.tcl $(FLOW_DIR)/detail_route.tcl)

$(FLOW_BUILD)/5_droute.odb: $(FLOW_BUILD)/5_droute.sum
	$(FLOW_LATE_ENV) FLOW_IN=$(FLOW_BUILD)/4_groute FLOW_OUT=$(FLOW_BUILD)/5_droute \
		$(PNR) $(FLOW_DIR)/detail_route.tcl > $(FLOW_BUILD)/5_droute.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/5_droute.log; exit 1)
	grep -h 'Number of violations' $(FLOW_BUILD)/5_droute.log | tail -1 | sed 's/.*= *\([0-9]*\).*/router violations \1/' \
		>> $(FLOW_BUILD)/reports/droute_checks.txt
	cat $(FLOW_BUILD)/reports/droute_checks.txt
	$(FLOW_ROUTE_CHECK) $(FLOW_BUILD)/reports/droute_checks.txt || { rm -f $@; exit 1; }

.PHONY: flow-cts flow-groute flow-droute
flow-cts: $(FLOW_BUILD)/3_cts.odb $(FLOW_BUILD)/reports/cts_summary_slow.txt $(FLOW_BUILD)/reports/cts_summary_fast.txt
flow-groute: $(FLOW_BUILD)/4_groute.odb $(FLOW_BUILD)/reports/groute_summary_slow.txt \
	$(FLOW_BUILD)/reports/groute_summary_fast.txt
flow-droute: $(FLOW_BUILD)/5_droute.odb

# gds merge
FLOW_GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
	$(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

$(FLOW_BUILD)/6_final.gds: private THREADS = 8

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/5_droute.def $(FLOW_DIR)/gds.py
	PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_DIR)/libs.tech/klayout QT_QPA_PLATFORM=offscreen \
		GDS_DEF=$(FLOW_BUILD)/5_droute.def GDS_OUT=$@ GDS_PNG=$(FLOW_BUILD)/6_final.png GDS_THREADS=$(THREADS) \
		GDS_FILES="$(FLOW_GDS_CELLS)" \
		LEF_FILES="$(LEF_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(KLAYOUT) -n sg13g2 -zz -r $(FLOW_DIR)/gds.py > $(FLOW_BUILD)/6_gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/6_gds.log; rm -f $@; exit 1; }
	grep -q 'wrote $(FLOW_BUILD)/6_final.png' $(FLOW_BUILD)/6_gds.log || { tail -20 $(FLOW_BUILD)/6_gds.log; rm -f $@; exit 1; }
	grep -h -E 'bond pads|seal ring|fill in|wrote' $(FLOW_BUILD)/6_gds.log

.PHONY: flow-gds
flow-gds: $(FLOW_BUILD)/6_final.gds
