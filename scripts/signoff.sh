#!/usr/bin/env bash
# ============================================================================
# signoff.sh    full rebuild of both levels and every sign-off run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
logs=build/signoff_logs
mkdir -p "$logs"
source scripts/steps.sh

# ----------------------------------------------------------------------------
# layouts
# ----------------------------------------------------------------------------

# The top reads the routed slice's views, so the slice comes first.
step build_rf_slice    make rf_slice-handoff
step build_moundel_rf  make moundel_rf-final

# ----------------------------------------------------------------------------
# sign-off, slice first, since the top's levels check reads its verdict
# ----------------------------------------------------------------------------

step signoff_rf_slice   signoff run signoff/rf_slice.toml -j "$jobs"
step signoff_moundel_rf signoff run signoff/moundel_rf.toml -j "$jobs"
for level in rf_slice moundel_rf; do
  grep -h '^SIGNOFF ' "$logs/signoff_$level.log" | tail -1
done

# ----------------------------------------------------------------------------
# the project's own checks
# ----------------------------------------------------------------------------

step checks make checks

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
