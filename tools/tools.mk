# tools
THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr -threads $(THREADS) -no_splash -exit
SIM ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad -threads $(THREADS) -no_splash -exit
STA ?= sta -no_splash -exit
KLAYOUT ?= klayout

# skew limits of laypnr's clock tree builder
# At 0.2 ns the builder held 375 ps back for routing and padded the branches
# with chains of buffers (CTS-0911 named about 0.42 ns as the limit that
# leaves room). With 0.45 ns the tree took 2,000 cells in place of 2,600 and
# the routed skew stayed within 0.33 ns of the 0.7 ns per domain
# (runs/cts.rst, runs K1 and K2, tree reports A1 and A2).
PNR_TREE_LIMITS ?= -max_skew 0.45 -may_skew 0.1

# laypnr's detailed router cures antennas with metal bridges alone under
# -bridge_antennas, so an ECO on spare cells adds no diode
PNR_ECO_ROUTE_ARGS ?= -bridge_antennas

# laypnr reads no Python, so odb scripts in Python run in OpenROAD on a DEF
PNR_PY ?= openroad -python -threads $(THREADS) -no_splash -exit

# kit
PDK_ROOT ?= /opt/pdk
PDK_DIR := $(PDK_ROOT)/ihp-sg13g2
STDCELL_DIR := $(PDK_DIR)/libs.ref/sg13g2_stdcell
IO_DIR := $(PDK_DIR)/libs.ref/sg13g2_io
SRAM_DIR := $(PDK_DIR)/libs.ref/sg13g2_sram
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# liberty by corner, macros last
LIB_SLOW := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
LIB_TYP := $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
LIB_FAST := $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# lef, technology first
LEF_TECH := $(STDCELL_DIR)/lef/sg13g2_tech.lef
LEF_STDCELL := $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
LEF_IO := $(IO_DIR)/lef/sg13g2_io.lef
LEF_SRAM := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
LEF_FILES := $(LEF_TECH) $(LEF_STDCELL) $(LEF_IO) $(LEF_SRAM)

# cell models for netlist simulation
VERILOG_CELLS := $(STDCELL_DIR)/verilog/sg13g2_stdcell.v $(IO_DIR)/verilog/sg13g2_io.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(m).v)

# pads are placed by hand, never by synthesis or repair
DONT_USE := sg13g2_IOPad*

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(SYNTH_SDC) \
	THREADS=$(THREADS) DONT_USE='$(DONT_USE)' RTL_FILES='$(RTL_FILES)' LIB_SLOW='$(LIB_SLOW)' LEF_FILES='$(LEF_FILES)' \
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/count.txt

# equivalence
# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real build folder with its inputs one level below.
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBS = $(subst $(space),$(comma)$(space),$(strip $(LIB_SLOW)))
EQ_CLOCKS = $(subst $(space),$(comma)$(space),clk frx_clk atx_clk)
EQ_WALL ?= 1800

define eq_job
sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(EQ_LIBS)|' -e 's|@CLOCKS@|$(EQ_CLOCKS)|' \
  -e 's|@WALL@|$(EQ_WALL)|' -e 's|@THREADS@|$(THREADS)|' $(1) > $(2)/job.yaml
cd $$(readlink -f $(2)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; test $$status -eq 0
endef

# the synthesized netlist against the rtl, guided by the stages of synthesis
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR := build/eqcheck

equivalence-run: $(EQ_NETLIST) tools/eqcheck.yaml $(RTL_FILES)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(TOP) --all-boxes $(foreach lib,$(LIB_SLOW),--lib $(lib)) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || \
	  { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(call eq_job,tools/eqcheck.yaml,$(EQ_DIR))

# a layout's netlist against the synthesized one, which the job above ties to
# the rtl
# The checker takes pads for boxes and compares them at their pins, so a
# port that the job holds is held behind its pad in the copy of the layout's
# netlist, and a pad input that the rtl ties but the layout wires up (a scan
# chain tail) is tied there too.
EQ_LAYOUT_NETLIST ?=
EQ_HELD_NETS ?=
EQ_HELD_PINS ?=
EQ_LAYOUT_DIR := build/eqcheck_layout

equivalence-layout: $(SYNTH_NETLIST) $(EQ_LAYOUT_NETLIST) tools/eqcheck_netlist.yaml tools/netlist_copy.py
	rm -rf $(EQ_LAYOUT_DIR) && mkdir -p $(EQ_LAYOUT_DIR)/in
	cp $(SYNTH_NETLIST) $(EQ_LAYOUT_DIR)/in/golden.v
	$(PYTHON) tools/netlist_copy.py $(EQ_LAYOUT_NETLIST) $(EQ_LAYOUT_DIR)/in/net.v \
	  --hold-net $(EQ_HELD_NETS) --hold-pin $(EQ_HELD_PINS)
	$(call eq_job,tools/eqcheck_netlist.yaml,$(EQ_LAYOUT_DIR))

tools-present:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQCHECK)) \
	  $(firstword $(OPENROAD)) $(firstword $(KLAYOUT)); do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done
