# hand-off folder

HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/handoff-work
HANDOFF_PNR = $(PNR_TOOL) -threads 4 -no_splash -exit
HANDOFF_STA = sta -threads 4 -no_splash -exit
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift 1600_func 1600_shift
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))

# The 1.6 GHz grade's modes set clk_dsp to 625 ps and then read the specification's file of the mode,
# which gives 709 ps on its own. The clocks of each mode go into the manifest.
HANDOFF_CLOCK_func = clk_dsp 709 ps
HANDOFF_CLOCK_shift = clk_dsp 5000 ps, crossings 709 ps
HANDOFF_CLOCK_1600_func = clk_dsp 625 ps
HANDOFF_CLOCK_1600_shift = clk_dsp 5000 ps, crossings 625 ps
handoff_constraints = $(sort constraints/spey_dpc_$(1).sdc constraints/spey_dpc_$(lastword $(subst _, ,$(1))).sdc \
  constraints/spey_dpc_common.sdc)
HANDOFF_HELPER = /opt/signoff/sdc.tcl

# Views may differ from the block by this much in ps where they hide delay, and by the second
# figure where they add it. A port slack of the hand-off SDC may differ from sign-off's by the third.
HANDOFF_TOLERANCE ?= 5
HANDOFF_PESSIMISM ?= 10
HANDOFF_SLACK_LIMIT ?= 1

# the layout run, by name if given, else by its database
HANDOFF_RUN ?= final.odb $(shell sha256sum $(LAYOUT_DIR)/final.odb 2>/dev/null | cut -c1-12)
HANDOFF_COMMIT = $(shell GIT_OPTIONAL_LOCKS=0 git rev-parse HEAD)$(if $(shell GIT_OPTIONAL_LOCKS=0 git status --porcelain),+dirty)

HANDOFF_LIBS = $(HANDOFF_VIEWS:%=spey_dpc_%.lib)
HANDOFF_SDCS = $(HANDOFF_VIEWS:%=spey_dpc_%.sdc)
HANDOFF_SLACKS = $(HANDOFF_VIEWS:%=port_slack_%.txt)
HANDOFF_COPIES = spey_dpc.gds spey_dpc.lef $(HANDOFF_LIBS) $(HANDOFF_CORNERS:%=spey_dpc_%.spef)
HANDOFF_POWER = power_full.txt power_idle.txt power_partial.txt
HANDOFF_POWER_GRADE = $(HANDOFF_POWER:power_%=power_1600_%)
HANDOFF_FILES = $(HANDOFF_COPIES) spey_dpc.v spey_dpc_pwr.v $(HANDOFF_SDCS) $(HANDOFF_POWER) $(HANDOFF_POWER_GRADE) clock_insertion.txt \
  spey_dpc_pins.rst check_views.txt $(HANDOFF_SLACKS)

.PHONY: handoff handoff-files handoff-bad handoff-bad-views view-diff pin-moves port-slack-table port-slack-table-bad

# The layout is made first. A second make then reads the final DEF, which the power runs need
# and which a clean checkout does not have when make starts.
handoff: layout-gds layout-views
	@$(MAKE) --no-print-directory check-power-1600 CHECK_DEF=$(LAYOUT_DIR)/final.def
	@$(MAKE) --no-print-directory handoff-files CHECK_DEF=$(LAYOUT_DIR)/final.def

# the 1.6 GHz grade's power reports, from the same runs at 625 ps
$(HANDOFF_POWER_GRADE:%=$(HANDOFF_DIR)/%): $(HANDOFF_DIR)/power_1600_%: $(CHECK_DIR)/power_1600/power_%
	@mkdir -p $(@D)
	cp $< $@.new
	@mv $@.new $@

handoff-files: $(HANDOFF_DIR)/MANIFEST.tsv

# copies of the layout's outputs
$(HANDOFF_DIR)/spey_dpc.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spey_dpc.lef: $(VIEW_DIR)/spey_dpc.lef
	@mkdir -p $(@D)
	cp $< $@

# The func views keep their first names in the layout's views folder.
handoff_view_lib = $(VIEW_DIR)/spey_dpc_$(patsubst func_%,%,$(1)).lib

