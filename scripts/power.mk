# power runs and reports

# power runs: a full run gives the verdict and the window, a second run traces that window
$(POWER_DIR)/bench.f: $(CHECK_MODELS) $(POWER_NETLIST) tb/spey_dpc_tb.sv tb/power_trace_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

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

power_ratio = $(PYTHON) scripts/power_ratio.py --design $(POWER_INPUT) --sdc $(LAYOUT_SDC) --out $(POWER_DIR)

check-power: $(POWER_INPUT) $(POWER_RUNS:%=$(POWER_DIR)/%.vcd)
	$(power_ratio) $(filter %.vcd,$^)

# The workload's own trace, given as the idle run, is 100% of the workload.
check-power-bad: $(POWER_INPUT) $(POWER_RUNS:%=$(POWER_DIR)/%.vcd)
	$(call expect_failure,check-power,$(power_ratio) --label bad_ $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.vcd \
	  $(POWER_DIR)/quarter.vcd)

# power of each run on the routed block, from the project's traces of the routed netlist
$(HANDOFF_WORK)/power/%.instances.tsv: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/spey_dpc_typical.spef $(HANDOFF_FUNC_SDC) \
    $(POWER_DIR)/%.vcd scripts/handoff_power.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: power of the $* run, log in $(HANDOFF_WORK)/logs/power_$*.log"
	@POWER_DB=$< POWER_SPEF=$(LAYOUT_DIR)/spey_dpc_typical.spef POWER_SDC=$(HANDOFF_FUNC_SDC) POWER_VCD=$(POWER_DIR)/$*.vcd \
	  POWER_SCOPE=power_trace_tb/bench/dut POWER_OUT=$(HANDOFF_WORK)/power/$* \
	  $(HANDOFF_PNR) scripts/handoff_power.tcl > $(HANDOFF_WORK)/logs/power_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/power_$*.log; exit 1; }

$(HANDOFF_POWER:%=$(HANDOFF_DIR)/%) &: $(POWER_RUNS:%=$(HANDOFF_WORK)/power/%.instances.tsv) scripts/handoff_power.py \
    $(SIGNOFF_CONFIG)
	@test -n "$(POWER_ROUTED)" || { echo "handoff: FAIL, the power runs are not on the routed netlist"; exit 1; }
	$(PYTHON) scripts/handoff_power.py --power $(HANDOFF_WORK)/power --runs $(POWER_DIR) --netlist $(CHECK_NETLIST) \
	  --design $(LAYOUT_DIR)/final.odb --spef $(LAYOUT_DIR)/spey_dpc_typical.spef --sdc $(HANDOFF_FUNC_SDC) \
	  --config $(SIGNOFF_CONFIG) --commit $(HANDOFF_COMMIT) --run "$(HANDOFF_RUN)" --out $(HANDOFF_DIR)

