# release 1.1: functional ECO on the released routed database

ECO_PATCH = eco/decision_ties.patch
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_SYNTH = $(ECO_SRC)/build/synth/spey_dpc.v
ECO_CONFIG = signoff/spey_dpc_eco.toml
ECO_PNR = LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(LAYOUT_DIR)/final.odb ECO_EDITS=$(ECO_DIR)/diff/edits.txt $(PNR)
ECO_TESTS = $(filter-out ties,$(BENCH_TESTS)) ties
ECO_FROZEN_RTL = $(addprefix $(CURDIR)/,$(BENCH_RTL))
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)

# Recursive runs on the ECO layout take its final database as it is: with no stage list the frozen
# flow defines no rule that could rebuild it, and neither do the ECO's own rules below.
ECO_AS_BUILT = LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_STAGES=

.PHONY: eco-src eco-synth eco-bench eco-bench-frozen eco-diff eco-layout eco-gds eco-views eco-equiv
.PHONY: eco-checks eco-signoff eco-handoff eco-clean eco-diff-bad eco-picture eco-view-diff

# copy the project and apply the patch
eco-src: $(ECO_DIR)/design.json

# The copy is made in a stage folder, and only files whose content changed reach the copy, which other
# runs may be reading, so that its times change with its content alone.
$(ECO_DIR)/design.json: $(ECO_PATCH) FORCE
	@rm -rf $(ECO_DIR)/stage
	@mkdir -p $(ECO_DIR)/stage $(ECO_SRC)
	@rsync -a --exclude /build --exclude /.git ./ $(ECO_DIR)/stage/
	@patch -p1 -s -d $(ECO_DIR)/stage --no-backup-if-mismatch < $(ECO_PATCH)
	@cd $(ECO_DIR)/stage && python3 model/gen_cases.py > ../cases.log 2>&1 || { tail -n 5 ../cases.log; exit 1; }
	@rsync -rlp --checksum --delete --exclude /build $(ECO_DIR)/stage/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/stage
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"
	@python3 scripts/eco_design.py $(ECO_SRC) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the patched model, unit benches and testbench on the patched RTL, all runs and the ties, in two and
# four states
eco-bench: eco-src
	$(MAKE) -C $(ECO_SRC) --no-print-directory model-check unit
	$(MAKE) -C $(ECO_SRC) --no-print-directory bench bench-four-state BENCH_TESTS="$(ECO_TESTS)"

# the ties run of the patched bench must fail on the frozen RTL
eco-bench-frozen: eco-src
	@echo "eco-bench-frozen: the ties run on the frozen RTL, which must fail"
	@if $(MAKE) -C $(ECO_SRC) --no-print-directory bench BENCH_TESTS=ties BENCH_BUILD=build/bench-frozen \
	  BENCH_RTL="$(ECO_FROZEN_RTL)"; then echo "eco-bench-frozen: FAIL, the frozen RTL passed the ties run"; exit 1; \
	  else echo "eco-bench-frozen: the frozen RTL fails the ties run, as it must"; fi

# synthesis of the patched RTL, in the copy
eco-synth: eco-src
	$(MAKE) -C $(ECO_SRC) --no-print-directory synth

$(ECO_SYNTH): eco-synth

# the patched netlist against the released layout, as pin edits
eco-diff: $(ECO_DIR)/diff/edits.txt

$(ECO_DIR)/diff/inputs.sha256: $(ECO_SYNTH) $(LAYOUT_DIR)/final.def scripts/eco_diff.py scripts/cell_models.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/diff/edits.txt: $(ECO_DIR)/diff/inputs.sha256
	python3 scripts/eco_diff.py --frozen $(LAYOUT_DIR)/final.def --patched $(ECO_SYNTH) \
	  --liberty $(EQUIV_LIBERTY) --ignore-ports scan_out --out $(@D) > $(@D)/eco_diff.log 2>&1 \
	  || { tail -n 5 $(@D)/eco_diff.log; exit 1; }
	@grep '^eco_diff' $(@D)/eco_diff.log

