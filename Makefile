# spey-dpc build

SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/spey_dpc.toml
$(shell mkdir -p build)

include tools/tools.mk
include tools/synth.mk
include flow/layout.mk
-include tools/sim.mk
-include tb/formal/survivors.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/power.mk

.PHONY: all rom cases model-check unit function early early-placed equiv-built route-check route-check-bad equiv-routed ci signoff lock area-record

all: layout

# keep the locked limits equal to the specification's copy
lock:
	signoff lock

# regenerate the trig ROM and the bench vectors from the reference model
rom:
	python3 model/gen_trig_rom.py

cases:
	python3 model/gen_cases.py

# reference model self-checks, the ROM symmetry check failing on a bad table included
model-check:
	python3 tests/test_model.py

# unit benches of the arithmetic units and the register port, and their planted failures
unit:
	tb/unit/run.sh
	! tb/unit/run.sh -DBREAK_EXPECTED > build/unit-bad.log 2>&1 || { echo "unit: planted failure passed"; exit 1; }
	tb/unit/run_regs.sh
	! tb/unit/run_regs.sh "-DINFO_EXPECTED=32'h000C600D" > build/unit-regs-bad.log 2>&1 || { echo "unit: planted failure passed"; exit 1; }

# testbench, coverage, mutants, design and lock as the sign-off command judges them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# constraints and taps of the placed design
early: $(LAYOUT_DIR)/placed.def
	$(MAKE) --no-print-directory early-placed

# the same on the placed design as it stands, without looking at the stages before it, so that it
# can run beside the routing stages
early-placed:
	@test -s $(LAYOUT_DIR)/placed.def || { echo "early-placed: FAIL, no $(LAYOUT_DIR)/placed.def"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/placed.def --out build/signoff-early

# routed layout against its timing, the router's markers and antennas
route_check = python3 scripts/check_route.py --log $(LAYOUT_DIR)/logs/final.log

route-check: $(LAYOUT_DIR)/final.odb
	$(route_check) --reports $(LAYOUT_DIR)/reports

# show that the gate fails on bounds that the layout misses: the routed layout re-timed with the
# clock crossing (func) and the rst_dsp_n paths (shift) bounded to 5 ps, each of which must fail it
# (the timer files the crossing under "path delay" and the reset paths, which end at the
# synchronizer's asynchronous reset, under "path delay" or "asynchronous"), and a summary that lacks
# a scene's line over every path group
route-check-bad: $(LAYOUT_DIR)/final.odb
	rm -rf build/route-bad
	mkdir -p build/route-bad
	cp -r $(LAYOUT_DIR)/reports build/route-bad/reports
	LAYOUT_DIR=build/route-bad BAD_DB=$(LAYOUT_DIR)/final.odb BAD_SPEF=$(LAYOUT_DIR)/spey_dpc_slow.spef \
	  $(PNR) scripts/route_bad_timing.tcl > build/route-bad/retime.log 2>&1 || { tail -n 20 build/route-bad/retime.log; exit 1; }
	! $(route_check) --reports build/route-bad/reports > build/route-bad/check.log
	cat build/route-bad/check.log
	grep -q "FAIL route_slack: setup func_slow path_delay" build/route-bad/check.log
	grep -E -q "FAIL route_slack: setup shift_slow (path_delay|asynchronous)" build/route-bad/check.log
	grep -v "^final shift_fast all hold" build/route-bad/reports/final_timing.txt > build/route-bad/cut_timing.txt
	mkdir -p build/route-bad/cut && cp build/route-bad/reports/final_drc.rpt build/route-bad/cut/
	mv build/route-bad/cut_timing.txt build/route-bad/cut/final_timing.txt
	! $(route_check) --reports build/route-bad/cut > build/route-bad/cut.log
	grep -q "no line over every path group for shift_fast hold" build/route-bad/cut.log

# where the area of the routed layout goes, by class, unit and region
area-record:
	@test -s $(LAYOUT_DIR)/final.odb || { echo "area-record: FAIL, no $(LAYOUT_DIR)/final.odb"; exit 1; }
	@mkdir -p build/area
	AREA_DB=$(LAYOUT_DIR)/final.odb AREA_OUT=build/area/area.txt $(PNR) scripts/area_record.tcl

# the synthesized netlist against the RTL, on a copy, so that it can run beside the layout stages
equiv-built:
	@test -s build/synth/spey_dpc.v || { echo "equiv-built: FAIL, no build/synth/spey_dpc.v"; exit 1; }
	@mkdir -p build/equiv-input
	cp build/synth/spey_dpc.v build/equiv-input/spey_dpc.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=build/equiv-input/spey_dpc.v

# the routed netlist against the RTL
equiv-routed: $(LAYOUT_DIR)/final.odb
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/spey_dpc.v EQUIV_DIR=build/equiv-routed

# what continuous integration runs
# The simulations need no layout, so they run beside synthesis and the layout. In the layout chain
# the synthesized netlist's proof and the early sign-off of the placed design run beside routing. Each line is marked with its target
# and each target's time is printed. The routed gate follows, then its planted faults beside the
# routed netlist's proof against the RTL; CI fails once both have ended, if either failed.
CI_CHECKS = model-check unit bench-four-state function
CI_PLACE = synth layout layout-check layout-check-bad
CI_BESIDE = equiv-built early-placed
CI_ROUTED = route-check
CI_ROUTED_BESIDE = route-check-bad equiv-routed
ci_target = start=$$(date +%s); $(MAKE) --no-print-directory -j1 $(1) 2>&1 | sed -u "s/^/[$(1)] /" \
  && echo "ci: $(1) took $$(( $$(date +%s) - start )) s"

ci:
	@$(MAKE) --no-print-directory -j2 ci-checks ci-layout

ci-checks:
	@set -o pipefail; for target in $(CI_CHECKS); do $(call ci_target,$$target) || exit 1; done

ci-layout:
	@set -o pipefail; for target in $(CI_PLACE); do $(call ci_target,$$target) || exit 1; done; \
	  ( for target in $(CI_BESIDE); do $(call ci_target,$$target) || exit 1; done ) & beside=$$!; \
	  ( $(call ci_target,layout-final) ); routed=$$?; \
	  wait $$beside || exit 1; test $$routed = 0 || exit 1; \
	  for target in $(CI_ROUTED); do $(call ci_target,$$target) || exit 1; done; \
	  pids=""; for target in $(CI_ROUTED_BESIDE); do ( $(call ci_target,$$target) ) & pids="$$pids $$!"; done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0

.PHONY: ci-checks ci-layout

# the whole sign-off on a clean build, then the project's own checks
# A release gives SIGNOFF_FLAGS=--release, so that the same run also meets the release bars.
SIGNOFF_FLAGS ?=

# The same layout is signed off at the specification's clock and at the 1.6 GHz grade's, one run
# after the other.
SIGNOFF_GRADE_CONFIG = signoff/spey_dpc_1600.toml
SIGNOFF_GRADE_FLAGS ?= $(SIGNOFF_FLAGS)

# The hand-off and its planted faults are built in the same checkout, and the port slack section of
# the integration notes is written last from that hand-off, so that it names the commit.
signoff: layout-gds layout-views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/spey_dpc
	signoff run $(SIGNOFF_GRADE_CONFIG) $(SIGNOFF_GRADE_FLAGS) --out build/signoff/spey_dpc_1600
	$(MAKE) -k checks
	$(MAKE) handoff
	$(MAKE) handoff-bad
	$(MAKE) port-slack-table-bad
	$(MAKE) port-slack-table
