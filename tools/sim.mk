# simulation of the project's own tests

# the cell models, with the primitives that they instantiate
SIM_CELLS := $(STDCELL_DIR)/verilog/sg13g2_udp.v $(VERILOG_CELLS)
SIM_LIMIT ?= 900

# $(call sim_run,TOP,FILES AND ARGUMENTS,LOG), four states and zero delay
define sim_run
timeout $(SIM_LIMIT) $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps -nospecify --top $(1) $(2) > $(3) 2>&1; \
  status=$$?; tail -12 $(3); test $$status -eq 0
endef
