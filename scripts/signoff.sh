#!/usr/bin/env bash
# Both levels from the checkout to GDS, sign-off of each and the own checks.
# The slice's sign-off and own checks run beside the top's layout, and the top's sign-off beside
# the top's own checks, each branch with its own cores, so that the run takes the top's layout
# and its sign-off and not the sum of all steps. Each branch prints its steps when it ends.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
step_dir=build/release
source scripts/steps.sh

# Runs the steps of a branch in the background; its PASS/FAIL lines go to build/release/NAME.out
# and its counts to build/release/NAME.count, which the end of this script adds up.
# (step sets the global name, so a branch keeps its own in branch_name)
branch() {
  local branch_name=$1
  shift
  (
    passed=0
    failed=0
    "$@" > "$step_dir/$branch_name.out" 2>&1
    echo "$passed $failed" > "$step_dir/$branch_name.count"
  ) &
}

gather() {
  local branch_name
  for branch_name in "$@"; do
    cat "$step_dir/$branch_name.out"
    if [ -f "$step_dir/$branch_name.count" ]; then
      read -r branch_passed branch_failed < "$step_dir/$branch_name.count"
      passed=$((passed + branch_passed))
      failed=$((failed + branch_failed))
    else
      echo "FAIL $branch_name (branch ended without its counts)"
      failed=$((failed + 1))
    fi
  done
}

slice_checks() {
  step slice_signoff signoff run -j 4 signoff/rib_slice.toml
  step slice_scan_shift make slice-scan-shift
  step slice_channels make slice-channels
  step slice_antenna_strict make antenna-strict-slice
}

top_signoff() {
  step top_signoff signoff run -j 8 signoff/rib_top.toml
}

rm -f "$step_dir"/*.out "$step_dir"/*.count

# LAYOUT AND VIEWS
step slice_build make slice-gds slice-views
branch slice_checks slice_checks
step top_build make top-gds top-views

# SIGNOFF AND OWN CHECKS
branch top_signoff top_signoff
step top_scan_shift make top-scan-shift
step flat_timing make -j4 flat-timing
step top_channels make top-channels
step top_antenna_strict make antenna-strict-top
step ir_virus make virus-report ir-reports
step grid_stacks make grid-stacks
step reset_xcheck make xcheck
wait
gather slice_checks top_signoff

# HAND-OFF
# Last, since it collects the reports and simulation logs of the steps above.
step handoff make handoff

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
