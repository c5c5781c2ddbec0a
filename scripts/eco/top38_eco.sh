#!/bin/bash
# Hold and slew ECO on a routed top's build, by hand: delay and slew buffers
# (scripts/eco/top38_eco.tcl), then the flow's own route of the changed
# nets, threshold-swap ECO, finish, GDS and final reports, as flow/flow.mk
# runs them. The flow's databases that these steps replace are kept beside
# them as *_flow.odb. Outside the flow and CI.
#
# Usage: [ECO_THREADS=14] scripts/eco/top38_eco.sh <flow folder holding the top and its tile>
set -euo pipefail
cd "$(dirname "$0")/../.."
flow=$(realpath "$1")
top=$flow/frame_extrapolator
tile=$flow/lane_tile
level=frame_extrapolator
run() {
  echo "ECO: $*"
  "$@"
}
for stage in repair eco final; do
  [ -f "$top/${stage}_flow.odb" ] || cp "$top/$stage.odb" "$top/${stage}_flow.odb"
done
[ -f "$top/final_flow.spef" ] || cp "$top/final.spef" "$top/final_flow.spef"
[ -f "$top/final_flow.func.txt" ] || cp "$top/final.func.txt" "$top/final_flow.func.txt"
[ -f "$top/final_flow.shift.txt" ] || cp "$top/final.shift.txt" "$top/final_flow.shift.txt"

FX_BUILD=$flow run openroad -exit -no_init -threads 8 scripts/eco/top38_eco.tcl > "$top/top38_eco.log" 2>&1 \
  || { tail -20 "$top/top38_eco.log"; exit 1; }
FX_LEVEL=$level FX_BUILD=$flow ROUTE_THREADS=${ECO_THREADS:-14} run sh flow/repair_route.sh
for stage in eco eco_apply; do
  FX_LEVEL=$level FX_BUILD=$flow run openroad -exit -no_init -threads ${ECO_THREADS:-14} flow/$stage.tcl > "$top/$stage.log" 2>&1 \
    || { tail -20 "$top/$stage.log"; exit 1; }
done
FX_LEVEL=$level FX_BUILD=$flow run openroad -exit -no_init -threads 4 flow/finish.tcl > "$top/finish.log" 2>&1
mkdir -p "$top/orfs/results/asap7/$level/base"
cp "$top/final.def" "$top/orfs/results/asap7/$level/base/6_final.def"
run make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
  WORK_HOME="$top/orfs" NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  TILE_VIEWS="$tile" ADDITIONAL_GDS="$tile/final.gds" do-gds > "$top/gds.log" 2>&1
cp "$top/orfs/results/asap7/$level/base/6_final.gds" "$top/final.gds"
for mode in func shift; do
  FX_LEVEL=$level FX_MODE=$mode FX_BUILD=$flow run openroad -exit -no_init -threads 4 \
    flow/final_report.tcl > "$top/final_$mode.log" 2>&1
done
head -5 "$top/final.func.txt" "$top/final.shift.txt"