$(HANDOFF_LIBS:%=$(HANDOFF_DIR)/%): $(HANDOFF_DIR)/spey_dpc_%.lib: $(VIEW_DIR)/spey_dpc.lef
	@mkdir -p $(@D)
	@test -s $(call handoff_view_lib,$*) || { echo "handoff: FAIL, no $(call handoff_view_lib,$*)"; exit 1; }
	cp $(call handoff_view_lib,$*) $@

$(HANDOFF_DIR)/spey_dpc_%.spef: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	@test -s $(LAYOUT_DIR)/spey_dpc_$*.spef || { echo "handoff: FAIL, no $(LAYOUT_DIR)/spey_dpc_$*.spef"; exit 1; }
	cp $(LAYOUT_DIR)/spey_dpc_$*.spef $@

# The logical netlist leaves out the fill and tap cells for timing and simulation. The physical one
# keeps them, with supply pins, for LVS.
$(HANDOFF_DIR)/spey_dpc.v $(HANDOFF_DIR)/spey_dpc_pwr.v &: $(LAYOUT_DIR)/final.odb scripts/handoff_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: netlists, log in $(HANDOFF_WORK)/logs/netlist.log"
	@HANDOFF_DB=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/spey_dpc.v HANDOFF_SUPPLY_NETLIST=$(HANDOFF_DIR)/spey_dpc_pwr.v \
	  $(HANDOFF_PNR) scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/logs/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/netlist.log; rm -f $(HANDOFF_DIR)/spey_dpc.v $(HANDOFF_DIR)/spey_dpc_pwr.v; exit 1; }
	@$(call check_whole,$(HANDOFF_DIR)/spey_dpc.v)
	@$(call check_whole,$(HANDOFF_DIR)/spey_dpc_pwr.v)
	@grep '^handoff_netlist:' $(HANDOFF_WORK)/logs/netlist.log

# The timer sessions and the SDCs follow the content of their inputs, not their dates.
handoff_sum = mkdir -p $(@D) && sha256sum $< > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_WORK)/sums/%.sha256: $(HANDOFF_DIR)/% FORCE
	@$(handoff_sum)

# The timer sessions read the kit's sequential Liberty with the clock gates' enable condition taken off
# their clock arcs, as OpenSTA otherwise leaves every register behind a gate untimed in the shift mode.
HANDOFF_LIBERTY = $(CURDIR)/$(HANDOFF_WORK)/liberty
HANDOFF_SEQ_LIBS = $(foreach corner,SS FF,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_$(corner)_nldm_*.lib))

$(HANDOFF_WORK)/liberty/stamp: scripts/liberty_gate_arcs.py
	@test -n "$(HANDOFF_SEQ_LIBS)" || { echo "handoff: FAIL, no sequential Liberty of the kit"; exit 1; }
	$(PYTHON) scripts/liberty_gate_arcs.py --out $(@D) $(HANDOFF_SEQ_LIBS)
	@touch $@

# Read a hand-off SDC in a fresh session, in a copy of the hand-off folder where it takes the place of
# its own file: $(call handoff_alone,MODE,CORNER,SDC,TABLE,NAME). The copy is made of hard links, so the
# SDC's link is removed before it is written.
handoff_alone = folder=$(HANDOFF_WORK)/alone/$(5); rm -rf $$folder; mkdir -p $$folder $(HANDOFF_WORK)/logs \
  && { cp -al $(HANDOFF_DIR)/. $$folder/ 2>/dev/null || cp -a $(HANDOFF_DIR)/. $$folder/; } \
  && rm -f $$folder/spey_dpc_$(1)_$(2).sdc && cp $(3) $$folder/spey_dpc_$(1)_$(2).sdc \
  && echo "handoff: $(3) alone in $(1) mode at $(2), log in $(HANDOFF_WORK)/logs/$(5).log" \
  && TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LIBERTY=$(HANDOFF_LIBERTY) TIMING_FOLDER=$$folder TIMING_SDC=spey_dpc_$(1)_$(2).sdc TIMING_SLACKS=$(4) \
    TIMING_PATH=$(basename $(4))_path.txt $(HANDOFF_STA) scripts/handoff_alone.tcl > $(HANDOFF_WORK)/logs/$(5).log 2>&1 \
  && rm -rf $$folder && grep '^handoff_alone:' $(HANDOFF_WORK)/logs/$(5).log \
  || { tail -n 20 $(HANDOFF_WORK)/logs/$(5).log; rm -rf $$folder; exit 1; }

# Each mode and corner: the signed-off constraints on the hand-off netlist, read as sign-off reads
# them, give the reference arrivals and port slacks. The hand-off SDC is written from them and then
# read alone.
define handoff_view
$(HANDOFF_WORK)/signed_$(1)_$(2).txt $(HANDOFF_WORK)/arrivals_$(1)_$(2).txt &: $(HANDOFF_WORK)/sums/spey_dpc.v.sha256 \
    $(HANDOFF_WORK)/sums/spey_dpc_$(2).spef.sha256 $(call handoff_constraints,$(1)) \
    scripts/handoff_signed.tcl scripts/handoff_slack.tcl flow/settings.tcl $(HANDOFF_WORK)/liberty/stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: signed-off constraints in $(1) mode at $(2), log in $(HANDOFF_WORK)/logs/signed_$(1)_$(2).log"
	@TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LIBERTY=$(HANDOFF_LIBERTY) TIMING_NETLIST=$(HANDOFF_DIR)/spey_dpc.v TIMING_SPEF=$(HANDOFF_DIR)/spey_dpc_$(2).spef \
	  TIMING_SDC=constraints/spey_dpc_$(1).sdc TIMING_ROOT=$(CURDIR) TIMING_HELPER=$(HANDOFF_HELPER) \
	  TIMING_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt TIMING_SLACKS=$(HANDOFF_WORK)/signed_$(1)_$(2).txt \
	  TIMING_PATH=$(HANDOFF_WORK)/signed_$(1)_$(2)_path.txt \
	  $(HANDOFF_STA) scripts/handoff_signed.tcl > $(HANDOFF_WORK)/logs/signed_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/signed_$(1)_$(2).log; exit 1; }
	@grep '^handoff_signed:' $(HANDOFF_WORK)/logs/signed_$(1)_$(2).log

$(HANDOFF_WORK)/sums/arrivals_$(1)_$(2).sha256: $(HANDOFF_WORK)/arrivals_$(1)_$(2).txt FORCE
	@$$(handoff_sum)

$(HANDOFF_DIR)/spey_dpc_$(1)_$(2).sdc: $(HANDOFF_WORK)/sums/arrivals_$(1)_$(2).sha256 $(call handoff_constraints,$(1)) \
    scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_sdc.py --mode $(1) --corner $(2) --constraints constraints/spey_dpc_$(1).sdc \
	  --helper $(HANDOFF_HELPER) --arrivals $(HANDOFF_WORK)/arrivals_$(1)_$(2).txt --layout "$(HANDOFF_RUN)" --out $$@

$(HANDOFF_WORK)/alone_$(1)_$(2).txt: $(HANDOFF_WORK)/sums/spey_dpc_$(1)_$(2).sdc.sha256 $(HANDOFF_WORK)/sums/spey_dpc.v.sha256 \
    $(HANDOFF_WORK)/sums/spey_dpc_$(2).spef.sha256 scripts/handoff_alone.tcl scripts/handoff_slack.tcl flow/settings.tcl \
    $(HANDOFF_WORK)/liberty/stamp
	@$$(call handoff_alone,$(1),$(2),$(HANDOFF_DIR)/spey_dpc_$(1)_$(2).sdc,$$@,alone_$(1)_$(2))

# the block's own port timing, from the signed-off constraints without driving cells as the views take them
$(HANDOFF_WORK)/port_timing_$(1)_$(2).txt: $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/spey_dpc_$(2).spef \
    $(patsubst constraints/%,$(HANDOFF_WORK)/constraints/%,$(call handoff_constraints,$(1))) \
    scripts/port_timing.tcl flow/settings.tcl
	@mkdir -p $$(@D)/logs
	@echo "handoff: port timing in $(1) mode at $(2), log in $(HANDOFF_WORK)/logs/port_timing_$(1)_$(2).log"
	@TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_DB=$$< TIMING_SPEF=$(HANDOFF_DIR)/spey_dpc_$(2).spef \
	  TIMING_SDC=$(HANDOFF_WORK)/constraints/spey_dpc_$(1).sdc TIMING_OUT=$$@ \
	  $(HANDOFF_PNR) scripts/port_timing.tcl > $(HANDOFF_WORK)/logs/port_timing_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/port_timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

# pins of the routed DEF, for the integration notes
$(HANDOFF_DIR)/spey_dpc_pins.rst: $(LAYOUT_DIR)/final.def scripts/pin_table.py
	@mkdir -p $(@D)
	@$(call check_whole,$<)
	$(PYTHON) scripts/pin_table.py --def $< --out $@

# clock insertion at each corner, one corner a session
$(HANDOFF_WORK)/clock_insertion_%.txt: $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/spey_dpc_%.spef $(HANDOFF_DIR)/spey_dpc_func_%.sdc \
    scripts/clock_insertion.tcl flow/settings.tcl
	@mkdir -p $(@D)/logs
	@echo "handoff: clock insertion at $*, log in $(HANDOFF_WORK)/logs/clock_insertion_$*.log"
	@INSERTION_CORNER=$* INSERTION_DB=$< INSERTION_SPEF=$(HANDOFF_DIR)/spey_dpc_$*.spef INSERTION_SDC=$(HANDOFF_DIR)/spey_dpc_func_$*.sdc \
	  INSERTION_OUT=$@ $(HANDOFF_PNR) scripts/clock_insertion.tcl > $(HANDOFF_WORK)/logs/clock_insertion_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/clock_insertion_$*.log; exit 1; }

$(HANDOFF_DIR)/clock_insertion.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/clock_insertion_%.txt)
	@{ echo "Clock insertion delay of spey_dpc, layout $(HANDOFF_RUN), commit $(HANDOFF_COMMIT)"; echo; \
	  echo "Each figure is the middle of the early and late arrival of the rising clock edge at a clock pin, from the"; \
	  echo "clock port, on the extracted parasitics of the corner, with the corner's spey_dpc_func_CORNER.sdc (its"; \
	  echo "driving cells included). Registers leave out the macros and the clock gates. Port registers take or"; \
	  echo "give port data in the func mode, and their offset counts from the mean of all registers of the clock."; \
	  echo; cat $^; } > $@
	@cat $^

# signed-off constraints without the driving cells, as the views take them
$(HANDOFF_WORK)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# views against each other, the integration notes, the block's own port timing and sign-off's port
# slacks, with the Liberty and the slacks of one view given, func_slow unless named:
# $(call handoff_check,LEF,LIBERTY,NETLIST,SLACKS[,VIEW])
comma := ,
handoff_check = $(PYTHON) scripts/check_views.py --lef $(1) \
  --liberty $(foreach view,$(HANDOFF_VIEWS),$(view)=$(if $(filter $(or $(5),func_slow),$(view)),$(2),$(HANDOFF_DIR)/spey_dpc_$(view).lib)) \
  --timing $(foreach view,$(HANDOFF_VIEWS),$(view)=$(HANDOFF_WORK)/port_timing_$(view).txt) \
  --netlist $(3) --supply-netlist $(HANDOFF_DIR)/spey_dpc_pwr.v \
  --slacks $(foreach view,$(HANDOFF_VIEWS),$(view)=$(HANDOFF_WORK)/signed_$(view).txt$(comma)$(if \
    $(filter $(or $(5),func_slow),$(view)),$(4),$(HANDOFF_WORK)/alone_$(view).txt)) \
  --tolerance $(HANDOFF_TOLERANCE) --pessimism $(HANDOFF_PESSIMISM) --slack-limit $(HANDOFF_SLACK_LIMIT)

HANDOFF_CHECKED = $(HANDOFF_DIR)/spey_dpc.lef $(HANDOFF_LIBS:%=$(HANDOFF_DIR)/%) $(HANDOFF_DIR)/spey_dpc.v \
  $(HANDOFF_DIR)/spey_dpc_pwr.v $(HANDOFF_VIEWS:%=$(HANDOFF_WORK)/port_timing_%.txt) \
  $(HANDOFF_VIEWS:%=$(HANDOFF_WORK)/signed_%.txt) $(HANDOFF_VIEWS:%=$(HANDOFF_WORK)/alone_%.txt) \
  scripts/check_views.py flow/settings.tcl

# The report stays in the work folder when the check fails.
$(HANDOFF_DIR)/check_views.txt: $(HANDOFF_CHECKED)
	$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_DIR)/spey_dpc_func_slow.lib,$(HANDOFF_DIR)/spey_dpc.v,$(HANDOFF_WORK)/alone_func_slow.txt) \
	  --report $(HANDOFF_WORK)/check_views.txt
	cp $(HANDOFF_WORK)/check_views.txt $@

# each fresh session's port slacks, once the check has passed
$(HANDOFF_SLACKS:%=$(HANDOFF_DIR)/%): $(HANDOFF_DIR)/port_slack_%.txt: $(HANDOFF_DIR)/check_views.txt
	cp $(HANDOFF_WORK)/alone_$*.txt $@

# every file with its size, sum, mode, clock, commit and origin
handoff_mode = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
handoff_sdc_origin = $(call handoff_constraints,$(call handoff_mode,$(1))) with the arrivals at \
  $(lastword $(subst _, ,$(1))), scripts/handoff_sdc.py

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_FILES:%=$(HANDOFF_DIR)/%) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --out $@ \
	  --modes $(foreach mode,$(HANDOFF_MODES),"$(mode)=$(HANDOFF_CLOCK_$(mode))") --source \
	  "spey_dpc.gds=$(LAYOUT_DIR)/final.gds, cells and macros merged by flow/gds.py" \
	  "spey_dpc.lef=$(VIEW_DIR)/spey_dpc.lef, flow/views.tcl" \
	  $(foreach view,$(HANDOFF_VIEWS),"spey_dpc_$(view).lib=$(call handoff_view_lib,$(view)), flow/views.tcl with $(VIEW_DIR)/constraints/spey_dpc_$(call handoff_mode,$(view)).sdc") \
	  "spey_dpc.v=$(LAYOUT_DIR)/final.odb, logical netlist without physical-only cells for timing and simulation, scripts/handoff_netlist.tcl" \
	  "spey_dpc_pwr.v=$(LAYOUT_DIR)/final.odb, physical netlist with supply pins and the fill and tap cells for LVS, scripts/handoff_netlist.tcl" \
	  $(foreach corner,$(HANDOFF_CORNERS),"spey_dpc_$(corner).spef=$(LAYOUT_DIR)/spey_dpc_$(corner).spef, final stage") \
	  $(foreach view,$(HANDOFF_VIEWS),"spey_dpc_$(view).sdc=$(call handoff_sdc_origin,$(view))") \
	  $(foreach view,$(HANDOFF_VIEWS),"port_slack_$(view).txt=spey_dpc_$(view).sdc read alone, scripts/handoff_alone.tcl") \
	  "power_full.txt=+test=workload on $(CHECK_NETLIST), $(LAYOUT_DIR)/final.odb with spey_dpc_typical.spef, scripts/handoff_power.tcl and .py" \
	  "power_idle.txt=+test=idle on $(CHECK_NETLIST), $(LAYOUT_DIR)/final.odb with spey_dpc_typical.spef, scripts/handoff_power.tcl and .py" \
	  "power_partial.txt=+test=quarter on $(CHECK_NETLIST), $(LAYOUT_DIR)/final.odb with spey_dpc_typical.spef, scripts/handoff_power.tcl and .py" \
	  $(foreach run,full=workload idle=idle partial=quarter,"power_1600_$(firstword $(subst =, ,$(run))).txt=+test=$(lastword $(subst =, ,$(run))) +period_ns=0.625 on $(CHECK_NETLIST), $(LAYOUT_DIR)/final.odb with spey_dpc_typical.spef, scripts/handoff_power.tcl and .py") \
	  "clock_insertion.txt=$(LAYOUT_DIR)/final.odb with the slow and fast parasitics, scripts/clock_insertion.tcl" \
	  "spey_dpc_pins.rst=$(LAYOUT_DIR)/final.def, scripts/pin_table.py" \
	  "check_views.txt=scripts/check_views.py"

