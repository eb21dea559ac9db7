#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
step_dir=build/ci
source scripts/steps.sh

# FUNCTION
step top_function signoff run signoff/rib_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
step slice_function signoff run signoff/rib_slice.toml --only lock,design,bench --out build/ci/slice_function

# SLICE FLOW
step slice_global_place make ci-slice
step slice_check_selftest make ci-slice-selftest
step slice_floorplan_check make slice-check
step slice_early signoff run signoff/rib_slice.toml --early build/rib_slice/place.odb --out build/ci/slice_early

# TOP
step top_early make ci-top

# GRID VIA STACKS
step grid_stacks_selftest make grid-stacks-selftest

# STREAM-OUT LOG CHECK
step stream_log_selftest make stream-log-selftest

# STRICT ANTENNA CHECK
step antenna_strict_selftest make antenna-strict-selftest

# RESET FOUR-STATE SIMULATION
step reset_xcheck make xcheck
step reset_xcheck_selftest make xcheck-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
