# ============================================================================
# steps.sh    one verdict line per step, for ci.sh and signoff.sh
# ============================================================================

passed=0
failed=0

# step NAME COMMAND...: runs one step, keeps its log in $logs, prints its
# verdict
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
