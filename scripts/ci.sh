#!/bin/bash
# Landing checks, each counted; a step that cannot run counts as failed
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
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

# signoff verdict lines are the last line of each run
verdict() {
  local log=build/ci/$1.log
  shift
  signoff run "$@" | tee "$log.out"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$log.out"
  return "$status"
}

step model_selftest python3 model/fx_model.py selftest
step fourstate make -s fourstate
step cases_current make -s cases-check
step signoff_tile_function verdict tile_function signoff/lane_tile.toml --only lock,design,bench,coverage,mutants
step signoff_top_function verdict top_function signoff/frame_extrapolator.toml --only lock,design,bench,coverage,mutants,goals
step flow_tile_place make -s ci-flow
step early_tile verdict early_tile signoff/lane_tile.toml --early build/flow/lane_tile/scan.odb
step top_synth make -s top-synth
step early_top verdict early_top signoff/frame_extrapolator.toml --early build/flow/frame_extrapolator/synth.v

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
