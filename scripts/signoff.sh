#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${NUM_CORES:-8}

source scripts/steps.sh

mkdir -p build/release
step build make views gds NUM_CORES="$jobs"

# SIGN-OFF
# RECORD=1 writes the run's figures to runs/signoff.csv, for a run whose figures are to be committed.
run_signoff() {
  local record=()
  [ "${RECORD:-0}" = 1 ] && record=(--record)
  signoff run signoff/rosalind_ilp.toml -j "$jobs" "${record[@]}" --out build/signoff/rosalind_ilp 2>&1 |
    tee build/release/signoff.log
  tail -n 1 build/release/signoff.log | grep -q "^SIGNOFF PASS"
}
step signoff run_signoff
step power_census make power-census

# OWN CHECKS
step floorplan make check-final
step floorplan_fails make check-floorplan-fails
step clock_ir make clock-ir
step clock_ir_fails make clock-ir-fails
step scan_shift make scan-shift
step scan_shift_fails make scan-shift-fails
step reset_check make reset-check
step reset_check_fails make reset-check-fails
step lef make check-lef
step lef_fails make check-lef-fails
step views make check-views
step views_fails make check-views-fails
step handoff_sdc make check-handoff-sdc
step handoff_sdc_fails make check-handoff-sdc-fails

# HAND-OFF
step handoff make handoff

summary
