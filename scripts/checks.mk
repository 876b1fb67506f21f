# project checks beside sign-off

ifndef SIM4
include tools/tools.mk
endif
ifndef CHECK_SIM
include tools/sim.mk
endif

PYTHON ?= python3
OPENROAD ?= openroad
LAYOUT_DIR ?= build/layout
LAYOUT_SDC ?= constraints/spey_dpc_func.sdc
CHECK_DIR = build/checks
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

# latest layout, its netlist and its scan chains
CHECK_DEF ?= $(lastword $(foreach stage,placed cts groute route eco final,$(wildcard $(LAYOUT_DIR)/$(stage).def)))
CHECK_NETLIST = $(CHECK_DIR)/layout.v
CHECK_CHAINS ?= $(LAYOUT_DIR)/reports/scan_chains.txt
CHECK_SYNTH = build/synth/spey_dpc.v

# Power runs on the routed netlist once there is one, on the synthesized netlist before.
POWER_ROUTED = $(filter %/final.def,$(CHECK_DEF))
POWER_NETLIST = $(if $(POWER_ROUTED),$(CHECK_NETLIST),$(CHECK_DIR)/inputs/synth.v)
POWER_RUNS = workload idle quarter

# The power runs follow one clock: the specification's by default, the 1.6 GHz grade's with
# check-power-1600.
POWER_DIR ?= $(CHECK_DIR)/power
POWER_PERIOD_NS ?= 0.709
POWER_SDC ?= constraints/spey_dpc_func.sdc

