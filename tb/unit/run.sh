#!/usr/bin/env bash
# arithmetic unit tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit
jobs=4

# pass the arguments to every testbench build
# With -DBREAK_EXPECTED each testbench corrupts one expected value, so every test must fail.
extra_options=("$@")

rtl_files=()
for name in dpc_pkg dpc_prefix_add dpc_trig_quarter dpc_trig_rom dpc_phase_gen dpc_pair_product \
            dpc_lane dpc_decide dpc_rotation_table dpc_correct dpc_correct_seq dpc_egress_port dpc_egress; do
  rtl_files+=("$root/rtl/$name.sv")
done

failures=()
results=()

# check the tools and sources first
if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator is not on PATH"
  exit 1
fi
for file in "${rtl_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing source $file"
    exit 1
  fi
done
mkdir -p "$build" || exit 1
echo "unit tests in $build with $(verilator --version)"
if [ ${#extra_options[@]} -gt 0 ]; then
  echo "extra build options: ${extra_options[*]}"
fi

# lint every unit with all warnings
lint() {
  local top=$1
  shift
  local label=lint_${top}${1:+_${1#-G}}
  local log=$build/$label.log
  if verilator --lint-only -Wall "$root/tb/unit/lint.vlt" "${rtl_files[@]}" --top-module "$top" "$@" \
       > "$log" 2>&1; then
    echo "  lint $top${*:+ $*}: clean"
    results+=("PASS $label")
  else
    echo "  lint $top${*:+ $*}: warnings or errors, see $log"
    grep -m 5 '^%' "$log" | sed 's/^/    /'
    results+=("FAIL $label")
    failures+=("$label")
  fi
}

echo "lint"
lint dpc_prefix_add -GWIDTH=2
lint dpc_prefix_add -GWIDTH=33
lint dpc_pair_product
for lanes in 1 3 4 6 12; do
  lint dpc_phase_gen -GLANES=$lanes
done
lint dpc_trig_rom
lint dpc_lane
for lanes in 3 4 6 12; do
  lint dpc_decide -GLANES=$lanes
done
lint dpc_rotation_table
lint dpc_correct
lint dpc_correct_seq
lint dpc_egress

# build and run one testbench
run_test() {
  local harness=$1
  local label=$2
  shift 2
  local directory=$build/$label
  local build_log=$build/$label.build.log
  local run_log=$build/$label.run.log
  local status

  echo "$label: building"
  if ! verilator --binary --timing -Wall -j "$jobs" --Mdir "$directory" -o "$harness" \
       "$root/tb/unit/lint.vlt" "${rtl_files[@]}" "$root/tb/unit/$harness.sv" --top-module "$harness" \
       "$@" "${extra_options[@]}" > "$build_log" 2>&1; then
    echo "$label: build failed, see $build_log"
    grep -m 5 '^%' "$build_log" | sed 's/^/    /'
    results+=("FAIL $label (build)")
    failures+=("$label")
    return
  fi

  echo "$label: running"
  timeout 300 "$directory/$harness" > "$run_log" 2>&1
  status=$?
  sed 's/^/    /' "$run_log" | grep -v '^    - \|^    \['
  if [ $status -eq 0 ] && grep -q '^PASS' "$run_log" && ! grep -q '^FAIL' "$run_log"; then
    results+=("PASS $label")
  else
    echo "$label: failed with exit status $status, see $run_log"
    results+=("FAIL $label")
    failures+=("$label")
  fi
}

echo "testbenches"
run_test tb_prefix_add tb_prefix_add
run_test tb_pair_product tb_pair_product
for lanes in 1 3 4 6 12; do
  run_test tb_phase_gen tb_phase_gen_L$lanes -GLANES=$lanes
done
run_test tb_trig_rom tb_trig_rom
run_test tb_lane tb_lane
for lanes in 3 4 6 12; do
  run_test tb_decide tb_decide_L$lanes -GLANES=$lanes
done
run_test tb_rotation_table tb_rotation_table
run_test tb_correct tb_correct

# egress against the release 2.0 egress
run_test egress_tb egress_tb "$root/tb/unit/egress_ref.sv"

# correction sequencer against the release 2.0 sequencer
run_test correct_seq_tb correct_seq_tb "$root/tb/unit/correct_seq_ref.sv"

# summary
echo "summary"
for result in "${results[@]}"; do
  echo "  $result"
done
if [ ${#failures[@]} -gt 0 ]; then
  echo "FAIL: ${#failures[@]} of ${#results[@]} checks failed: ${failures[*]}"
  exit 1
fi
echo "PASS: all ${#results[@]} checks passed"
