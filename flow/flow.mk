# Physical flow: ORFS synthesis, then the project's own stages to global placement
FX_BUILD ?= build/flow
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
ROUTE_CORES := 8
# The top's routing stages have the machine to themselves
TOP_ROUTE_CORES := 14
flow_root := $(abspath $(FX_BUILD))
flow_openroad = FX_BUILD=$(flow_root) openroad -exit -no_init -threads $(NUM_CORES)
route_openroad = FX_BUILD=$(flow_root) openroad -exit -no_init -threads $(if $(filter frame_extrapolator,$(1)),$(TOP_ROUTE_CORES),$(ROUTE_CORES))
orfs_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: scan-chains tile-synth tile-place tile-views tile-report tile-route tile-repair tile-eco tile-final top-synth top-place top-report top-cts top-grt top-route top-repair top-eco top-final ci-flow flow-force
flow-force:

# Input hashes
# A stage reruns only when the hash of its inputs changes. The hash file is
# rewritten on every run but replaced only when it differs, so make sees an
# unchanged hash as an old prerequisite.
define hash_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out flow-force,$^) | sed 's| .*/| |' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD run: level, log name, script, extra environment
define run_stage
	@echo "$(1) $(2)"
	@start=$$(date +%s); FX_LEVEL=$(1) $(4) $(flow_openroad) $(3) > $(flow_root)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(flow_root)/$(1)/$(2).log; exit 1; }; \
	  echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(flow_root)/$(1)/times.txt
endef

# The routing stages run on more threads, pinned like the rest: 8 for the
# tile, 14 for the top
define run_route_stage
	@echo "$(1) $(2)"
	@start=$$(date +%s); FX_LEVEL=$(1) $(4) $(call route_openroad,$(1)) $(3) > $(flow_root)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(flow_root)/$(1)/$(2).log; exit 1; }; \
	  echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(flow_root)/$(1)/times.txt
endef

# Synthesis in ORFS, which is cleaned first so that only the hash decides: level, extra make arguments
orfs_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(flow_root)/$(1)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(orfs_dont_use)' $(2)

define run_synthesis
	@echo "$(1) synthesis"
	@start=$$(date +%s); \
	$(call orfs_make,$(1),$(2)) clean_synth > $(flow_root)/$(1)/synth.log 2>&1; \
	$(call orfs_make,$(1),$(2)) $(flow_root)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v >> $(flow_root)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(flow_root)/$(1)/synth.log; exit 1; }; \
	cp $(flow_root)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $@; \
	echo "$(1) synthesis: $$(( $$(date +%s) - start )) s" | tee -a $(flow_root)/$(1)/times.txt
endef

# The closing ECO rounds on the routed database (flow/close.sh) run at the
# end of the ECO stage of the levels named here. The top's routed repair
# buffers and moves cells on estimates; the tile's only swaps and sizes
# cells in place (flow/lane_tile/repair_settings.tcl), and it closes on its
# extracted parasitics without them.
close_levels := frame_extrapolator
close_inputs = flow/close.sh flow/close.tcl flow/repair_route.sh flow/repair_route.tcl flow/size_in_place.tcl $(wildcard flow/$(1)/repair_settings.tcl) $(wildcard flow/$(1)/rc_correlation.tcl)

# Stages after synthesis: level, inputs every stage shares, extra inputs of
# the floorplan, extra inputs from the clock tree on, extra inputs of the GDS,
# extra ORFS arguments, extra inputs of the global route
define level_stages
$(flow_root)/$(1)/floorplan.hash: $(flow_root)/$(1)/synth.v flow/$(1)/floorplan.tcl flow/scan_swap.tcl $(2) $(3) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/floorplan.odb: $(flow_root)/$(1)/floorplan.hash
	$$(call run_stage,$(1),floorplan,flow/$(1)/floorplan.tcl)

$(flow_root)/$(1)/tapcell.hash: $(flow_root)/$(1)/floorplan.odb flow/tapcell.tcl $(2) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/tapcell.odb: $(flow_root)/$(1)/tapcell.hash
	$$(call run_stage,$(1),tapcell,flow/tapcell.tcl)

$(flow_root)/$(1)/grid.hash: $(flow_root)/$(1)/tapcell.odb flow/$(1)/grid.tcl $(2) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/grid.odb: $(flow_root)/$(1)/grid.hash
	$$(call run_stage,$(1),grid,flow/$(1)/grid.tcl)

$(flow_root)/$(1)/place.hash: $(flow_root)/$(1)/grid.odb flow/place.tcl constraints/$(1).sdc $(2) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/place.odb: $(flow_root)/$(1)/place.hash
	$$(call run_stage,$(1),place,flow/place.tcl)

$(flow_root)/$(1)/scan.hash: $(flow_root)/$(1)/place.odb flow/scan.tcl constraints/$(1).sdc $(2) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/scan.odb: $(flow_root)/$(1)/scan.hash
	$$(call run_stage,$(1),scan,flow/scan.tcl)

