# hand-off folder

HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/handoff-work
HANDOFF_PNR = $(PNR_TOOL) -threads 4 -no_splash -exit
HANDOFF_CORNERS = slow fast
HANDOFF_SDC_NAMES = spey_dpc_func.sdc spey_dpc_shift.sdc spey_dpc_common.sdc
HANDOFF_SDCS = $(HANDOFF_SDC_NAMES:%=$(HANDOFF_DIR)/%)
HANDOFF_FUNC_SDC = $(HANDOFF_DIR)/spey_dpc_func.sdc

# Views may differ from the block by this much in ps where they hide delay, and by the second
# figure where they add it.
HANDOFF_TOLERANCE ?= 5
HANDOFF_PESSIMISM ?= 10

# the layout run, by name if given, else by its database
HANDOFF_RUN ?= final.odb $(shell sha256sum $(LAYOUT_DIR)/final.odb 2>/dev/null | cut -c1-12)
HANDOFF_COMMIT = $(shell GIT_OPTIONAL_LOCKS=0 git rev-parse HEAD)$(if $(shell GIT_OPTIONAL_LOCKS=0 git status --porcelain),+dirty)

HANDOFF_COPIES = spey_dpc.gds spey_dpc.lef $(HANDOFF_CORNERS:%=spey_dpc_%.lib) spey_dpc.v \
  $(HANDOFF_CORNERS:%=spey_dpc_%.spef) $(HANDOFF_SDC_NAMES)
HANDOFF_POWER = power_full.txt power_idle.txt power_partial.txt
HANDOFF_FILES = $(HANDOFF_COPIES) spey_dpc_pwr.v $(HANDOFF_POWER) clock_insertion.txt spey_dpc_pins.rst check_views.txt

.PHONY: handoff handoff-files handoff-bad handoff-bad-views

# The layout is made first. A second make then reads the final DEF, which the power runs need
# and which a clean checkout does not have when make starts.
handoff: layout-gds layout-views
	@$(MAKE) --no-print-directory handoff-files CHECK_DEF=$(LAYOUT_DIR)/final.def

handoff-files: $(HANDOFF_DIR)/MANIFEST.tsv

# copies of the layout's outputs and of the constraints
$(HANDOFF_DIR)/spey_dpc.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spey_dpc.lef: $(VIEW_DIR)/spey_dpc.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spey_dpc_%.lib: $(VIEW_DIR)/spey_dpc.lef
	@mkdir -p $(@D)
	@test -s $(VIEW_DIR)/spey_dpc_$*.lib || { echo "handoff: FAIL, no $(VIEW_DIR)/spey_dpc_$*.lib"; exit 1; }
	cp $(VIEW_DIR)/spey_dpc_$*.lib $@

$(HANDOFF_DIR)/spey_dpc.v: $(LAYOUT_DIR)/spey_dpc.v
	@mkdir -p $(@D)
	@$(call check_whole,$<)
	cp $< $@

$(HANDOFF_DIR)/spey_dpc_%.spef: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	@test -s $(LAYOUT_DIR)/spey_dpc_$*.spef || { echo "handoff: FAIL, no $(LAYOUT_DIR)/spey_dpc_$*.spef"; exit 1; }
	cp $(LAYOUT_DIR)/spey_dpc_$*.spef $@

# Each mode's file sources the shared one from its own folder, so the three travel together.
$(HANDOFF_DIR)/spey_dpc_%.sdc: constraints/spey_dpc_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# netlist with supply pins, in a session that also reads each mode's constraints from the hand-off folder
$(HANDOFF_DIR)/spey_dpc_pwr.v: $(LAYOUT_DIR)/final.odb scripts/handoff_netlist.tcl flow/settings.tcl $(HANDOFF_SDCS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: supply netlist, log in $(HANDOFF_WORK)/logs/netlist.log"
	@HANDOFF_DB=$< HANDOFF_NETLIST=$@ HANDOFF_SDCS="$(HANDOFF_DIR)/spey_dpc_func.sdc $(HANDOFF_DIR)/spey_dpc_shift.sdc" \
	  $(HANDOFF_PNR) scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/logs/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/netlist.log; exit 1; }
	@grep '^handoff_netlist:' $(HANDOFF_WORK)/logs/netlist.log

