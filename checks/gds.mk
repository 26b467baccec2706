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

# The merged GDS against an earlier one, such as a release's: every
# difference must lie on the bond pads' own layers (Passiv and the cuts
# Via2 to TopVia2) and inside the 84 bond-pad boxes, dfpad of GDS_BEFORE.
GDS_BEFORE ?=
GDS_XOR_LAYERS := 9/0,29/0,49/0,66/0,125/0,133/0
GDS_XOR_ARGS = --top $(TOP) --allow $(GDS_XOR_LAYERS) --boxes 41/0 --box-count 84

.PHONY: check-gds-xor check-gds-xor-moved

check-gds-xor:
	test -n "$(GDS_BEFORE)" || { echo "check-gds-xor: GDS_BEFORE is not set"; exit 1; }
	$(PYTHON_EXE) checks/gds_xor.py --before $(GDS_BEFORE) --after $(FINAL_GDS) $(GDS_XOR_ARGS) \
	  --report $(FLOW_BUILD)/reports/check_gds_xor.txt

# the same comparison against a copy with one core wire moved by 1 um, which
# must fail on that wire
check-gds-xor-moved:
	mkdir -p $(FLOW_BUILD)/reports
	$(PYTHON_EXE) checks/gds_moved_copy.py --gds $(FINAL_GDS) --top $(TOP) --layer 10/0 --out $(FLOW_BUILD)/moved.gds
	if $(PYTHON_EXE) checks/gds_xor.py --before $(FINAL_GDS) --after $(FLOW_BUILD)/moved.gds $(GDS_XOR_ARGS) \
	  --report $(FLOW_BUILD)/reports/check_gds_xor_moved.txt; then echo "check-gds-xor-moved: the moved wire passed"; exit 1; fi
	grep -q 'layer 10/0: .* differences outside the boxes' $(FLOW_BUILD)/reports/check_gds_xor_moved.txt
	rm -f $(FLOW_BUILD)/moved.gds
