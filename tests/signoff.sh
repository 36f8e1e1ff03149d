#!/usr/bin/env bash
# Full sign-off: rebuilds each level to GDS, runs the sign-off command on it,
# then the project's own checks. Every step runs; the closing line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-logs
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/signoff-logs/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/        /'
  fi
}

# partition first, then the chip that uses its views
step signoff_fft_engine make signoff-fft_engine
step signoff_oderzo make signoff-oderzo

# the engineering change on the signed-off chip, then its own sign-off
step eco make eco
step eco_equivalence make eco-equivalence
step signoff_oderzo_eco make signoff-eco

# the project's own checks
step scan_sim_fft_engine make scan-sim-fft_engine
step scan_sim_oderzo make scan-sim-oderzo
step scan_sim_oderzo_eco make scan-sim-eco
step scan_sim_broken_fft_engine make scan-sim-broken-fft_engine
step scan_sim_lockup_case make scan-sim-lockup LEVEL=oderzo
step eco_room make eco-room LEVEL=oderzo
step signoff_scripts make signoff-scripts
step signoff_scripts_bad_inputs make signoff-scripts-test
step partition_reset_bad_rtl make partition-reset-test
step top_metal_space_bad_layouts make top-metal-space-test
step signal_layers_oderzo_eco make signal-layers-eco
step utilization_oderzo_eco make utilization-eco
step flat_timing_oderzo_eco make flat-timing-eco
step ir_drop_oderzo_eco make ir-drop-eco
step grid_current_oderzo_eco make grid-current-eco
step reset_x_oderzo_eco make reset-x-eco
step cs_n_hold_oderzo_eco make cs-n-hold-eco
step top_metal_space_oderzo_eco make top-metal-space-eco
step throughput_oderzo_eco make throughput-eco

# spare clusters of both levels, and the placement check on bad copies of the chip's
step spare_report_fft_engine make spare-report-fft_engine
step spare_report_oderzo make spare-report-oderzo
step spares_check_bad_oderzo tests/spares/check_bad.sh oderzo build/oderzo/3_place.def

# the RTL against release 1.0's, and the power of each level by unit and kind
step equivalence_release make equivalence-release
step equivalence_release_cases make equivalence-release-cases
step power_table make power-table

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
