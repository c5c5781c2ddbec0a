#!/bin/bash
# Every level from its sources to GDS, then sign-off and the project's own scripts, each counted
cd "$(dirname "$0")/.."
step_logs=build/signoff_run
mkdir -p $step_logs
source scripts/steps.sh

# Layout of both levels, two stages side by side where they can be: the
# top's synthesis and placement need only the placed tile's abstract, and
# run while the tile is routed
step flow make -s -j2 tile-final top-final

# Sign-off, the tile first; the verdict is the last line. The top's run
# only reads the build, and goes on in the background while the project's
# own scripts run.
step signoff_tile signoff run signoff/lane_tile.toml --record
signoff run signoff/frame_extrapolator.toml --record > $step_logs/signoff_top.run.log 2>&1 &
signoff_top=$!

# The project's own scripts
step fourstate make -s fourstate
step scan_chains make -s scan-chains
step scan make -s scan
step checks make -s -f scripts/checks/checks.mk checks
step power make -s power
step views make -s views-check

step signoff_top wait $signoff_top
tail -n 1 $step_logs/signoff_tile.log $step_logs/signoff_top.run.log
grep -h "longest chain" $step_logs/scan_chains.log $step_logs/scan.log

summary
