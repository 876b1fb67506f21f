# mutation survivor checks

# Sign-off runs its mutants on a flattened copy of the design, which keeps none of the internal
# names, so the three survivors that only internal state shows are checked here instead.
SURVIVOR_DIR ?= build/survivors
SURVIVOR_MUTANTS = rom_valid_reset hold_count0 hold_bit2
SURVIVOR_PLANTED = hold_short
SURVIVOR_TESTS ?= $(BENCH_TESTS)
SURVIVOR_MODELS = $(sort $(wildcard tb/models/*.sv))
MUTATE = python3 tb/formal/mutate.py
SBY ?= sby

# two-state build of a bench from a file list: $(call survivor_build,DIR,LIST)
survivor_build = $(VERILATOR) $(BENCH_VERILATOR_FLAGS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir $(1)/obj -o bench -f $(2) > $(1)/verilator.log 2>&1 || { tail -n 20 $(1)/verilator.log; exit 1; }

# A run passes as the bench verdict says: exit 0, no BENCH FAIL, and its last verdict line BENCH PASS.
# Only the bench's own lines are read, so that no simulator's messages are matched here.
survivor_passed = [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log \
  && grep -e '^BENCH ' $$log | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: survivors internal-checks internal-checks-four-state internal-checks-bad survivor-cosim survivor-proofs

survivors: internal-checks internal-checks-four-state internal-checks-bad survivor-cosim survivor-proofs

# bench with the internal checks on the RTL, two-state as sign-off builds it
internal-checks: $(BENCH_FILES)
	@mkdir -p $(SURVIVOR_DIR)/rtl
	@{ echo +define+INTERNAL_CHECKS; printf '%s\n' $(BENCH_FILES); } > $(SURVIVOR_DIR)/rtl/bench.f
	$(call survivor_build,$(SURVIVOR_DIR)/rtl,$(SURVIVOR_DIR)/rtl/bench.f)
	@failed=0; \
	for test in $(SURVIVOR_TESTS); do \
	  log=$(SURVIVOR_DIR)/rtl/$$test.log; \
	  $(SURVIVOR_DIR)/rtl/obj/bench +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; \
	exit $$failed

# the same in four states
internal-checks-four-state: $(BENCH_FILES)
	@mkdir -p $(SURVIVOR_DIR)/four-state
	@{ echo +define+INTERNAL_CHECKS; printf '%s\n' $(BENCH_FILES); } > $(SURVIVOR_DIR)/four-state/bench.f
	@failed=0; \
	for test in $(SURVIVOR_TESTS); do \
	  log=$(SURVIVOR_DIR)/four-state/$$test.log; \
	  $(call check_sim_run,$(SURVIVOR_DIR)/four-state/bench.f,$(BENCH_TOP),+test=$$test +period_ns=$(BENCH_PERIOD_NS)) \
	    > $$log 2>&1; status=$$?; \
	  $(bench_verdict); \
	done; \
	exit $$failed

# Each survivor applied to a copy of the RTL must fail some run of the internal checks.
internal-checks-bad: $(BENCH_FILES)
	@for mutant in $(SURVIVOR_MUTANTS); do \
	  dir=$(SURVIVOR_DIR)/bad/$$mutant; \
	  $(MUTATE) $$mutant $$dir/rtl || exit 1; \
	  { echo +define+INTERNAL_CHECKS; cat $$dir/rtl/files.f; printf '%s\n' $(SURVIVOR_MODELS) tb/spey_dpc_tb.sv; } > $$dir/bench.f; \
	  caught=""; \
	  for test in $(SURVIVOR_TESTS); do \
	    log=$$dir/$$test.log; \
	    $(call check_sim_run,$$dir/bench.f,$(BENCH_TOP),+test=$$test +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; status=$$?; \
	    if ! { $(survivor_passed); }; then caught="$$caught $$test"; fi; \
	  done; \
	  if [ -z "$$caught" ]; then echo "$$mutant: every run passed, the internal checks miss it"; exit 1; fi; \
	  echo "$$mutant: caught by$$caught"; \
	  grep -h -m 1 MISMATCH $$dir/*.log | head -n 1; \
	done

# Co-simulation from all ones: the bench drives the RTL, and a mutated copy beside it gets the
# same inputs. A survivor passes with no port difference in any cycle, and the planted short
# hold must show one.
survivor-cosim: $(BENCH_FILES) tb/formal/port_compare.sv
	@mkdir -p $(SURVIVOR_DIR)/cosim
	@$(MUTATE) none $(SURVIVOR_DIR)/cosim/reference --prefix reference_
	@for mutant in $(SURVIVOR_MUTANTS) $(SURVIVOR_PLANTED); do \
	  dir=$(SURVIVOR_DIR)/cosim/$$mutant; \
	  $(MUTATE) $$mutant $$dir/rtl --prefix mutant_ || exit 1; \
	  cat $(SURVIVOR_DIR)/cosim/reference/files.f $$dir/rtl/files.f > $$dir/bench.f; \
	  printf '%s\n' $(SURVIVOR_MODELS) tb/formal/port_compare.sv tb/spey_dpc_tb.sv >> $$dir/bench.f; \
	  echo "$$mutant: building"; \
	  $(call survivor_build,$$dir,$$dir/bench.f); \
	  differences=0; failed=""; \
	  for test in $(SURVIVOR_TESTS); do \
	    log=$$dir/$$test.log; \
	    $$dir/obj/bench +verilator+rand+reset+1 +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	    if ! { $(survivor_passed); }; then failed="$$failed $$test"; fi; \
	    count=$$(sed -n 's/^PORT DIFFERENCES //p' $$log); \
	    if [ -z "$$count" ]; then failed="$$failed $$test"; count=0; fi; \
	    differences=$$((differences + count)); \
	  done; \
	  echo "$$mutant: $$differences port differences over $(words $(SURVIVOR_TESTS)) runs"; \
	  if [ -n "$$failed" ]; then echo "$$mutant: runs failed:$$failed"; exit 1; fi; \
	  case " $(SURVIVOR_PLANTED) " in \
	    *" $$mutant "*) [ $$differences -gt 0 ] || { echo "$$mutant: planted fault shows no difference"; exit 1; } ;; \
	    *) [ $$differences -eq 0 ] || exit 1 ;; \
	  esac; \
	done

# Property checks. Each .sby file holds its planted failure as a task that expects to fail.
survivor-proofs: tb/formal/decision_gate.sby tb/formal/rotation_halves.sby
	@rm -rf $(SURVIVOR_DIR)/proofs
	@mkdir -p $(SURVIVOR_DIR)/proofs
	@$(MUTATE) none $(SURVIVOR_DIR)/proofs/rtl
	@$(MUTATE) rom_valid_reset $(SURVIVOR_DIR)/proofs/rom_valid_reset
	@cp tb/formal/*.sby tb/formal/*_check.sv $(SURVIVOR_DIR)/proofs/
	@cd $(SURVIVOR_DIR)/proofs && for check in decision_gate rotation_halves; do \
	  $(SBY) -j 4 -f $$check.sby > $$check.log 2>&1; status=$$?; \
	  grep -e 'DONE' -e 'failed assertion' $$check.log; \
	  [ $$status -eq 0 ] || { echo "$$check: sby exit $$status, see $(SURVIVOR_DIR)/proofs/$$check.log"; exit 1; }; \
	done
