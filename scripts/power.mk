# power runs and reports

POWER_CONFIG ?= signoff/spey_dpc.toml

# The file list is rewritten when a file in it is newer or the list itself differs, such as when
# the runs move from the synthesized to the routed netlist.
POWER_BENCH = $(CHECK_MODELS) $(POWER_NETLIST) tb/spey_dpc_tb.sv tb/power_trace_tb.sv

$(POWER_DIR)/bench.f: $(POWER_BENCH) CHECK_FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_BENCH) > $@.new
	@if [ -n "$(filter-out CHECK_FORCE,$?)" ] || ! cmp -s $@.new $@; then mv $@.new $@; else rm $@.new; fi

# power runs: a full run gives the verdict and the window, a second run traces that window
$(POWER_RUNS:%=$(POWER_DIR)/%.log): $(POWER_DIR)/%.log: $(POWER_DIR)/bench.f
	@echo "power: $* run on $(if $(POWER_ROUTED),$(CHECK_DEF),$(CHECK_SYNTH))"
	@$(call check_sim_run,$<,spey_dpc_tb,+test=$* +period_ns=$(POWER_PERIOD_NS)) > $@.new 2>&1 \
	  || { grep -m 5 -e MISMATCH -e ERROR $@.new; exit 1; }
	@mv $@.new $@

$(POWER_RUNS:%=$(POWER_DIR)/%.vcd): $(POWER_DIR)/%.vcd: $(POWER_DIR)/%.log
	@from=$$(sed -n 's/^FIGURE power_from_ns //p' $<); to=$$(sed -n 's/^FIGURE power_to_ns //p' $<); \
	  test -n "$$from" -a -n "$$to" || { echo "power: no window in $<"; exit 1; }; \
	  echo "power: tracing the $* run from $$from to $$to ns"; \
	  $(call check_sim_run,$(POWER_DIR)/bench.f,power_trace_tb,+test=$* +period_ns=$(POWER_PERIOD_NS) \
	    +trace_file=$@.new +trace_from_ns=$$from +trace_to_ns=$$to) > $(POWER_DIR)/$*.trace.log 2>&1 \
	  || { tail -n 3 $(POWER_DIR)/$*.trace.log; exit 1; }
	@mv $@.new $@

# Power is read on the routed database with its typical extracted parasitics, or on the synthesized
# netlist without wire loads before routing.
POWER_PNR = $(PNR_TOOL) -threads 4 -no_splash -exit
POWER_DESIGN = $(if $(POWER_ROUTED),$(LAYOUT_DIR)/final.odb,$(CHECK_DIR)/inputs/synth.v)
POWER_SPEF = $(if $(POWER_ROUTED),$(LAYOUT_DIR)/spey_dpc_typical.spef)
POWER_LAYOUT = $(if $(POWER_ROUTED),layout $(HANDOFF_RUN),netlist $(CHECK_SYNTH) before routing)
POWER_RESULTS = $(foreach run,$(POWER_RUNS),$(foreach suffix,annotation.txt power.json instances.tsv,$(POWER_DIR)/$(run).$(suffix)))
POWER_REPORTS = $(HANDOFF_POWER:%=$(POWER_DIR)/%)

# The routed database and its parasitics are too large to copy, so the runs follow the sums of their
# content. Like the copies, this keeps the check from starting the layout.
POWER_SOURCE_final.odb = $(LAYOUT_DIR)/final.odb
POWER_SOURCE_typical.spef = $(LAYOUT_DIR)/spey_dpc_typical.spef
POWER_INPUTS = $(if $(POWER_ROUTED),$(POWER_DIR)/inputs/final.odb.sha256 $(POWER_DIR)/inputs/typical.spef.sha256,$(POWER_DESIGN))

$(POWER_DIR)/inputs/%.sha256: CHECK_FORCE
	@mkdir -p $(@D)
	@$(call check_input,$(POWER_SOURCE_$*))
	@sha256sum $(POWER_SOURCE_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# power of each run
$(POWER_DIR)/%.annotation.txt $(POWER_DIR)/%.power.json $(POWER_DIR)/%.instances.tsv: $(POWER_INPUTS) \
    $(POWER_SDC) $(wildcard constraints/spey_dpc_*.sdc) $(POWER_DIR)/%.vcd scripts/handoff_power.tcl flow/settings.tcl
	@echo "power: power of the $* run on $(POWER_DESIGN), log in $(POWER_DIR)/$*.power.log"
	@POWER_DESIGN=$(POWER_DESIGN) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_VCD=$(POWER_DIR)/$*.vcd \
	  POWER_SCOPE=power_trace_tb/bench/dut POWER_OUT=$(POWER_DIR)/$* \
	  $(POWER_PNR) scripts/handoff_power.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*.power.log; exit 1; }

# figures, limits and the three reports, in one script for the check and the hand-off
handoff_power = $(PYTHON) scripts/handoff_power.py --design $(POWER_DESIGN) --spef "$(POWER_SPEF)" \
  --netlist $(POWER_NETLIST) --sdc $(POWER_SDC) --config $(POWER_CONFIG) --layout "$(POWER_LAYOUT)" \
  --commit $(HANDOFF_COMMIT)

