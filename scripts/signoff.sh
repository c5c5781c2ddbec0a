#!/bin/bash
# Every level from its sources to GDS, then sign-off and the project's own scripts, each counted
cd "$(dirname "$0")/.."
step_logs=build/signoff_run
mkdir -p $step_logs
source scripts/steps.sh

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

summary
