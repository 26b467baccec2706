FINAL_ODB ?= $(FLOW_BUILD)/5_droute.odb
FINAL_DEF ?= $(FLOW_BUILD)/5_droute.def
FINAL_NETLIST ?= $(FLOW_BUILD)/5_droute.v
FINAL_GDS ?= $(FLOW_BUILD)/6_final.gds

SPARE_MAP ?= $(FLOW_BUILD)/reports/spare_map.csv
SPARES_ARGS ?=

.PHONY: check-spares check-decap

check-spares:
	$(PYTHON) checks/spares.py --def $(FINAL_DEF) --lef $(LEF_FILES) --map $(SPARE_MAP) $(SPARES_ARGS) \
		--report $(FLOW_BUILD)/reports/check_spares.txt

check-decap:
	$(PYTHON) checks/decap.py --def $(FINAL_DEF) --lef $(LEF_FILES) --report $(FLOW_BUILD)/reports/check_decap.txt
