#!/usr/bin/env bash
# ============================================================================
# signoff.sh    full rebuild of both levels and every sign-off run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
# the slice's run, beside the top's flow (ten threads)
side_jobs=${SIGNOFF_SIDE_JOBS:-5}
# SIGNOFF_RECORD=1 renews runs/signoff.csv from these runs, as after a change
# that moves the figures (signoff help project, record).
record=""
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=--record
logs=build/signoff_logs
mkdir -p "$logs"
source scripts/steps.sh

# ----------------------------------------------------------------------------
# layouts, sign-off runs and the project's own checks
# ----------------------------------------------------------------------------

# The top reads the routed slice's views, so the slice comes first. The
# slice's sign-off run then goes side by side with the top's flow, and the
# scan and reset checks on the final netlists with the top's sign-off run,
# which reads the slice's verdict for its levels check. Flat timing reads
# the netlist and parasitics that the top's sign-off run writes, and the
# targets check both runs' IR figures, so they come last.
step build_rf_slice make rf_slice-handoff
together build_moundel_rf make moundel_rf-final -- \
  signoff_rf_slice signoff run signoff/rf_slice.toml -j "$side_jobs" $record
step handoff make handoff
together signoff_moundel_rf signoff run signoff/moundel_rf.toml -j "$jobs" $record -- \
  checks_netlists make checks-scan checks-xprop checks-gates checks-handoff checks-slice-inputs
step checks_flat_timing make checks-flat-timing
step checks_targets make checks-targets

for level in rf_slice moundel_rf; do
  grep -h '^SIGNOFF ' "$logs/signoff_$level.log" | tail -1
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