$(flow_root)/$(1)/report.hash: $(flow_root)/$(1)/scan.odb flow/report.tcl $(wildcard constraints/$(1)*.sdc) $(2) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/report.func.txt: $(flow_root)/$(1)/report.hash
	$$(call run_stage,$(1),report_func,flow/report.tcl,FX_MODE=func)
	$$(call run_stage,$(1),report_shift,flow/report.tcl,FX_MODE=shift)

$(flow_root)/$(1)/cts.hash: $(flow_root)/$(1)/scan.odb flow/cts.tcl flow/corners.tcl constraints/$(1).sdc $(2) $(4) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/cts.odb: $(flow_root)/$(1)/cts.hash
	$$(call run_stage,$(1),cts,flow/cts.tcl)

$(flow_root)/$(1)/grt.hash: $(flow_root)/$(1)/cts.odb flow/grt.tcl flow/corners.tcl constraints/$(1).sdc $(2) $(4) $(7) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/grt.odb: $(flow_root)/$(1)/grt.hash
	$$(call run_route_stage,$(1),grt,flow/grt.tcl)

$(flow_root)/$(1)/route.hash: $(flow_root)/$(1)/grt.odb flow/route.tcl $(2) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/route.odb: $(flow_root)/$(1)/route.hash
	$$(call run_route_stage,$(1),route,flow/route.tcl)

$(flow_root)/$(1)/repair.hash: $(flow_root)/$(1)/route.odb flow/repair_extract.tcl flow/repair.tcl flow/size_in_place.tcl $(wildcard flow/$(1)/repair_settings.tcl) flow/repair_route.tcl flow/repair_route.sh flow/corners.tcl constraints/$(1).sdc $(2) $(4) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/repair.odb: $(flow_root)/$(1)/repair.hash
	$$(call run_route_stage,$(1),repair_extract,flow/repair_extract.tcl)
	$$(call run_route_stage,$(1),repair,flow/repair.tcl)
	@echo "$(1) repair_route"
	@FX_LEVEL=$(1) FX_BUILD=$(flow_root) ROUTE_THREADS=$(if $(filter frame_extrapolator,$(1)),$(TOP_ROUTE_CORES),$(ROUTE_CORES)) sh flow/repair_route.sh

$(flow_root)/$(1)/eco.hash: $(flow_root)/$(1)/repair.odb flow/eco.tcl flow/eco_apply.tcl flow/corners.tcl constraints/$(1).sdc constraints/$(1).func.sdc $(2) $(4) $(if $(filter $(1),$(close_levels)),$(call close_inputs,$(1))) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/eco.odb: $(flow_root)/$(1)/eco.hash
	$$(call run_route_stage,$(1),eco,flow/eco.tcl)
	$$(call run_route_stage,$(1),eco_apply,flow/eco_apply.tcl)
	$(if $(filter $(1),$(close_levels)),@FX_LEVEL=$(1) FX_BUILD=$(flow_root) ROUTE_THREADS=$(TOP_ROUTE_CORES) sh flow/close.sh)

$(flow_root)/$(1)/finish.hash: $(flow_root)/$(1)/eco.odb flow/finish.tcl $(2) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/final.odb $(flow_root)/$(1)/final.def $(flow_root)/$(1)/final.v $(flow_root)/$(1)/final.spef &: $(flow_root)/$(1)/finish.hash
	$$(call run_stage,$(1),finish,flow/finish.tcl)

$(flow_root)/$(1)/final.gds: $(flow_root)/$(1)/final.def $(5)
	@echo "$(1) gds"
	@mkdir -p $(flow_root)/$(1)/orfs/results/asap7/$(1)/base
	@cp $(flow_root)/$(1)/final.def $(flow_root)/$(1)/orfs/results/asap7/$(1)/base/6_final.def
	@$$(call orfs_make,$(1),$(6)) do-gds > $(flow_root)/$(1)/gds.log 2>&1 || { tail -30 $(flow_root)/$(1)/gds.log; exit 1; }
	@cp $(flow_root)/$(1)/orfs/results/asap7/$(1)/base/6_final.gds $$@

$(flow_root)/$(1)/final_report.hash: $(flow_root)/$(1)/final.odb flow/final_report.tcl flow/corners.tcl $(wildcard constraints/$(1)*.sdc) $(2) $(4) flow-force
	$$(hash_inputs)
$(flow_root)/$(1)/final.func.txt: $(flow_root)/$(1)/final_report.hash
	$$(call run_stage,$(1),final_func,flow/final_report.tcl,FX_MODE=func)
	$$(call run_stage,$(1),final_shift,flow/final_report.tcl,FX_MODE=shift)
endef

# lane_tile
tile := $(flow_root)/lane_tile
tile_rtl := rtl/fx_pkg.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/fx_clock_gate.sv
tile_inputs := flow/lane_tile/settings.tcl flow/libraries.tcl
tile_corner_views := $(foreach corner,slow fast typical,$(tile)/lane_tile_$(corner).lib)

