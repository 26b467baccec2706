FINAL_GDS ?= $(FLOW_BUILD)/6_final.gds

PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: check-topmetal2

check-topmetal2:
	$(PYTHON_EXE) checks/topmetal2.py --gds $(FINAL_GDS) --top $(TOP) --report $(FLOW_BUILD)/reports/check_topmetal2.txt

# The kit's antenna deck made stricter: a diode protects a gate only from
# the layer on which it joins the gate's net. About half an hour on the chip.
ANTENNA_DECKS ?= $(PDK_DIR)/libs.tech/klayout/tech/drc/rule_decks

.PHONY: check-antenna-strict

check-antenna-strict:
	$(PYTHON_EXE) checks/antenna_strict.py --gds $(FINAL_GDS) --top $(TOP) --decks $(ANTENNA_DECKS) --klayout $(KLAYOUT) \
	  --work $(FLOW_BUILD)/antenna_strict --report $(FLOW_BUILD)/reports/check_antenna_strict.txt
