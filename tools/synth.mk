# synthesis

SYNTH_DIR = build/synth
# the 1.6 GHz grade's constraints, which read the specification's
SYNTH_SDC = constraints/spey_dpc_1600_func.sdc
ifeq ($(origin SYNTH_FILES),undefined)
SYNTH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
SYNTH_KIT = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*) \
            $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
            $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7*.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
            $(FLOW_HOME)/platforms/asap7/setRC.tcl
SYNTH_ACTIVITY = $(SYNTH_DIR)/activity/workload_ports.vcd
SYNTH_INPUTS = $(SYNTH_FILES) $(SYNTH_SCRIPT) $(SYNTH_ACTIVITY) $(wildcard constraints/spey_dpc_*.sdc) $(SYNTH_KIT)

# Sum the inputs on every call but rewrite the stamp only when a sum differs, so that a new date
# alone (a checkout, a touch) starts no synthesis. Each call sums into a file of its own and only a
# renaming replaces the stamp, so that two makes at once (the routed checks in CI) cannot clash.
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_ACTIVITY) FORCE
	@mkdir -p $(@D)
	@test -n "$(SYNTH_FILES)" || { echo "synthesis: no RTL files (design.json)"; exit 1; }
	@new=$@.new.$$$$; { sha256sum $(SYNTH_INPUTS) \
	  && printf 'version %s\nfiles %s\n' "$(SYNTH_VERSION)" "$(SYNTH_FILES)"; } > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "synthesis: inputs changed"; fi

# Inline the shared file, so that the copy stands alone beside the netlist.
$(SYNTH_DIR)/spey_dpc.v $(SYNTH_DIR)/spey_dpc.sdc &: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: spey_dpc at the slow corner, $(SYNTH_THREADS) threads"
	rm -rf $(SYNTH_DIR)/spey_dpc.v $(SYNTH_DIR)/spey_dpc.sdc $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	printf '%s\n' $(SYNTH_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTH) $(SYNTH_DIR)/files.f $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_ACTIVITY) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_DIR)/spey_dpc.v; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/summary.txt
	{ echo "# $(SYNTH_SDC) with the files it reads inlined"; \
	  sed -e '/source .*spey_dpc_func.sdc/{r constraints/spey_dpc_func.sdc' -e 'd}' $(SYNTH_SDC) \
	    | sed -e '/source .*spey_dpc_common.sdc/{r constraints/spey_dpc_common.sdc' -e 'd}'; } \
	    > $(SYNTH_DIR)/spey_dpc.sdc

# The activity that synthesis prices power by: the ports of the RTL in the workload run, traced from
# reset to the end of its first full-load window, which the testbench reports
SYNTH_ACTIVITY_DIR = $(SYNTH_DIR)/activity
SYNTH_ACTIVITY_FILES = $(SYNTH_FILES) $(sort $(wildcard tb/models/*.sv)) tb/spey_dpc_tb.sv tb/power_trace_tb.sv
SYNTH_ACTIVITY_INPUTS = $(SYNTH_ACTIVITY_FILES) $(wildcard tests/cases/workload/*.hex) scripts/vcd_scope.py

$(SYNTH_ACTIVITY_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(SYNTH_ACTIVITY_INPUTS) > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_ACTIVITY): $(SYNTH_ACTIVITY_DIR)/inputs.sha256
	@echo "synthesis: workload activity of the RTL"
	@printf '%s\n' $(SYNTH_ACTIVITY_FILES) > $(SYNTH_ACTIVITY_DIR)/rtl.f
	@$(SIM_TOOL) sim --threads 4 --timescale 1ns/1ps --seed 1 -f $(SYNTH_ACTIVITY_DIR)/rtl.f --top spey_dpc_tb \
	  +test=workload +period_ns=0.709 > $(SYNTH_ACTIVITY_DIR)/workload.log 2>&1 \
	  || { tail -n 5 $(SYNTH_ACTIVITY_DIR)/workload.log; exit 1; }
	@grep -qx 'BENCH PASS' $(SYNTH_ACTIVITY_DIR)/workload.log || { echo "synthesis: the workload run failed"; exit 1; }
	@to=$$(sed -n 's/^FIGURE power_to_ns //p' $(SYNTH_ACTIVITY_DIR)/workload.log); \
	  test -n "$$to" || { echo "synthesis: no power window in the workload run"; exit 1; }; \
	  $(SIM_TOOL) sim --threads 4 --timescale 1ns/1ps --seed 1 -f $(SYNTH_ACTIVITY_DIR)/rtl.f --top power_trace_tb \
	    +test=workload +period_ns=0.709 +trace_file=$(SYNTH_ACTIVITY_DIR)/workload.vcd +trace_from_ns=0 \
	    +trace_to_ns=$$to > $(SYNTH_ACTIVITY_DIR)/trace.log 2>&1 \
	  || { tail -n 5 $(SYNTH_ACTIVITY_DIR)/trace.log; exit 1; }
	python3 scripts/vcd_scope.py $(SYNTH_ACTIVITY_DIR)/workload.vcd $@ --scope power_trace_tb/bench/dut
	@rm $(SYNTH_ACTIVITY_DIR)/workload.vcd

.PHONY: synth FORCE
synth: $(SYNTH_DIR)/spey_dpc.v
FORCE:
