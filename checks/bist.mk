# memory BIST on the final netlist

FINAL_NETLIST ?= $(FLOW_BUILD)/5_droute.v
BIST_BUILD ?= build/checks/bist
BIST_FILES = +define+FUNCTIONAL $(SIM_CELLS) $(FINAL_NETLIST) tests/bist/bist_tb.sv $(BIST_SIM_ARGS)

# every run starts from unknown, unless arguments for the simulator set a start state
BIST_SIM_ARGS ?=

# done time of a clean run in core cycles from the mbist_start edge
BIST_DONE_CYCLES ?= 5695
BIST_DONE_MARGIN ?= 2

# the clean run takes extra plusargs, so that a fault can be put into it
BIST_CLEAN_ARGS ?=
BIST_STUCK_MACROS ?= 0 1 2 3 4 5 6 7 8 9

.PHONY: check-bist

check-bist: tests/bist/bist_tb.sv checks/bist.mk tools/sim.mk
	@test -f $(FINAL_NETLIST) || { echo "CHECK-BIST FAIL missing $(FINAL_NETLIST)"; exit 1; }
	rm -rf $(BIST_BUILD) && mkdir -p $(BIST_BUILD)
	@echo "netlist $(FINAL_NETLIST)" > $(BIST_BUILD)/report.txt
	@started=$$(date +%s); \
	  { $(call sim_run,bist_tb,$(BIST_FILES) +done_cycles=$(BIST_DONE_CYCLES) +done_margin=$(BIST_DONE_MARGIN) \
	    $(BIST_CLEAN_ARGS),$(BIST_BUILD)/clean.log); } > /dev/null; status=$$?; \
	  result=$$(grep -h '^BIST \(PASS\|FAIL\)' $(BIST_BUILD)/clean.log || echo "BIST FAIL no result line"); \
	  [ $$status = 0 ] || result="BIST FAIL simulator exit $$status"; \
	  echo "clean: $$result, $$(( $$(date +%s) - started )) s" >> $(BIST_BUILD)/report.txt
	@for macro in $(BIST_STUCK_MACROS); do \
	  started=$$(date +%s); \
	  { $(call sim_run,bist_tb,$(BIST_FILES) +stuck_macro=$$macro +stuck_value=$$(( macro % 2 )) +expect_fail=1,$(BIST_BUILD)/stuck_$$macro.log); } > /dev/null; status=$$?; \
	  result=$$(grep -h '^BIST \(PASS\|FAIL\)' $(BIST_BUILD)/stuck_$$macro.log || echo "BIST FAIL no result line"); \
	  [ $$status = 0 ] || result="BIST FAIL simulator exit $$status"; \
	  echo "stuck $$macro: $$result, $$(( $$(date +%s) - started )) s" >> $(BIST_BUILD)/report.txt; \
	done
	@cat $(BIST_BUILD)/report.txt
	@clean=$$(grep -c '^clean: BIST PASS' $(BIST_BUILD)/report.txt); \
	  caught=$$(grep -c '^stuck [0-9]*: BIST PASS' $(BIST_BUILD)/report.txt); \
	  wanted=$(words $(BIST_STUCK_MACROS)); \
	  cycles=$$(sed -n 's/^FIGURE bist_done_cycles //p' $(BIST_BUILD)/clean.log); \
	  fail=$$(sed -n 's/^mbist_done . mbist_fail //p' $(BIST_BUILD)/clean.log); \
	  if [ "$$clean" = 1 ] && [ "$$caught" = "$$wanted" ] && [ "$$wanted" -gt 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  line="CHECK-BIST $$verdict clean run done after $${cycles:-no} cycles with mbist_fail $${fail:-unknown},"; \
	  line="$$line stuck bit caught in $$caught of $$wanted macros"; \
	  echo "$$line" | tee -a $(BIST_BUILD)/report.txt; \
	  test $$verdict = PASS
