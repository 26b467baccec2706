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