# Each planted fault must fail the check, on its own item, and on the named view where one is given:
# $(call handoff_expect_failure,NAME,ITEM,COMMAND[,VIEW LABEL])
define handoff_expect_failure
@echo "handoff-bad: $(1), the check must fail"
@if $(3) > $(HANDOFF_WORK)/bad/$(1).log 2>&1; then echo "handoff-bad: FAIL, the check passed $(1)"; exit 1; fi
@grep '^  FAIL' $(HANDOFF_WORK)/bad/$(1).log | grep -F '$(2)' | grep -F '$(or $(4),$(2))' \
  || { echo "handoff-bad: FAIL, $(1) failed, but not on $(2)$(if $(4), in $(4))"; exit 1; }
@echo "handoff-bad: $(1) failed as it must"
endef

handoff-bad: layout-gds layout-views
	@$(MAKE) --no-print-directory handoff-bad-views CHECK_DEF=$(LAYOUT_DIR)/final.def

handoff-bad-views: $(HANDOFF_CHECKED) $(HANDOFF_DIR)/spey_dpc_func_slow.sdc $(HANDOFF_DIR)/spey_dpc_1600_func_slow.sdc
	@mkdir -p $(HANDOFF_WORK)/bad
	$(PYTHON) scripts/check_views.py --break pin-edge $(HANDOFF_DIR)/spey_dpc.lef $(HANDOFF_WORK)/bad/pin_edge.lef
	$(call handoff_expect_failure,pin-edge,s_axis_tvalid on the inside edge,$(call handoff_check,$(HANDOFF_WORK)/bad/pin_edge.lef,$(HANDOFF_DIR)/spey_dpc_func_slow.lib,$(HANDOFF_DIR)/spey_dpc.v,$(HANDOFF_WORK)/alone_func_slow.txt))
	$(PYTHON) scripts/check_views.py --break bundle $(HANDOFF_DIR)/spey_dpc.lef $(HANDOFF_WORK)/bad/bundle.lef
	$(call handoff_expect_failure,bundle,on bundle 1 ,$(call handoff_check,$(HANDOFF_WORK)/bad/bundle.lef,$(HANDOFF_DIR)/spey_dpc_func_slow.lib,$(HANDOFF_DIR)/spey_dpc.v,$(HANDOFF_WORK)/alone_func_slow.txt))
	$(PYTHON) scripts/check_views.py --break direction $(HANDOFF_DIR)/spey_dpc.v $(HANDOFF_WORK)/bad/direction.v
	$(call handoff_expect_failure,direction,m_axis_tready input against output,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_DIR)/spey_dpc_func_slow.lib,$(HANDOFF_WORK)/bad/direction.v,$(HANDOFF_WORK)/alone_func_slow.txt))
	$(PYTHON) scripts/check_views.py --break timing $(HANDOFF_DIR)/spey_dpc_func_slow.lib $(HANDOFF_WORK)/bad/timing.lib
	$(call handoff_expect_failure,timing,at s_axis_tvalid rise,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_WORK)/bad/timing.lib,$(HANDOFF_DIR)/spey_dpc.v,$(HANDOFF_WORK)/alone_func_slow.txt))
	$(PYTHON) scripts/check_views.py --break physical $(HANDOFF_DIR)/spey_dpc.v $(HANDOFF_WORK)/bad/physical.v
	$(call handoff_expect_failure,physical,no physical-only cell among,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_DIR)/spey_dpc_func_slow.lib,$(HANDOFF_WORK)/bad/physical.v,$(HANDOFF_WORK)/alone_func_slow.txt))
	$(PYTHON) scripts/check_views.py --break sdc-source $(HANDOFF_DIR)/spey_dpc_func_slow.sdc $(HANDOFF_WORK)/bad/sdc_source.sdc
	@$(call handoff_alone,func,slow,$(HANDOFF_WORK)/bad/sdc_source.sdc,$(HANDOFF_WORK)/bad/alone_sdc_source.txt,bad_sdc_source)
	$(call handoff_expect_failure,sdc-source,outside the hand-off folder,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_DIR)/spey_dpc_func_slow.lib,$(HANDOFF_DIR)/spey_dpc.v,$(HANDOFF_WORK)/bad/alone_sdc_source.txt))
	$(PYTHON) scripts/check_views.py --break sdc-delay $(HANDOFF_DIR)/spey_dpc_func_slow.sdc $(HANDOFF_WORK)/bad/sdc_delay.sdc
	@$(call handoff_alone,func,slow,$(HANDOFF_WORK)/bad/sdc_delay.sdc,$(HANDOFF_WORK)/bad/alone_sdc_delay.txt,bad_sdc_delay)
	$(call handoff_expect_failure,sdc-delay,m_axis_tready clk_dsp setup,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_DIR)/spey_dpc_func_slow.lib,$(HANDOFF_DIR)/spey_dpc.v,$(HANDOFF_WORK)/bad/alone_sdc_delay.txt))
	$(PYTHON) scripts/check_views.py --break timing $(HANDOFF_DIR)/spey_dpc_1600_func_slow.lib $(HANDOFF_WORK)/bad/grade_timing.lib
	$(call handoff_expect_failure,grade-timing,at s_axis_tvalid rise,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_WORK)/bad/grade_timing.lib,$(HANDOFF_DIR)/spey_dpc.v,$(HANDOFF_WORK)/alone_1600_func_slow.txt,1600_func_slow),1600 func slow setup)
	$(PYTHON) scripts/check_views.py --break sdc-delay $(HANDOFF_DIR)/spey_dpc_1600_func_slow.sdc $(HANDOFF_WORK)/bad/grade_sdc_delay.sdc
	@$(call handoff_alone,1600_func,slow,$(HANDOFF_WORK)/bad/grade_sdc_delay.sdc,$(HANDOFF_WORK)/bad/alone_grade_sdc_delay.txt,bad_grade_sdc_delay)
	$(call handoff_expect_failure,grade-sdc-delay,m_axis_tready clk_dsp setup,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_DIR)/spey_dpc_1600_func_slow.lib,$(HANDOFF_DIR)/spey_dpc.v,$(HANDOFF_WORK)/bad/alone_grade_sdc_delay.txt,1600_func_slow),1600 func slow:)