# The comparison after the edits must fail when two edits swap their nets.
eco-diff-bad: $(ECO_DIR)/diff/edits.txt
	@echo "eco-diff-bad: bad input, the check must fail"
	@if python3 scripts/eco_diff.py --frozen $(LAYOUT_DIR)/final.def --patched $(ECO_SYNTH) --liberty $(EQUIV_LIBERTY) \
	  --ignore-ports scan_out --out $(ECO_DIR)/diff-bad --break > $(ECO_DIR)/diff-bad.log 2>&1; \
	  then echo "eco-diff-bad: FAIL, swapped edits passed"; exit 1; \
	  else grep '^eco_diff: FAIL' $(ECO_DIR)/diff-bad.log; echo "eco-diff-bad: failed as it must"; fi

ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))

# Each ECO step saves its database and reruns only when its inputs' content changes.
eco_hash = @mkdir -p $(ECO_LAYOUT)/logs; { echo '$(PNR)'; sha256sum $(1); } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the edits on the released database
$(ECO_LAYOUT)/edited.hash: $(LAYOUT_DIR)/final.odb $(ECO_DIR)/diff/edits.txt flow/eco_edit.tcl flow/settings.tcl FORCE
	$(call eco_hash,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/edited.odb: $(ECO_LAYOUT)/edited.hash
	@echo "eco: running edits, log in $(ECO_LAYOUT)/logs/edited.log"
	@$(ECO_PNR) flow/eco_edit.tcl > $(ECO_LAYOUT)/logs/edited.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/logs/edited.log; exit 1; }
	@grep -h '^eco:' $(ECO_LAYOUT)/logs/edited.log

# the touched nets routed with every other wire held
$(ECO_LAYOUT)/touched.hash: $(ECO_LAYOUT)/edited.odb flow/eco_route.tcl flow/settings.tcl FORCE
	$(call eco_hash,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/touched_routed.def: $(ECO_LAYOUT)/touched.hash
	@echo "eco: running route, log in $(ECO_LAYOUT)/logs/route.log"
	@$(ECO_PNR) flow/eco_route.tcl > $(ECO_LAYOUT)/logs/route.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/logs/route.log; exit 1; }
	@grep -h '^eco:\|DRT-0199\|GRT-0014' $(ECO_LAYOUT)/logs/route.log | tail -n 3

# their wires spliced into the edited design, as the database that the final stage reads
$(ECO_LAYOUT)/eco.def: $(ECO_LAYOUT)/touched_routed.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --design $(ECO_LAYOUT)/edited.def --routed $< \
	  --nets $(ECO_LAYOUT)/touched_nets.txt --out $@

$(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/eco.def flow/eco_merge.tcl
	@$(ECO_PNR) flow/eco_merge.tcl > $(ECO_LAYOUT)/logs/merge.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/logs/merge.log; exit 1; }

# the frozen design's final stage: checks, netlist, parasitics and timing
$(ECO_LAYOUT)/final.hash: $(ECO_LAYOUT)/eco.odb flow/finish.tcl $(LAYOUT_TIMED) FORCE
	$(call eco_hash,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.hash
	@echo "eco: running final, log in $(ECO_LAYOUT)/logs/final.log"
	@LAYOUT_DIR=$(ECO_LAYOUT) $(PNR) flow/finish.tcl > $(ECO_LAYOUT)/logs/final.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/logs/final.log; exit 1; }
	@grep -h '^final func_slow clk_dsp\|^final func_fast clk_dsp\|^final antennas' $(ECO_LAYOUT)/logs/final.log

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/spey_dpc.v $(ECO_LAYOUT)/spey_dpc_slow.spef: $(ECO_LAYOUT)/final.odb

endif

eco-layout: $(ECO_LAYOUT)/final.odb

eco-gds: eco-layout
	@$(MAKE) --no-print-directory $(ECO_AS_BUILT) layout-gds

eco-views: eco-layout
	@$(MAKE) --no-print-directory $(ECO_AS_BUILT) layout-views

