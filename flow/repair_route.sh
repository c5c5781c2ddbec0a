#!/bin/sh
# Detailed route after the routed repair (flow/repair_route.tcl)
# The changed nets are routed first. Where the router stops on a pin without
# an access point (DRT-1231), that pin's net is named in
# repair_route_pins.txt and the changed nets are routed again, at most
# three times; then every net is routed from the guides.
# Usage: FX_LEVEL=level FX_BUILD=flow_folder ROUTE_THREADS=n flow/repair_route.sh
set -u
build=$FX_BUILD/$FX_LEVEL
start=$(date +%s)
rm -f "$build/repair_route_pins.txt" "$build"/repair_route_changed*.log
route() {
  FX_ROUTE_NETS=$1 openroad -exit -no_init -threads "$ROUTE_THREADS" flow/repair_route.tcl > "$build/repair_route.log" 2>&1
}
attempt=1
while [ $attempt -le 3 ]; do
  if route changed; then
    echo "$FX_LEVEL repair_route (changed nets, attempt $attempt): $(( $(date +%s) - start )) s" | tee -a "$build/times.txt"
    exit 0
  fi
  tail -5 "$build/repair_route.log"
  mv "$build/repair_route.log" "$build/repair_route_changed_$attempt.log"
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$build/repair_route_changed_$attempt.log")
  if [ -z "$pins" ]; then
    echo "$FX_LEVEL repair_route: the changed nets failed, not on DRT-1231"
    break
  fi
  printf '%s\n' "$pins" >> "$build/repair_route_pins.txt"
  echo "$FX_LEVEL repair_route: DRT-1231 at $pins, its net is routed again too"
  attempt=$((attempt + 1))
done
echo "$FX_LEVEL repair_route: every net is routed again"
if ! route all; then
  tail -30 "$build/repair_route.log"
  exit 1
fi
echo "$FX_LEVEL repair_route (every net): $(( $(date +%s) - start )) s" | tee -a "$build/times.txt"
