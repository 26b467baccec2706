FINAL_GDS ?= $(FLOW_BUILD)/6_final.gds

PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: check-topmetal2

check-topmetal2:
	$(PYTHON_EXE) checks/topmetal2.py --gds $(FINAL_GDS) --top $(TOP) --report $(FLOW_BUILD)/reports/check_topmetal2.txt