# Without its grade_period line the grade's SDC falls back to 709 ps, which its port slacks must show.
	grep -v '^set grade_period ' $(HANDOFF_DIR)/spey_dpc_1600_func_slow.sdc > $(HANDOFF_WORK)/bad/grade_period.sdc
	@! cmp -s $(HANDOFF_DIR)/spey_dpc_1600_func_slow.sdc $(HANDOFF_WORK)/bad/grade_period.sdc \
	  || { echo "handoff-bad: FAIL, no grade_period in $(HANDOFF_DIR)/spey_dpc_1600_func_slow.sdc"; exit 1; }
	@$(call handoff_alone,1600_func,slow,$(HANDOFF_WORK)/bad/grade_period.sdc,$(HANDOFF_WORK)/bad/alone_grade_period.txt,bad_grade_period)
	$(call handoff_expect_failure,grade-period,worst setup and hold slack of every port,$(call handoff_check,$(HANDOFF_DIR)/spey_dpc.lef,$(HANDOFF_DIR)/spey_dpc_1600_func_slow.lib,$(HANDOFF_DIR)/spey_dpc.v,$(HANDOFF_WORK)/bad/alone_grade_period.txt,1600_func_slow),1600 func slow:)
	@echo "handoff-bad: every planted fault failed the views check"

# the port slack section of the integration notes, from the hand-off as it stands
PORT_SLACK_DOC = doc/port_slack.rst
port_slack_table = $(PYTHON) scripts/port_slack_table.py --command "make port-slack-table"

port-slack-table:
	@test -s $(HANDOFF_DIR)/MANIFEST.tsv || { echo "port-slack-table: FAIL, no hand-off, run make handoff"; exit 1; }
	$(port_slack_table) --handoff $(HANDOFF_DIR) --out $(PORT_SLACK_DOC)