# pins of the routed DEF, for the integration notes
$(HANDOFF_DIR)/spey_dpc_pins.rst: $(LAYOUT_DIR)/final.def scripts/pin_table.py
	@mkdir -p $(@D)
	@$(call check_whole,$<)
	$(PYTHON) scripts/pin_table.py --def $< --out $@

# clock insertion at each corner, one corner a session
$(HANDOFF_WORK)/clock_insertion_%.txt: $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/spey_dpc_%.spef $(HANDOFF_SDCS) \
    scripts/clock_insertion.tcl flow/settings.tcl
	@mkdir -p $(@D)/logs
	@echo "handoff: clock insertion at $*, log in $(HANDOFF_WORK)/logs/clock_insertion_$*.log"
	@INSERTION_CORNER=$* INSERTION_DB=$< INSERTION_SPEF=$(HANDOFF_DIR)/spey_dpc_$*.spef INSERTION_SDC=$(HANDOFF_FUNC_SDC) \
	  INSERTION_OUT=$@ $(HANDOFF_PNR) scripts/clock_insertion.tcl > $(HANDOFF_WORK)/logs/clock_insertion_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/clock_insertion_$*.log; exit 1; }

$(HANDOFF_DIR)/clock_insertion.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/clock_insertion_%.txt)
	@{ echo "Clock insertion delay of spey_dpc, layout $(HANDOFF_RUN), commit $(HANDOFF_COMMIT)"; echo; \
	  echo "Each figure is the middle of the early and late arrival of the rising clock edge at a clock pin, from the"; \
	  echo "clock port, on the extracted parasitics of the corner, with $(HANDOFF_FUNC_SDC) as signed off (its"; \
	  echo "driving cells included). Registers leave out the macros and the clock gates. Port registers take or"; \
	  echo "give port data in the func mode, and their offset counts from the mean of all registers of the clock."; \
	  echo; cat $^; } > $@
	@cat $^

# The block's own port timing, one corner a session, from constraints without the driving cells as the views take them.
$(HANDOFF_WORK)/constraints/%.sdc: $(HANDOFF_DIR)/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_WORK)/port_timing_%.txt: $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/spey_dpc_%.spef \
    $(HANDOFF_SDC_NAMES:%=$(HANDOFF_WORK)/constraints/%) scripts/port_timing.tcl flow/settings.tcl
	@mkdir -p $(@D)/logs
	@echo "handoff: port timing at $*, log in $(HANDOFF_WORK)/logs/port_timing_$*.log"
	@TIMING_CORNER=$* TIMING_DB=$< TIMING_SPEF=$(HANDOFF_DIR)/spey_dpc_$*.spef \
	  TIMING_SDC=$(HANDOFF_WORK)/constraints/spey_dpc_func.sdc TIMING_OUT=$@ \
	  $(HANDOFF_PNR) scripts/port_timing.tcl > $(HANDOFF_WORK)/logs/port_timing_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/port_timing_$*.log; exit 1; }

# views against each other, the integration notes and the block's own port timing
handoff_check = $(PYTHON) scripts/check_views.py --lef $(1) \
  --liberty slow=$(2) fast=$(HANDOFF_DIR)/spey_dpc_fast.lib \
  --timing $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/port_timing_$(corner).txt) \
  --netlist $(3) --supply-netlist $(HANDOFF_DIR)/spey_dpc_pwr.v \
  --tolerance $(HANDOFF_TOLERANCE) --pessimism $(HANDOFF_PESSIMISM)

HANDOFF_CHECKED = $(HANDOFF_DIR)/spey_dpc.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spey_dpc_%.lib) $(HANDOFF_DIR)/spey_dpc.v \
  $(HANDOFF_DIR)/spey_dpc_pwr.v $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/port_timing_%.txt) scripts/check_views.py flow/settings.tcl

# The report stays in the work folder when the check fails.
$(HANDOFF_DIR)/check_views.txt: $(HANDOFF_CHECKED)
	$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_DIR)/spey_dpc_slow.lib,$(HANDOFF_DIR)/spey_dpc.v) \
	  --report $(HANDOFF_WORK)/check_views.txt
	cp $(HANDOFF_WORK)/check_views.txt $@