# A failed run removes its summary, so that the next make runs it again.
$(POWER_REPORTS) $(POWER_DIR)/summary.txt &: $(POWER_RESULTS) scripts/handoff_power.py $(POWER_CONFIG)
	@$(handoff_power) --out $(POWER_DIR) $(foreach run,$(POWER_RUNS),$(run)=$(POWER_DIR)/$(run)) \
	  || { rm -f $(POWER_DIR)/summary.txt; exit 1; }

check-power: $(POWER_DIR)/summary.txt
	@cat $<

# the same runs and figures at the 1.6 GHz grade's clock
check-power-1600:
	@$(MAKE) --no-print-directory check-power POWER_PERIOD_NS=0.625 POWER_SDC=constraints/spey_dpc_1600_func.sdc \
	  POWER_DIR=$(CHECK_DIR)/power_1600 POWER_CONFIG=signoff/spey_dpc_1600.toml
.PHONY: check-power-1600

# The workload's own trace and power, given as the idle run, are 100% of full load.
check-power-bad: $(POWER_RESULTS)
	@mkdir -p $(POWER_DIR)/bad
	$(call expect_failure,check-power,$(handoff_power) --out $(POWER_DIR)/bad workload=$(POWER_DIR)/workload \
	  idle=$(POWER_DIR)/workload quarter=$(POWER_DIR)/quarter > $(POWER_DIR)/bad/power.log 2>&1; \
	  status=$$?; grep '^handoff_power: FAIL' $(POWER_DIR)/bad/power.log; exit $$status)
	@grep -q '^handoff_power: FAIL, idle at 100.0% of full load' $(POWER_DIR)/bad/power.log \
	  || { echo "check-power-bad: FAIL, the check failed, but not on the idle ratio"; exit 1; }

# The hand-off takes the reports of the routed block only, and refuses before any run otherwise. Each
# report is replaced, not written over, so that no hard link to the old file follows it.
$(HANDOFF_POWER:%=$(HANDOFF_DIR)/%): $(HANDOFF_DIR)/%: $(if $(POWER_ROUTED),$(POWER_DIR)/%)
	@test -n "$(POWER_ROUTED)" || { echo "handoff: FAIL, the power runs are not on the routed netlist"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@.new
	@mv $@.new $@

# full-load power by class and by unit, on the routed block with the workload window's activity
BREAKDOWN_DIR = $(POWER_DIR)/breakdown

$(BREAKDOWN_DIR)/breakdown.txt: $(POWER_INPUTS) $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.instances.tsv \
    scripts/power_breakdown.tcl scripts/power_breakdown.py flow/settings.tcl
	@test -n "$(POWER_ROUTED)" || { echo "power-breakdown: FAIL, no routed layout in $(LAYOUT_DIR)"; exit 1; }
	@mkdir -p $(BREAKDOWN_DIR)/raw
	@echo "power-breakdown: reading $(POWER_DESIGN), log in $(BREAKDOWN_DIR)/raw/run.log"
	@POWER_DESIGN=$(POWER_DESIGN) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_VCD=$(POWER_DIR)/workload.vcd \
	  POWER_SCOPE=power_trace_tb/bench/dut POWER_OUT=$(BREAKDOWN_DIR)/raw/workload \
	  $(POWER_PNR) scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/raw/run.log 2>&1 \
	  || { tail -n 20 $(BREAKDOWN_DIR)/raw/run.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --raw $(BREAKDOWN_DIR)/raw/workload --out $(BREAKDOWN_DIR) \
	  --reference $(POWER_DIR)/workload.instances.tsv

power-breakdown: $(BREAKDOWN_DIR)/breakdown.txt
	@sed -n '/^Classes/,/^Units/p' $<

# A clock buffer left out of the raw data must fail the sums.
power-breakdown-bad: $(BREAKDOWN_DIR)/breakdown.txt
	@rm -rf $(BREAKDOWN_DIR)/bad
	@mkdir -p $(BREAKDOWN_DIR)/bad
	@for file in $(BREAKDOWN_DIR)/raw/workload.*; do cp $$file $(BREAKDOWN_DIR)/bad/$${file##*/}; done
	@awk -F'\t' '!done && $$3 == "clock" && $$2 ~ /^BUF/ {done = 1; next} {print}' \
	  $(BREAKDOWN_DIR)/raw/workload.instances.tsv > $(BREAKDOWN_DIR)/bad/workload.instances.tsv
	$(call expect_failure,power-breakdown,$(PYTHON) scripts/power_breakdown.py --raw $(BREAKDOWN_DIR)/bad/workload \
	  --out $(BREAKDOWN_DIR)/bad > $(BREAKDOWN_DIR)/bad/breakdown.log 2>&1; status=$$?; \
	  grep 'FAIL' $(BREAKDOWN_DIR)/bad/breakdown.log; exit $$status)
.PHONY: power-breakdown power-breakdown-bad
