# Frame extrapolator: model, cases, sign-off runs and the physical flow
SHELL := /bin/bash

include flow/flow.mk
include scripts/scan/scan.mk
include scripts/checks/checks.mk
include scripts/power/power.mk
include flow/views/views.mk
include scripts/formal/formal.mk

.PHONY: all signoff ci model-check cases cases-check bench-tile bench-top bench place fourstate pictures views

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
place: tile-place top-place tile-report top-report

# Both levels to GDS, sign-off and the project's own scripts (hours)
signoff:
	bash scripts/signoff.sh

# Landing checks
ci:
	bash scripts/ci.sh

# Four-state check in Icarus
fourstate_build := build/fourstate
# A compile that fails leaves no simulation behind, so an old one never runs.
fourstate:
	mkdir -p $(fourstate_build)
	rm -f $(fourstate_build)/fourstate.vvp
	iverilog -g2012 -o $(fourstate_build)/fourstate.vvp -s fx_fourstate_tb \
	  rtl/fx_pkg.sv $(filter-out rtl/fx_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	  macros/*.v tb/cells/ICGx1_ASAP7_75t_L.v tests/fourstate/fx_fourstate_tb.v \
	  > $(fourstate_build)/compile.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(fourstate_build)/compile.log; exit 1; }
	grep -v "sorry: constant selects" $(fourstate_build)/compile.log || true
	vvp -n $(fourstate_build)/fourstate.vvp | tee $(fourstate_build)/fourstate.log
	grep -q "^FOURSTATE PASS" $(fourstate_build)/fourstate.log

# Layout pictures of the placed and the routed levels, committed under runs/
pictures:
	for level in lane_tile frame_extrapolator; do \
	  printf 'read_db build/flow/%s/scan.odb\nsource scripts/layout_boxes.tcl\n' $$level > build/flow/$$level/pictures.tcl; \
	  FX_BOXES=build/flow/$$level/boxes.txt openroad -exit -no_init build/flow/$$level/pictures.tcl > build/flow/$$level/pictures.log; \
	done
	$(PYTHON_EXE) scripts/layout_picture.py build/flow/lane_tile/boxes.txt runs/lane_tile_place.png 600 310
	$(PYTHON_EXE) scripts/layout_picture.py build/flow/frame_extrapolator/boxes.txt runs/frame_extrapolator_place.png 900 320
	$(PYTHON_EXE) scripts/gds_picture.py build/flow/lane_tile/final.gds runs/lane_tile_final.png 800 420
	$(PYTHON_EXE) scripts/gds_picture.py build/flow/frame_extrapolator/final.gds runs/frame_extrapolator_final.png 1500 510
