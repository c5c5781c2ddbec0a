# Counted steps for ci.sh and signoff.sh: step NAME COMMAND..., logs under $step_logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$step_logs/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "$log"
  fi
}

summary() {
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