# A slack row cut short and a missing slack file must each fail the table.
port-slack-table-bad:
	@test -s $(HANDOFF_DIR)/MANIFEST.tsv || { echo "port-slack-table-bad: FAIL, no hand-off, run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_WORK)/bad/port_slack && mkdir -p $(HANDOFF_WORK)/bad/port_slack/row $(HANDOFF_WORK)/bad/port_slack/file
	cp $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_DIR)/port_slack_*.txt $(HANDOFF_WORK)/bad/port_slack/row/
	cp $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_DIR)/port_slack_*.txt $(HANDOFF_WORK)/bad/port_slack/file/
	sed -i '0,/^s_axis_tdata\[0\] /s/^\(s_axis_tdata\[0\] *input *clk_dsp\) .*/\1/' $(HANDOFF_WORK)/bad/port_slack/row/port_slack_func_fast.txt
	@! cmp -s $(HANDOFF_DIR)/port_slack_func_fast.txt $(HANDOFF_WORK)/bad/port_slack/row/port_slack_func_fast.txt \
	  || { echo "port-slack-table-bad: FAIL, no s_axis_tdata[0] row to cut"; exit 1; }
	rm $(HANDOFF_WORK)/bad/port_slack/file/port_slack_1600_func_slow.txt
	@for case in row file; do \
	  echo "port-slack-table-bad: $$case, the table must fail"; \
	  if $(port_slack_table) --handoff $(HANDOFF_WORK)/bad/port_slack/$$case --out $(HANDOFF_WORK)/bad/port_slack/$$case.rst \
	    > $(HANDOFF_WORK)/bad/port_slack/$$case.log 2>&1; then echo "port-slack-table-bad: FAIL, the table took the $$case fault"; exit 1; fi; \
	  cat $(HANDOFF_WORK)/bad/port_slack/$$case.log; \
	done
	@grep -q "port_slack_func_fast.txt line [0-9]*: unread: s_axis_tdata\[0\] *input *clk_dsp$$" $(HANDOFF_WORK)/bad/port_slack/row.log \
	  || { echo "port-slack-table-bad: FAIL, the cut row failed, but not as unread"; exit 1; }
	@grep -q "no file .*port_slack_1600_func_slow.txt" $(HANDOFF_WORK)/bad/port_slack/file.log \
	  || { echo "port-slack-table-bad: FAIL, the missing file failed, but not as missing"; exit 1; }
	@echo "port-slack-table-bad: both planted faults failed the table"

# this hand-off's abstract and timing views against an earlier release's hand-off, for the integration notes
VIEW_BASE ?=

# moves of the signal pins against an earlier release's LEF abstract, for the integration notes; it
# fails where a name, direction, edge, layer or the order along an edge changed
PIN_MOVES_DOC = doc/pin_moves.rst

pin-moves:
	@test -n "$(VIEW_BASE)" || { echo "pin-moves: FAIL, give VIEW_BASE, the folder of the earlier hand-off"; exit 1; }
	@test -s $(HANDOFF_DIR)/spey_dpc.lef || { echo "pin-moves: FAIL, no hand-off, run make handoff"; exit 1; }
	$(PYTHON) scripts/lef_pin_moves.py --old $(VIEW_BASE)/spey_dpc.lef --new $(HANDOFF_DIR)/spey_dpc.lef --out $(PIN_MOVES_DOC)

view-diff:
	@test -n "$(VIEW_BASE)" || { echo "view-diff: FAIL, give VIEW_BASE, the folder of the earlier hand-off"; exit 1; }
	@test -s $(VIEW_BASE)/MANIFEST.tsv || { echo "view-diff: FAIL, no hand-off in $(VIEW_BASE)"; exit 1; }
	@test -s $(HANDOFF_DIR)/MANIFEST.tsv || { echo "view-diff: FAIL, no hand-off, run make handoff"; exit 1; }
	python3 scripts/compare_views.py --old $(VIEW_BASE) --new $(HANDOFF_DIR) --liberty $(HANDOFF_LIBS) \
	  > $(HANDOFF_WORK)/view_differences.txt || { cat $(HANDOFF_WORK)/view_differences.txt; exit 1; }
	@cat $(HANDOFF_WORK)/view_differences.txt
	@cmp <(tail -n +2 $(HANDOFF_DIR)/spey_dpc_pins.rst) <(tail -n +2 doc/pins.rst) \
	  || { echo "view-diff: FAIL, the pin table differs from doc/pins.rst"; exit 1; }
	@cmp <(tail -n +2 $(HANDOFF_DIR)/spey_dpc_pins.rst) <(tail -n +2 $(VIEW_BASE)/spey_dpc_pins.rst) \
	  || { echo "view-diff: FAIL, the pin table differs from $(VIEW_BASE)"; exit 1; }
	@echo "view-diff: the pin table, its source line aside, equals doc/pins.rst and that of $(VIEW_BASE)"
