#!/bin/sh
# Detailed route after the routed repair (flow/repair_route.tcl)
# The changed nets are routed first. Where the router stops on a pin without
# an access point (DRT-1231), that pin's net is named in
# repair_route_pins.txt and the changed nets are routed again, at most
# eight times; then every net is routed from the guides.
# Each stop names a new pin and its net routes clean in the next attempt:
# run top-17 stopped three times at three gather pins (queue_u[6][17]/SE,
# carry_valid[8]/D, queue_v[0][24]/SE), the third in the router's third
# iteration, and with three attempts allowed it routed every net again
# (6,609 s for the stage, setup -57.6 ps estimated before the route and
# -227.3 ps after it). An attempt that stops costs 6 to 25 minutes at the
# top, a route of every net about 75. The router stops where a kept wire
# reaches a pin inside a worker's box while none of the pin's access points
# of this session lie in that box; the three pins' preferred access points
# were the same before and after a fresh pin access on top-17's database,
# so the pins that will stop cannot be listed beforehand.
# FX_ROUTE_STEP (default repair) names the step whose changes are routed
# (flow/repair_route.tcl).
# Usage: FX_LEVEL=level FX_BUILD=flow_folder ROUTE_THREADS=n [FX_ROUTE_STEP=step] flow/repair_route.sh
set -u
build=$FX_BUILD/$FX_LEVEL
step=${FX_ROUTE_STEP:-repair}
export FX_ROUTE_STEP=$step
start=$(date +%s)
rm -f "$build/${step}_route_pins.txt" "$build"/${step}_route_changed*.log
route() {
  FX_ROUTE_NETS=$1 openroad -exit -no_init -threads "$ROUTE_THREADS" flow/repair_route.tcl > "$build/${step}_route.log" 2>&1
}
attempt=1
while [ $attempt -le 8 ]; do
  if route changed; then
    echo "$FX_LEVEL ${step}_route (changed nets, attempt $attempt): $(( $(date +%s) - start )) s" | tee -a "$build/times.txt"
    exit 0
  fi
  tail -5 "$build/${step}_route.log"
  mv "$build/${step}_route.log" "$build/${step}_route_changed_$attempt.log"
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$build/${step}_route_changed_$attempt.log")
  if [ -z "$pins" ]; then
    echo "$FX_LEVEL ${step}_route: the changed nets failed, not on DRT-1231"
    break
  fi
  printf '%s\n' "$pins" >> "$build/${step}_route_pins.txt"
  echo "$FX_LEVEL ${step}_route: DRT-1231 at $pins, its net is routed again too"
  attempt=$((attempt + 1))
done
echo "$FX_LEVEL ${step}_route: every net is routed again"
if ! route all; then
  tail -30 "$build/${step}_route.log"
  exit 1
fi
echo "$FX_LEVEL ${step}_route (every net): $(( $(date +%s) - start )) s" | tee -a "$build/times.txt"
