#!/bin/bash
# ECOs on top-31's ECO database and the stages after it, by hand
# top-31's layout was made with tile-19's models; the tile is now tile-21,
# whose abstract (outline and pins) is the same, so make would rebuild the
# top from its tree stage. These steps keep top-31's layout, mend the two
# route violations and the late port register (scripts/eco/top31_*.tcl),
# and then run the flow's finish, GDS (with tile-21's GDS) and final report
# steps as flow/flow.mk runs them. For top-31's build only, outside the
# flow and CI.
#
# Usage: scripts/eco/top31_eco.sh <flow folder holding top-31's top and tile-21's tile>
set -euo pipefail
cd "$(dirname "$0")/../.."
flow=$(realpath "$1")
top=$flow/frame_extrapolator
tile=$flow/lane_tile
run() {
  echo "top-31 ECO: $*"
  "$@"
}

# The route stops with DRT-1231 at untouched pins now and then; each such
# pin's net is routed again too, at most four attempts
rm -f "$top/eco_reroute_pins.txt"
routed=0
for attempt in 1 2 3 4; do
  if FX_BUILD=$flow run openroad -exit -no_init -threads 14 scripts/eco/top31_route_violations.tcl > "$top/eco_reroute.log" 2>&1; then
    routed=1
    break
  fi
  cp "$top/eco_reroute.log" "$top/eco_reroute_$attempt.log"
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$top/eco_reroute.log")
  if [ -z "$pins" ]; then
    tail -5 "$top/eco_reroute.log"
    exit 1
  fi
  echo "top-31 ECO: DRT-1231 at $pins"
  printf '%s\n' "$pins" >> "$top/eco_reroute_pins.txt"
done
if [ $routed -ne 1 ]; then
  echo "top-31 ECO: the route violations' route did not finish in four attempts"
  exit 1
fi
FX_BUILD=$flow run openroad -exit -no_init scripts/eco/top31_port_skew.tcl > "$top/eco_port_skew.log" 2>&1
cp "$top/eco.odb" "$top/eco_top31.odb"
cp "$top/eco_fixed.odb" "$top/eco.odb"

FX_LEVEL=frame_extrapolator FX_BUILD=$flow run openroad -exit -no_init -threads 4 flow/finish.tcl > "$top/finish.log" 2>&1
mkdir -p "$top/orfs/results/asap7/frame_extrapolator/base"
cp "$top/final.def" "$top/orfs/results/asap7/frame_extrapolator/base/6_final.def"
run make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/frame_extrapolator/config.mk" \
  WORK_HOME="$top/orfs" NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  TILE_VIEWS="$tile" ADDITIONAL_GDS="$tile/final.gds" do-gds > "$top/gds.log" 2>&1
cp "$top/orfs/results/asap7/frame_extrapolator/base/6_final.gds" "$top/final.gds"
for mode in func shift; do
  FX_LEVEL=frame_extrapolator FX_MODE=$mode FX_BUILD=$flow run openroad -exit -no_init -threads 4 \
    flow/final_report.tcl > "$top/final_$mode.log" 2>&1
done
head -5 "$top/final.func.txt" "$top/final.shift.txt"
