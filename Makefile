# Frame extrapolator: model, cases, sign-off runs and the physical flow
SHELL := /bin/bash

include flow/flow.mk

.PHONY: all ci model-check cases cases-check bench-tile bench-top bench place

all: place

# Reference model and test cases
model-check:
	python3 model/fx_model.py selftest

cases:
	python3 tests/cases/gen_cases.py

cases-check:
	python3 tests/cases/gen_cases.py --check

# Testbench on the RTL through the sign-off tool
bench-tile:
	signoff run signoff/lane_tile.toml --only lock,design,bench

bench-top:
	signoff run signoff/frame_extrapolator.toml --only lock,design,bench

bench: bench-tile bench-top

# Both levels through global placement
place: tile-place top-place

# Landing checks
ci:
	bash scripts/ci.sh
