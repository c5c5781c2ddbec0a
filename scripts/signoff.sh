#!/bin/bash
# Every level from its sources to GDS, then sign-off and the project's own scripts, each counted
cd "$(dirname "$0")/.."
mkdir -p build/signoff_run
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff_run/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 20 "$log"
  fi
}

# Layout of both levels
step flow_tile make -s tile-final
step flow_top make -s top-final

# Sign-off, the tile first; the verdict is the last line
step signoff_tile signoff run signoff/lane_tile.toml --record
step signoff_top signoff run signoff/frame_extrapolator.toml --record
tail -n 1 build/signoff_run/signoff_tile.log build/signoff_run/signoff_top.log

# The project's own scripts
step fourstate make -s fourstate
step scan make -s scan
step checks make -s -f scripts/checks/checks.mk checks
step flat_timing make -s -f scripts/checks/checks.mk check-flat-timing
step power make -s power

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