tile-synth: $(tile)/synth.v
tile-place: $(tile)/scan.odb
tile-views: $(tile)/lane_tile.lef
tile-report: $(tile)/report.func.txt
tile-route: $(tile)/route.odb
tile-repair: $(tile)/repair.odb
tile-eco: $(tile)/eco.odb
tile-final: $(tile)/final.gds $(tile)/final.func.txt $(tile_corner_views)

$(tile)/synth.hash: $(tile_rtl) flow/lane_tile/config.mk flow/synth.tcl flow-force
	$(hash_inputs)
$(tile)/synth.v: $(tile)/synth.hash
	$(call run_synthesis,lane_tile,)

$(eval $(call level_stages,lane_tile,$(tile_inputs),,,,))

$(tile)/views.hash: $(tile)/scan.odb flow/lane_tile/views.tcl constraints/lane_tile.sdc $(tile_inputs) flow-force
	$(hash_inputs)
$(tile)/lane_tile.lef $(tile)/lane_tile.lib &: $(tile)/views.hash
	$(call run_stage,lane_tile,views,flow/lane_tile/views.tcl)

# Timing models of the routed tile, one corner a session, the three side by side
$(tile)/timing_views.hash: $(tile)/final.odb $(tile)/final.spef flow/lane_tile/timing_view.tcl constraints/lane_tile.sdc $(tile_inputs) flow-force
	$(hash_inputs)
$(tile_corner_views) &: $(tile)/timing_views.hash
	@echo "lane_tile views"
	@start=$$(date +%s); \
	for corner in slow fast typical; do \
	  FX_LEVEL=lane_tile FX_CORNER=$$corner $(flow_openroad) flow/lane_tile/timing_view.tcl > $(tile)/view_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(tile)/view_*.log; exit 1; fi; \
	echo "lane_tile views: $$(( $$(date +%s) - start )) s" | tee -a $(tile)/times.txt

# frame_extrapolator, with the placed tile's abstract and model
top := $(flow_root)/frame_extrapolator
top_rtl := $(filter-out $(tile_rtl),$(sort $(wildcard rtl/*.sv))) rtl/fx_pkg.sv rtl/fx_clock_gate.sv
# The placement stages time the tiles with the placed tile's model, which
# follows every tile change. Only the abstract (outline and pins) is in their
# hashes, so a tile rerun that keeps its pins leaves the top's placement as
# it is. From the clock tree on, the routed tile's corner models are inputs.
top_inputs := flow/frame_extrapolator/settings.tcl flow/libraries.tcl
top_cts_inputs := flow/frame_extrapolator/rc_correlation.tcl flow/frame_extrapolator/cts_before.tcl flow/frame_extrapolator/sram_clock_buffers.tcl flow/frame_extrapolator/clock_gate_clones.tcl flow/frame_extrapolator/cts_after.tcl flow/frame_extrapolator/tile_latency.tcl flow/clock_balance.tcl flow/frame_extrapolator/scan_reorder.tcl
top_grt_inputs := flow/frame_extrapolator/grt_before.tcl flow/frame_extrapolator/grt_balance.tcl flow/frame_extrapolator/tile_latency.tcl flow/clock_balance.tcl

top-synth: $(top)/synth.v
top-place: $(top)/scan.odb
top-report: $(top)/report.func.txt
top-cts: $(top)/cts.odb
top-grt: $(top)/grt.odb
top-route: $(top)/route.odb
top-repair: $(top)/repair.odb
top-eco: $(top)/eco.odb
top-final: $(top)/final.gds $(top)/final.func.txt

$(top)/synth.hash: $(top_rtl) flow/frame_extrapolator/config.mk flow/synth.tcl $(tile)/lane_tile.lef flow-force
	$(hash_inputs)
$(top)/synth.v: $(top)/synth.hash
	$(call run_synthesis,frame_extrapolator,TILE_VIEWS=$(tile))

$(eval $(call level_stages,frame_extrapolator,$(top_inputs),$(tile)/lane_tile.lef,$(tile)/lane_tile_slow.lib $(tile)/lane_tile_fast.lib $(top_cts_inputs),$(tile)/final.gds,TILE_VIEWS=$(tile) ADDITIONAL_GDS=$(tile)/final.gds,$(top_grt_inputs)))

# Continuous integration: the tile through global placement, then its checks
ci-flow: $(tile)/scan.odb $(tile)/report.func.txt
	$(call run_stage,lane_tile,checks_func,flow/checks.tcl,FX_MODE=func)
	$(call run_stage,lane_tile,checks_shift,flow/checks.tcl,FX_MODE=shift)
	openroad -python -exit -no_init scripts/check_floorplan.py lane_tile $(flow_root)

# Scan chains of both placed levels, the top's counted through the tiles
# Both levels run even when the first fails. The full log of each stays
# beside its database.
scan-chains:
	@status=0; \
	for level in lane_tile frame_extrapolator; do \
	  log=$(flow_root)/$$level/scan_chains_check.log; \
	  openroad -python -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.py $$level $(flow_root) --chains-only > $$log 2>&1 || status=1; \
	  grep "^FAIL\|longest chain\|^check_floorplan\|Error" $$log || status=1; \
	done; \
	exit $$status
