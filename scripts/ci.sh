#!/bin/bash
# Landing checks, each counted; a step that cannot run counts as failed
cd "$(dirname "$0")/.."
step_logs=build/ci
mkdir -p $step_logs
source scripts/steps.sh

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
step formal make -s formal
step formal_selftest make -s formal-selftest
step cases_current make -s cases-check
step signoff_tile_function verdict tile_function signoff/lane_tile.toml --only lock,design,bench,coverage,mutants
# The goals are left to the full runs of make signoff: one of them is the
# die area, which a run without a layout cannot measure. The bench itself
# fails a workload over 150 cycles per tile and a conflict-free run over 120.
step signoff_top_function verdict top_function signoff/frame_extrapolator.toml --only lock,design,bench,coverage,mutants
step flow_tile_place make -s ci-flow
step early_tile verdict early_tile signoff/lane_tile.toml --early build/flow/lane_tile/scan.odb
step top_synth make -s top-synth
step early_top verdict early_top signoff/frame_extrapolator.toml --early build/flow/frame_extrapolator/synth.v

summary