# The ECO netlist is proved equal to the patched RTL in the copy, whose synthesis gives the stages.
eco-equiv: eco-layout
	$(MAKE) -C $(ECO_SRC) --no-print-directory equiv EQUIV_NETLIST=$(CURDIR)/$(ECO_LAYOUT)/spey_dpc.v EQUIV_DIR=build/equiv-eco

# The project's own checks on the ECO layout, with the patched RTL and its synthesis, the reset check
# on its netlist too, and the floorplan and scan targets on its final DEF. The ECO leaves every scan
# connection as it was, so the chains are the released layout's.
eco-checks: eco-gds eco-views
	$(MAKE) --no-print-directory -k $(ECO_AS_BUILT) checks CHECK_DIR=$(ECO_DIR)/checks CHECK_SYNTH=$(ECO_SYNTH) \
	  CHECK_CHAINS=$(LAYOUT_DIR)/reports/scan_chains.txt \
	  RESET_CHECK_DIR=$(ECO_DIR)/checks/reset4 RESET_CHECK_NETLIST=$(ECO_SYNTH) BENCH_RTL="$(ECO_RTL)" \
	  POWER_BENCH='$$(CHECK_MODELS) $$(POWER_NETLIST) $(ECO_SRC)/tb/spey_dpc_tb.sv tb/power_trace_tb.sv'
	$(MAKE) --no-print-directory $(ECO_AS_BUILT) reset-check-netlist CHECK_DIR=$(ECO_DIR)/checks \
	  RESET_CHECK_DIR=$(ECO_DIR)/checks/reset4 RESET_CHECK_NETLIST=$(ECO_DIR)/checks/layout.v RESET_CHECK_NAME=layout
	$(call layout_check,$(ECO_LAYOUT)/final.def) > $(ECO_DIR)/checks/floorplan.log 2>&1 \
	  || { grep FAIL $(ECO_DIR)/checks/floorplan.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/checks/floorplan.log

# sign-off of the ECO, then the own checks on its layout
eco-signoff: eco-gds eco-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/spey_dpc_eco
	$(MAKE) --no-print-directory -k eco-checks

# hand-off views from the ECO database
ECO_HANDOFF_RUN = ECO decision_ties (release 1.1), final.odb $(shell sha256sum $(ECO_LAYOUT)/final.odb 2>/dev/null | cut -c1-12)

eco-handoff: eco-gds eco-views
	@$(MAKE) --no-print-directory $(ECO_AS_BUILT) handoff HANDOFF_DIR=$(ECO_DIR)/handoff \
	  HANDOFF_WORK=$(ECO_DIR)/handoff-work CHECK_DIR=$(ECO_DIR)/checks HANDOFF_RUN="$(ECO_HANDOFF_RUN)"

eco-clean:
	rm -rf $(ECO_DIR)

# the ECO layout by unit, with the rerouted nets' wires over faded cells
$(ECO_LAYOUT)/eco.png: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/touched_nets.txt flow/picture_units.py
	$(PYTHON_EXE) flow/picture_units.py --def $< --out $@ --width 720 --nets $(ECO_LAYOUT)/touched_nets.txt

eco-picture: $(ECO_LAYOUT)/eco.png

# the ECO's abstract and timing views against the frozen design's hand-off, for the integration notes
eco-view-diff:
	@test -s $(HANDOFF_DIR)/MANIFEST.tsv || { echo "eco-view-diff: FAIL, no frozen hand-off, run make handoff"; exit 1; }
	@test -s $(ECO_DIR)/handoff/MANIFEST.tsv || { echo "eco-view-diff: FAIL, no ECO hand-off, run make eco-handoff"; exit 1; }
	python3 scripts/compare_views.py --old $(HANDOFF_DIR) --new $(ECO_DIR)/handoff --liberty $(HANDOFF_LIBS) \
	  > $(ECO_DIR)/view_differences.txt || { cat $(ECO_DIR)/view_differences.txt; exit 1; }
	@cat $(ECO_DIR)/view_differences.txt
