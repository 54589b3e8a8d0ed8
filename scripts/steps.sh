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

# together NAME COMMAND -- NAME COMMAND ...: runs the steps side by side, each
# with its own log, and prints their verdicts in the given order once all
# have ended
together() {
  local names=() pids=() name
  while [ $# -gt 0 ]; do
    name=$1
    shift
    local command=()
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
      command+=("$1")
      shift
    done
    [ $# -gt 0 ] && shift
    ( step "$name" "${command[@]}" >"$logs/$name.verdict" ) &
    names+=("$name")
    pids+=($!)
  done
  local index
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    cat "$logs/${names[$index]}.verdict"
    if grep -q '^pass ' "$logs/${names[$index]}.verdict"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}