# cell models from the kit's Liberty, with empty physical cells from its LEF
CELL_MODELS = $(CHECK_DIR)/cells/asap7_cells.v
CHECK_MODELS = $(CELL_MODELS) $(sort $(wildcard tb/models/*.sv))

$(CELL_MODELS): scripts/cell_models.py tb/models/asap7_icg.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $@ --skip tb/models/asap7_icg.sv \
	  --liberty $(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*)) \
	  --lef $(foreach flavor,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# Synthesis and layout outputs are taken as they are, so that a check never starts those flows.
# A copy follows its source only when the source is newer or another, so a check reruns only on a change.
.PHONY: CHECK_FORCE
CHECK_FORCE:

check_input = test -s $(1) || { echo "checks: FAIL, no $(1), build it first"; exit 1; }

# A DEF or netlist that a flow is still writing has no last line yet.
check_whole = case $(1) in *.def) tail -c 100 $(1) | grep -q 'END DESIGN';; *.v) tail -c 100 $(1) | grep -q endmodule;; esac \
  || { echo "checks: FAIL, $(1) has no end, so it may still be written"; exit 1; }

$(CHECK_DIR)/inputs/%: CHECK_FORCE
	@mkdir -p $(@D)
	@$(call check_input,$(CHECK_SOURCE_$*))
	@if [ ! -e $@ ] || [ $(CHECK_SOURCE_$*) -nt $@ ] || [ "$$(cat $@.source 2>/dev/null)" != $(CHECK_SOURCE_$*) ]; then \
	  $(call check_whole,$(CHECK_SOURCE_$*)) && cp $(CHECK_SOURCE_$*) $@.new && $(call check_whole,$@.new) \
	  && mv $@.new $@ && echo $(CHECK_SOURCE_$*) > $@.source; fi

CHECK_SOURCE_layout.def = $(CHECK_DEF)
CHECK_SOURCE_chains.txt = $(CHECK_CHAINS)
CHECK_SOURCE_synth.v = $(CHECK_SYNTH)

# netlist of the layout
$(CHECK_NETLIST): $(CHECK_DIR)/inputs/layout.def
	@echo "checks: netlist of $(CHECK_DEF)"
	@printf '%s\n' "read_lef $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef" \
	  $(foreach flavor,L R SL,"read_lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef") \
	  "read_lef $(CHECK_PLATFORM)/lef/fakeram7_256x256.lef" "read_def $<" "write_verilog $@.new" exit \
	  | $(OPENROAD) -no_splash > $@.log 2>&1
	@test -s $@.new || { tail -n 5 $@.log; exit 1; }
	@mv $@.new $@

.PHONY: checks checks-bad check-slvt check-gating check-port-skew check-power check-reset4 check-scan
.PHONY: check-slvt-bad check-gating-bad check-port-skew-bad check-power-bad check-reset4-bad check-scan-bad

checks: check-slvt check-gating check-port-skew check-power check-power-1600 check-reset4 check-scan power-breakdown

checks-bad: check-slvt-bad check-gating-bad check-port-skew-bad check-power-bad check-reset4-bad check-scan-bad ir-sources-bad power-breakdown-bad
	@echo "checks-bad: every check failed on its bad input"

# fail unless the command fails: $(call expect_failure,NAME,COMMAND)
define expect_failure
@echo "$(1): bad input, the check must fail"
@if ( $(2) ); then echo "$(1): FAIL, the check passed a bad input"; exit 1; else echo "$(1): failed as it must"; fi
endef

# SLVT share
check-slvt: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_slvt.py $<

check-slvt-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/bad
	$(PYTHON) scripts/check_slvt.py --break $< $(CHECK_DIR)/bad/slvt.v
	$(call expect_failure,check-slvt,$(PYTHON) scripts/check_slvt.py $(CHECK_DIR)/bad/slvt.v)

# flops behind clock gates
check-gating: $(CHECK_NETLIST)
	$(PYTHON) scripts/check_gating.py $<

check-gating-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/bad
	$(PYTHON) scripts/check_gating.py --break $< $(CHECK_DIR)/bad/gating.v
	$(call expect_failure,check-gating,$(PYTHON) scripts/check_gating.py $(CHECK_DIR)/bad/gating.v)

# port registers against the mean clock arrival, on the routed layout and its extracted parasitics, one
# session a corner
SKEW_CORNERS = slow fast
CHECK_SOURCE_final.def = $(LAYOUT_DIR)/final.def
CHECK_SOURCE_slow.spef = $(LAYOUT_DIR)/spey_dpc_slow.spef
CHECK_SOURCE_fast.spef = $(LAYOUT_DIR)/spey_dpc_fast.spef
SKEW_INPUTS = $(CHECK_DIR)/inputs/final.def $(SKEW_CORNERS:%=$(CHECK_DIR)/inputs/%.spef)

skew_run = SKEW_DESIGN=$(1) SKEW_CORNER=$(2) SKEW_SPEF=$(3) SKEW_SDC=$(LAYOUT_SDC) $(if $(4),SKEW_BREAK=$(4)) \
  $(OPENROAD) -no_splash -threads 4 -exit scripts/check_port_skew.tcl

check-port-skew: $(SKEW_INPUTS)
	@status=0; for corner in $(SKEW_CORNERS); do \
	  $(call skew_run,$<,$$corner,$(CHECK_DIR)/inputs/$$corner.spef) > $(CHECK_DIR)/port_skew_$$corner.log 2>&1 \
	    || status=1; grep '^check_port_skew\|^  ' $(CHECK_DIR)/port_skew_$$corner.log; done; exit $$status

# The wire into the clock pin of one port register gets 200 kilohms more in a copy of the slow parasitics.
check-port-skew-bad: $(SKEW_INPUTS)
	@mkdir -p $(CHECK_DIR)/bad
	$(call expect_failure,check-port-skew,{ \
	  $(call skew_run,$<,slow,$(CHECK_DIR)/inputs/slow.spef,$(CHECK_DIR)/bad/skew_slow.spef) && \
	  $(call skew_run,$<,slow,$(CHECK_DIR)/bad/skew_slow.spef); } > $(CHECK_DIR)/bad/port_skew.log 2>&1; \
	  status=$$?; grep '^check_port_skew\|^  ' $(CHECK_DIR)/bad/port_skew.log; exit $$status)

# feed points of the IR run where the top's M8 straps cross the block's M7 straps
IR_SOURCES = signoff/spey_dpc.sources.toml
IR_OFFSET = 3.84
ir_sources = $(PYTHON) scripts/ir_sources.py --offset $(IR_OFFSET)

.PHONY: ir-sources ir-sources-bad

ir-sources:
	@$(call check_input,$(LAYOUT_DIR)/final.def)
	$(ir_sources) $(LAYOUT_DIR)/final.def -o $(IR_SOURCES)

# The VSS straps of the routed DEF are moved down to M6, so VSS has no M7 strap to feed.
ir-sources-bad: $(CHECK_DIR)/inputs/final.def
	@mkdir -p $(CHECK_DIR)/bad
	sed '/^ *- VSS (/,/;$$/ s/ M7 / M6 /' $< > $(CHECK_DIR)/bad/ir_sources.def
	$(call expect_failure,ir-sources,$(ir_sources) $(CHECK_DIR)/bad/ir_sources.def -o $(CHECK_DIR)/bad/ir_sources.toml)

# four-state reset check, with its simulator rules in tools/sim.mk
check-reset4: reset-check-rtl reset-check-netlist

# The data path's output valid loses its data input, so its flop holds X.
check-reset4-bad: $(CHECK_DIR)/inputs/synth.v
	@mkdir -p $(CHECK_DIR)/bad
	$(PYTHON) scripts/netlist_cut.py $< $(CHECK_DIR)/bad/reset.v 'u_egress.u_port.m_axis_tvalid$$_DFF_P_' D
	$(call expect_failure,check-reset4,$(MAKE) --no-print-directory reset-check-netlist \
	  RESET_CHECK_NETLIST=$(CHECK_DIR)/bad/reset.v RESET_CHECK_NAME=bad)

# scan shift through every chain
scan_shift = $(PYTHON) scripts/scan_shift.py --chains $(CHECK_DIR)/inputs/chains.txt --models $(CHECK_MODELS) \
  --simulator '$(SCAN_SIMULATOR)'

check-scan: $(CHECK_NETLIST) $(CHECK_MODELS) $(CHECK_DIR)/inputs/chains.txt tb/scan_shift_tb.sv
	$(scan_shift) --out $(CHECK_DIR)/scan $<

# The scan input of a flop halfway along chain 3 is left open.
check-scan-bad: $(CHECK_NETLIST) $(CHECK_MODELS) $(CHECK_DIR)/inputs/chains.txt tb/scan_shift_tb.sv
	@mkdir -p $(CHECK_DIR)/bad
	$(PYTHON) scripts/netlist_cut.py $< $(CHECK_DIR)/bad/scan.v \
	  "$$(awk '/^chain 3 /{n = int($$4 / 2); next} n && --n == 0 {print $$1; exit}' $(CHECK_DIR)/inputs/chains.txt | tr -d '\\')" SI
	$(call expect_failure,check-scan,$(scan_shift) --out $(CHECK_DIR)/bad/scan $(CHECK_DIR)/bad/scan.v)

# drop map of the last whole sign-off run's IR check, for the integration notes
IR_RUN ?= build/signoff/spey_dpc
IR_MAP = doc/ir_drop.png
IR_RUN_LABEL ?= run in $(IR_RUN)

.PHONY: ir-map

ir-map:
	@$(call check_input,$(IR_RUN)/ir/VDD.voltage.csv)
	@$(call check_input,$(IR_RUN)/ir/VSS.voltage.csv)
	QT_QPA_PLATFORM=offscreen klayout -z -r scripts/ir_drop_map.py -rd run=$(IR_RUN) -rd sources=$(IR_SOURCES) -rd out=$(IR_MAP) \
	  -rd title="spey_dpc static drop at full load, fed at the top's M8 crossings (VDD M8 from y = $(IR_OFFSET) um), $(IR_RUN_LABEL)"
