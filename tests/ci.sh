#!/usr/bin/env bash
# Landing checks: each step runs even if an earlier one failed, and the
# closing line counts them. Logs go to build/ci/.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/        /'
  fi
}

# A step that runs beside the others; its line is printed and counted once
# wait_background collects it.
background_steps=()
background() {
  local name=$1
  step "$@" > build/ci/$name.step &
  background_steps+=("$name:$!")
}
wait_background() {
  local entry name
  for entry in "${background_steps[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    cat build/ci/$name.step
    if grep -q '^pass ' build/ci/$name.step; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failed_steps+=("$name")
    fi
  done
}

# a check that must reject its bad input
rejects() {
  ! "$@"
}

# reference model and the R1 bank proof
step model_r1 python3 model/r1_check.py
step model_r1_bad_map rejects python3 model/r1_check.py --map bit0
step model_units python3 -m unittest discover -s model/tests
step model_cases python3 model/run_case.py tests/cases/workload_4ms tests/cases/bin_1ms \
  tests/cases/bin_2ms tests/cases/bin_3ms tests/cases/multi_5bins tests/cases/multi_1ms \
  tests/cases/saturation tests/cases/coh_sat tests/cases/second_source_1ms \
  tests/cases/second_source_as_present tests/cases/present_as_second_source

# Specification's function checks at both levels, coverage since RTL freeze.
# The chip's takes longest, so it runs beside everything else.
background signoff_oderzo_function signoff run signoff/oderzo.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/signoff.oderzo -j 8
step signoff_fft_engine_function signoff run signoff/fft_engine.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/signoff.fft_engine -j 6

# partition through global placement, its equivalence and early sign-off
step flow_fft_engine make ci-fft_engine
step equivalence_fft_engine make equivalence-fft_engine
step equivalence_fft_engine_mutant make equivalence-mutant-fft_engine
step floorplan_check_bad rejects make check-def LEVEL=fft_engine \
  DEF=tests/cases/floorplan_bad/fft_engine.def
step spares_check_bad tests/spares/check_bad.sh fft_engine build/fft_engine/3_place.def
step early_fft_engine signoff run signoff/fft_engine.toml \
  --early build/fft_engine/3_place.def --out build/ci/early.fft_engine

# chip: synthesis and early sign-off on its netlist, with fft_engine timed by
# the abstract of its placed database
step synth_oderzo make synth-oderzo
step early_oderzo signoff run signoff/oderzo.toml \
  -D fft_lef=build/oderzo/fft_engine_abstract.lef \
  -D fft_slow=build/oderzo/fft_engine_abstract.lib \
  -D fft_typ=build/oderzo/fft_engine_abstract_typ.lib \
  -D fft_fast=build/oderzo/fft_engine_abstract_fast.lib \
  --early build/oderzo/1_synth.v --out build/ci/early.oderzo

# the scan shift check's lockup latch case, and its bad copies
step scan_lockup_case make scan-sim-lockup LEVEL=fft_engine

# fft_engine's outputs from a power-on reset on its RTL, and the check on a
# copy whose read lane request register has no reset value
step partition_reset_rtl make partition-reset-rtl
step partition_reset_bad_rtl make partition-reset-test

# the spacing check of wide TopMetal2 lines on its good and bad layouts
step top_metal_space_bad_layouts make top-metal-space-test

# structural rule of the SRAM pin registers, and its bad case
step sram_pin_reset python3 flow/checks/sram_pin_reset.py \
  build/fft_engine/1_synth.v build/fft_engine/3_place.v build/oderzo/1_synth.v
step sram_pin_reset_bad rejects python3 flow/checks/sram_pin_reset.py \
  tests/cases/sram_pin_reset/bad.v

wait_background

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
