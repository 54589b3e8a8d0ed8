#!/usr/bin/env bash
# ============================================================================
# ci.sh    checks of every landing, with one verdict line each
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
logs=build/ci
mkdir -p "$logs"
source scripts/steps.sh

# ----------------------------------------------------------------------------
# lock, design, bench, mutants and coverage at both levels
# ----------------------------------------------------------------------------

step lock               signoff lock
step function_moundel_rf signoff run signoff/moundel_rf.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/signoff/ci_moundel_rf
step function_rf_slice  signoff run signoff/rf_slice.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/signoff/ci_rf_slice
step gates              make checks-gates CHECKS_THREADS="$jobs"

# ----------------------------------------------------------------------------
# flow of the partition through global placement, with its own checks
# ----------------------------------------------------------------------------

step flow_rf_slice      make rf_slice-ci
step early_rf_slice     signoff run signoff/rf_slice.toml --early build/rf_slice/3_1_global_place.odb -j "$jobs" --out build/signoff/early_rf_slice

# ----------------------------------------------------------------------------
# top level: synthesis on the placed slice's views, and its constraints
# ----------------------------------------------------------------------------

step views_rf_slice     make rf_slice-views
step synth_moundel_rf   make moundel_rf-synth
step early_moundel_rf   signoff run signoff/moundel_rf.toml --early build/moundel_rf/1_synth.v -j "$jobs" --out build/signoff/early_moundel_rf

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
