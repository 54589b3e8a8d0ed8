#!/usr/bin/env bash
# ============================================================================
# signoff.sh    full rebuild of both levels and every sign-off run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
logs=build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0

# step NAME COMMAND...: runs one step, keeps its log, prints its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log" | sed 's/^/      /'
  fi
}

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
