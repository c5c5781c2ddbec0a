#!/bin/sh
# Closing ECO on the routed database, after the threshold-swap ECO
# The routed repair times its changes on estimates, and its changed nets are
# then routed. This stage reads the result on its extracted parasitics and,
# while setup, hold, slew or capacitance misses, mends it in rounds of
# flow/close.tcl, each followed by the route of its changed nets
# (flow/repair_route.sh with FX_ROUTE_STEP=close_<n>); the next round reads
# that route's extraction. It stops when a database closes, when a round
# finds nothing it may change, or after two rounds, and the last database
# read becomes eco.odb, with the reading of each in close_<n>.status.
# Usage: FX_LEVEL=level FX_BUILD=flow_folder ROUTE_THREADS=n flow/close.sh
set -u
build=$FX_BUILD/$FX_LEVEL
rounds=2
rm -f "$build"/close_*
cp "$build/eco.odb" "$build/close_0.odb"
session() {
  # round, step
  start=$(date +%s)
  if ! FX_CLOSE_ROUND=$1 FX_CLOSE_STEP=$2 openroad -exit -no_init -threads "$ROUTE_THREADS" flow/close.tcl \
      > "$build/close_$1_$2.log" 2>&1; then
    tail -30 "$build/close_$1_$2.log"
    exit 1
  fi
  echo "$FX_LEVEL close round $1 $2: $(( $(date +%s) - start )) s" | tee -a "$build/times.txt"
}
round=1
while :; do
  input=close_$((round - 1))
  session $round extract
  if [ $round -le $rounds ]; then
    session $round fix
  else
    session $round measure
  fi
  echo "$FX_LEVEL close: $input: $(cat "$build/$input.status")"
  if [ ! -f "$build/close_${round}_unrouted.odb" ]; then
    break
  fi
  FX_ROUTE_STEP=close_$round sh flow/repair_route.sh || exit 1
  round=$((round + 1))
done
cp "$build/$input.odb" "$build/eco.odb"
echo "$FX_LEVEL close: eco.odb is $input"
