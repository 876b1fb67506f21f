# layout stages

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/spey_dpc.v
# The layout is built for the 1.6 GHz grade, whose constraints read the specification's; the
# specification's 709 ps clock is then met with the grade's margin.
LAYOUT_SDC ?= constraints/spey_dpc_1600_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/spey_dpc_1600_shift.sdc
LAYOUT_FUNC_SDC = $(LAYOUT_SDC)
OPENROAD ?= openroad
PYTHON_EXE ?= python3
PICTURE_WIDTH ?= 900
PICTURE_ROUTED_WIDTH ?= 640
VIEW_DIR = $(LAYOUT_DIR)/views
VIEW_CORNERS = slow typical fast

export LAYOUT_DIR LAYOUT_SDC LAYOUT_FUNC_SDC LAYOUT_SHIFT_SDC

# Each stage is rerun only when the hash of its inputs changes, so a touched
# but unchanged file, or a stage that writes the same database again, costs nothing.
LAYOUT_COMMON := flow/settings.tcl $(LAYOUT_HOOKS) $(LAYOUT_SDC) constraints/spey_dpc_func.sdc constraints/spey_dpc_common.sdc
LAYOUT_PLACE := flow/place.tcl $(LAYOUT_COMMON)

floorplan_inputs := $(LAYOUT_NETLIST) flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl $(LAYOUT_COMMON)
pins_inputs := $(LAYOUT_DIR)/floorplan.odb flow/pins.tcl doc/pins.rst $(LAYOUT_COMMON)
pdn_inputs := $(LAYOUT_DIR)/pins.odb flow/pdn.tcl $(LAYOUT_COMMON)
prelim_inputs := $(LAYOUT_DIR)/pdn.odb $(LAYOUT_PLACE)
scan_inputs := $(LAYOUT_DIR)/prelim.odb flow/scan_stitch.tcl $(LAYOUT_PLACE)
global_inputs := $(LAYOUT_DIR)/scan.odb flow/spares.tcl $(LAYOUT_PLACE)
repair_inputs := $(LAYOUT_DIR)/global.odb $(LAYOUT_PLACE)
placed_inputs := $(LAYOUT_DIR)/repair.odb $(LAYOUT_PLACE)

# Stages from the clock tree on time both modes.
LAYOUT_TIMED := $(LAYOUT_COMMON) $(LAYOUT_SHIFT_SDC) constraints/spey_dpc_shift.sdc flow/extract.tcl
cts_inputs := $(LAYOUT_DIR)/placed.odb flow/cts.tcl flow/scan_restitch.tcl $(LAYOUT_TIMED)
groute_inputs := $(LAYOUT_DIR)/cts.odb flow/route.tcl $(LAYOUT_TIMED)
route_inputs := $(LAYOUT_DIR)/groute.odb flow/route.tcl $(LAYOUT_TIMED)
eco_inputs := $(LAYOUT_DIR)/route.odb flow/eco.tcl flow/port_skew_repair.tcl $(LAYOUT_TIMED)
final_inputs := $(LAYOUT_DIR)/eco.odb flow/finish.tcl flow/vt_recovery.tcl $(LAYOUT_TIMED)
gds_inputs := $(LAYOUT_DIR)/final.def flow/gds.py flow/settings.tcl
views_inputs := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/spey_dpc_slow.spef flow/views.tcl $(LAYOUT_TIMED)

floorplan_script := flow/floorplan.tcl
pins_script := flow/pins.tcl
pdn_script := flow/pdn.tcl
prelim_script := flow/place.tcl
scan_script := flow/place.tcl
global_script := flow/place.tcl
repair_script := flow/place.tcl
placed_script := flow/place.tcl
cts_script := flow/cts.tcl
groute_script := flow/route.tcl
route_script := flow/route.tcl
eco_script := flow/eco.tcl
final_script := flow/finish.tcl

LAYOUT_STAGES := floorplan pins pdn prelim scan global repair placed cts groute route eco final

.PHONY: layout layout-picture layout-check layout-check-bad layout-early layout-clean FORCE
.PHONY: layout-route layout-final layout-gds layout-views layout-picture-final layout-picture-units
.DELETE_ON_ERROR:

layout: $(LAYOUT_DIR)/placed.odb
layout-route: $(LAYOUT_DIR)/route.odb
layout-final: $(LAYOUT_DIR)/final.odb
layout-gds: $(LAYOUT_DIR)/final.gds
layout-views: $(VIEW_DIR)/spey_dpc.lef

FORCE:

# hash a stage's inputs, keeping the old stamp when nothing changed
# Two makes may hash the same stage at once (CI runs the routed checks side by side), so each
# writes a file of its own and only a renaming, which is atomic, replaces the stamp.
$(LAYOUT_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(PNR)'; sha256sum $($*_inputs); } > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "layout: $* inputs changed"; fi

define layout_stage
$(LAYOUT_DIR)/$(1).hash: $$($(1)_inputs)

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).hash
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: running $(1), log in $(LAYOUT_DIR)/logs/$(1).log"
	@LAYOUT_STAGE=$(1) NETLIST=$(LAYOUT_NETLIST) $(PNR) $($(1)_script) \
	  > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^\(outline\|utilization\|scan \|macro \|clk_\|$(1) \)" $(LAYOUT_DIR)/logs/$(1).log || true

$(LAYOUT_DIR)/$(1).def: $(LAYOUT_DIR)/$(1).odb
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# the final stage also writes the netlist and the parasitics of each corner
$(LAYOUT_DIR)/spey_dpc.v $(LAYOUT_DIR)/spey_dpc_slow.spef: $(LAYOUT_DIR)/final.odb

# merge the cells' layouts into the routed design
$(LAYOUT_DIR)/gds.hash: $(gds_inputs)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.hash
	@echo "layout: running gds, log in $(LAYOUT_DIR)/logs/gds.log"
	@$(PYTHON_EXE) flow/gds.py --settings flow/settings.tcl --def $(LAYOUT_DIR)/final.def --out $@ \
	  > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(LAYOUT_DIR)/logs/gds.log || true

# Each timing view is written in a session with its corner alone, from constraints without the
# driving cells, so that neither another corner nor an assumed driver leaks into the arcs.
$(LAYOUT_DIR)/views.hash: $(views_inputs)

# The shift mode has its slow and fast views, with the func views under their first names. The
# 1.6 GHz grade's views are named after its constraints (spey_dpc_1600_func_slow.lib). Every
# constraint file is copied, since the grade's copies source the copies of the specification's.
VIEW_LIST = lef $(VIEW_CORNERS:%=func_%) shift_slow shift_fast $(VIEW_CORNERS:%=1600_func_%) 1600_shift_slow 1600_shift_fast

$(VIEW_DIR)/spey_dpc.lef: $(LAYOUT_DIR)/views.hash
	@mkdir -p $(VIEW_DIR)/constraints $(LAYOUT_DIR)/logs
	@for sdc in $(wildcard constraints/spey_dpc_*.sdc); do \
	  grep -v '^set_driving_cell' $$sdc > $(VIEW_DIR)/constraints/$$(basename $$sdc); done
	@for view in $(VIEW_LIST); do \
	  mode=$${view%_*}; corner=$${view##*_}; log=views_$$view; \
	  if [ $$view = lef ]; then mode=func; fi; \
	  if [ $$mode = func ]; then log=views_$$corner; fi; \
	  echo "layout: running views $$view, log in $(LAYOUT_DIR)/logs/$$log.log"; \
	  LAYOUT_STAGE=views VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SDC=$(VIEW_DIR)/constraints/spey_dpc_$$mode.sdc \
	    $(PNR) flow/views.tcl > $(LAYOUT_DIR)/logs/$$log.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/logs/$$log.log; rm -f $@; exit 1; }; \
	done

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_ROUTED_WIDTH) PICTURE_ROUTED=1 \
	  $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_final.log 2>&1

layout-picture: $(LAYOUT_DIR)/placed.png
layout-picture-final: $(LAYOUT_DIR)/final.png

# hold the placed design to the floorplan and scan targets
layout_check = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
  --floorplan $(LAYOUT_DIR)/floorplan.def --placed $(1)

layout-check: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/floorplan.def
	$(call layout_check,$<)

# show that the check fails on a placed DEF with broken targets
layout-check-bad: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/floorplan.def
	python3 scripts/check_floorplan.py --break $< $(LAYOUT_DIR)/broken.def
	! $(call layout_check,$(LAYOUT_DIR)/broken.def)

layout-early: $(LAYOUT_DIR)/placed.def
	signoff run signoff/spey_dpc.toml --early $(LAYOUT_DIR)/placed.def --out build/signoff-early

layout-clean:
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.hash $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	rm -rf $(LAYOUT_DIR)/*.gds $(LAYOUT_DIR)/*.spef $(LAYOUT_DIR)/spey_dpc.v $(VIEW_DIR)

# placed cells by unit, with the macros and the pins, for the README
$(LAYOUT_DIR)/units.png: $(LAYOUT_DIR)/final.def flow/picture_units.py
	$(PYTHON_EXE) flow/picture_units.py --def $< --out $@ --width 720

layout-picture-units: $(LAYOUT_DIR)/units.png