# every file with its size, sum, commit and origin
$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_FILES:%=$(HANDOFF_DIR)/%) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --out $@ --source \
	  "spey_dpc.gds=$(LAYOUT_DIR)/final.gds, cells and macros merged by flow/gds.py" \
	  "spey_dpc.lef=$(VIEW_DIR)/spey_dpc.lef, flow/views.tcl" \
	  $(foreach corner,$(HANDOFF_CORNERS),"spey_dpc_$(corner).lib=$(VIEW_DIR)/spey_dpc_$(corner).lib, func mode, flow/views.tcl") \
	  "spey_dpc.v=$(LAYOUT_DIR)/spey_dpc.v, final stage" \
	  "spey_dpc_pwr.v=$(LAYOUT_DIR)/final.odb, supply pins by scripts/handoff_netlist.tcl" \
	  $(foreach corner,$(HANDOFF_CORNERS),"spey_dpc_$(corner).spef=$(LAYOUT_DIR)/spey_dpc_$(corner).spef, final stage") \
	  $(foreach name,$(HANDOFF_SDC_NAMES),"$(name)=constraints/$(name)") \
	  "power_full.txt=+test=workload on $(CHECK_NETLIST), scripts/handoff_power.tcl and .py" \
	  "power_idle.txt=+test=idle on $(CHECK_NETLIST), scripts/handoff_power.tcl and .py" \
	  "power_partial.txt=+test=quarter on $(CHECK_NETLIST), scripts/handoff_power.tcl and .py" \
	  "clock_insertion.txt=$(LAYOUT_DIR)/final.odb with the slow and fast parasitics, scripts/clock_insertion.tcl" \
	  "spey_dpc_pins.rst=$(LAYOUT_DIR)/final.def, scripts/pin_table.py" \
	  "check_views.txt=scripts/check_views.py"

# Each planted fault must fail the check, on its own item.
define handoff_expect_failure
@echo "handoff-bad: $(1), the check must fail"
@if $(3) > $(HANDOFF_WORK)/bad/$(1).log 2>&1; then echo "handoff-bad: FAIL, the check passed $(1)"; exit 1; fi
@grep '^  FAIL' $(HANDOFF_WORK)/bad/$(1).log | grep -F '$(2)' \
  || { echo "handoff-bad: FAIL, $(1) failed, but not on $(2)"; exit 1; }
@echo "handoff-bad: $(1) failed as it must"
endef

handoff-bad: layout-gds layout-views
	@$(MAKE) --no-print-directory handoff-bad-views CHECK_DEF=$(LAYOUT_DIR)/final.def

handoff-bad-views: $(HANDOFF_CHECKED)
	@mkdir -p $(HANDOFF_WORK)/bad
	$(PYTHON) scripts/check_views.py --break pin-edge $(HANDOFF_DIR)/spey_dpc.lef $(HANDOFF_WORK)/bad/pin_edge.lef
	$(call handoff_expect_failure,pin-edge,s_axis_tvalid on the inside edge,$(call handoff_check,$(HANDOFF_WORK)/bad/pin_edge.lef,$(HANDOFF_DIR)/spey_dpc_slow.lib,$(HANDOFF_DIR)/spey_dpc.v))
	$(PYTHON) scripts/check_views.py --break bundle $(HANDOFF_DIR)/spey_dpc.lef $(HANDOFF_WORK)/bad/bundle.lef
	$(call handoff_expect_failure,bundle,on bundle 1 ,$(call handoff_check,$(HANDOFF_WORK)/bad/bundle.lef,$(HANDOFF_DIR)/spey_dpc_slow.lib,$(HANDOFF_DIR)/spey_dpc.v))
	$(PYTHON) scripts/check_views.py --break direction $(HANDOFF_DIR)/spey_dpc.v $(HANDOFF_WORK)/bad/direction.v
	$(call handoff_expect_failure,direction,m_axis_tready input against output,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_DIR)/spey_dpc_slow.lib,$(HANDOFF_WORK)/bad/direction.v))
	$(PYTHON) scripts/check_views.py --break timing $(HANDOFF_DIR)/spey_dpc_slow.lib $(HANDOFF_WORK)/bad/timing.lib
	$(call handoff_expect_failure,timing,at s_axis_tvalid rise,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_WORK)/bad/timing.lib,$(HANDOFF_DIR)/spey_dpc.v))
	@echo "handoff-bad: every planted fault failed the views check"
