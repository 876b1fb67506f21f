# testbench runs

BENCH_TOP = spey_dpc_tb
BENCH_TESTS = workload idle quarter stalls rst_dsp rst_fab disable framing ahb folds shifts ties
BENCH_PERIOD_NS = 0.709
BENCH_SEED ?= 1
BENCH_BUILD ?= build/bench

# design files in the order design.json gives, then the models and the bench
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/dpc_pkg.sv $(filter-out rtl/dpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
BENCH_FILES = $(BENCH_RTL) $(sort $(wildcard tb/models/*.sv)) tb/spey_dpc_tb.sv

# A run passes when its last line other than figures and the simulator's own report is BENCH PASS.
define bench_verdict
if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && grep -v -e '^- ' -e '^FIGURE ' -e '^poppy: ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
  echo "$$test: pass, $$(grep -h -o 'cpu [0-9.]* s' $$log || echo done)"; \
else \
  echo "$$test: FAIL, see $$log"; grep -m 3 -e MISMATCH -e '%Error' -e ERROR $$log; failed=1; \
fi
endef

# two-state runs, as sign-off builds them
VERILATOR ?= verilator
BENCH_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -j 4

$(BENCH_BUILD)/verilator/bench: $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(BENCH_BUILD)/verilator -o bench $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { grep -e '%Error' $(BENCH_BUILD)/verilator.log; exit 1; }

.PHONY: bench bench-four-state
bench: $(BENCH_BUILD)/verilator/bench
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/$$test.log; \
	  $< +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; \
	exit $$failed

# four-state runs in Poppy
POPPY ?= poppy

# The four-state runs read the RTL, so they also compile the bench's internal checks.
$(BENCH_BUILD)/bench.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	{ echo +define+INTERNAL_CHECKS; printf '%s\n' $(BENCH_FILES); } > $@

bench-four-state: $(BENCH_BUILD)/bench.f
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/$$test.four_state.log; \
	  $(POPPY) sim -f $< --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; \
	exit $$failed

# four-state runs of the project's checks
# A netlist starts from X with the cells' delays off, and the RTL runs the same way.
CHECK_SIM = $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify --seed $(BENCH_SEED)

# one run of a file list: $(call check_sim_run,FILES,TOP,PLUSARGS)
check_sim_run = $(CHECK_SIM) -f $(1) --top $(2) $(3)

# the same for the scan runner, which fills in the braces
SCAN_SIMULATOR = $(call check_sim_run,{files},{top})

# reset check on the RTL and on a netlist
RESET_CHECK_DIR ?= build/checks/reset4
RESET_CHECK_NETLIST ?= build/synth/spey_dpc.v
RESET_CHECK_NAME ?= netlist
CELL_MODELS ?= build/checks/cells/asap7_cells.v

# A run passes on exit 0 with RESET CHECK PASS in its log.
define reset_check_run
@mkdir -p $(RESET_CHECK_DIR)
@printf '%s\n' $(2) > $(RESET_CHECK_DIR)/$(1).f
@echo "reset check: $(1), log in $(RESET_CHECK_DIR)/$(1).log"
@$(call check_sim_run,$(RESET_CHECK_DIR)/$(1).f,reset_check_tb) > $(RESET_CHECK_DIR)/$(1).log 2>&1; status=$$?; \
  grep -e 'reset_check:' -e '^RESET CHECK' $(RESET_CHECK_DIR)/$(1).log; \
  test $$status -eq 0 && grep -qx 'RESET CHECK PASS' $(RESET_CHECK_DIR)/$(1).log
endef

.PHONY: reset-check reset-check-rtl reset-check-netlist
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(BENCH_RTL) $(wildcard tb/models/*.sv) tb/reset_check_tb.sv
	$(call reset_check_run,rtl,$^)

# The netlist is taken as it is, so that the check never starts a synthesis.
reset-check-netlist: $(CELL_MODELS) $(wildcard tb/models/*.sv) tb/reset_check_tb.sv
	@test -s $(RESET_CHECK_NETLIST) || { echo "reset check: no $(RESET_CHECK_NETLIST)"; exit 1; }
	$(call reset_check_run,$(RESET_CHECK_NAME),$(filter-out tb/reset_check_tb.sv,$^) $(RESET_CHECK_NETLIST) tb/reset_check_tb.sv)
