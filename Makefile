BLOCK ?= xch_tile
BUILD ?= build/$(BLOCK)
SCHED_DEPTH ?= 48

TILE_BUILD ?= build/xch_tile

# speed grade of the implementation: synthesis, placement, tree, repair,
# routing and ECO are constrained at the 1.25 GHz grade (1250), and each
# grade's sign-off configuration reads its own (the constraints' XCH_GRADE);
# steps that time both grades set it themselves
IMPLEMENTATION_GRADE := 1250
export XCH_GRADE := $(IMPLEMENTATION_GRADE)

export BUILD_DIR := $(BUILD)
export TILE_BUILD_DIR := $(TILE_BUILD)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

rtl_xch_tile := rtl/xch_pkg.sv rtl/xch_clock_gate.sv $(sort $(wildcard rtl/xt_*.sv)) rtl/xch_tile.sv
parameters_xch_tile := SCHED_DEPTH=$(SCHED_DEPTH)

rtl_xch_cluster := $(rtl_xch_tile) rtl/xch_clock_mux.sv rtl/xch_test_mux.sv rtl/xch_sync_reset.sv $(sort $(wildcard rtl/xs_*.sv)) \
                   rtl/xch_spine.sv rtl/xch_cluster.sv
hardened_xch_cluster := xch_tile

stage_inputs := flow/common/kit.tcl flow/common/pins.tcl flow/common/scan.tcl flow/$(BLOCK)/setup.tcl \
                constraints/$(BLOCK).func.sdc

.PHONY: synth floorplan pdn scan place abstract early
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
abstract: $(BUILD)/$(BLOCK).lef

$(BUILD):
	mkdir -p $@

$(BUILD)/synth.v: $(rtl_$(BLOCK)) constraints/$(BLOCK).func.sdc tools/synth.tcl | $(BUILD)
	$(call synthesize,$(BLOCK),constraints/$(BLOCK).func.sdc,$@,$(parameters_$(BLOCK)),$(hardened_$(BLOCK)),$(rtl_$(BLOCK)))

$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v flow/$(BLOCK)/floorplan.tcl $(stage_inputs)
	$(call lay_out,floorplan)

$(BUILD)/2_pdn.odb: $(BUILD)/1_floorplan.odb flow/$(BLOCK)/pdn.tcl $(stage_inputs)
	$(call lay_out,pdn)

$(BUILD)/3_scan.odb: $(BUILD)/2_pdn.odb flow/$(BLOCK)/scan.tcl $(stage_inputs)
	$(call lay_out,scan)

$(BUILD)/4_place.odb: $(BUILD)/3_scan.odb flow/$(BLOCK)/place.tcl $(stage_inputs)
	$(call lay_out,place)

$(BUILD)/$(BLOCK).lef: $(BUILD)/4_place.odb flow/$(BLOCK)/abstract.tcl $(stage_inputs)
	$(call lay_out,abstract)

# the tile from placement to sign-off: tree and repair, routing, fill and
# final database, GDS, picture and the views that the cluster reads
ifeq ($(BLOCK),xch_tile)
tile_stage_inputs := $(stage_inputs) flow/common/reports.tcl
tile_views := $(foreach corner,SS TT FF,$(BUILD)/views/xch_tile_$(corner).lib) $(BUILD)/views/xch_tile.lef

.PHONY: cts route final gds picture views handoff timing-layout
cts: $(BUILD)/5_1_cts.odb
route: $(BUILD)/6_route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
picture: $(BUILD)/tile.png
views: $(tile_views)
handoff: $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/scan_chains.txt $(tile_views)

$(BUILD)/5_1_cts.odb: $(BUILD)/4_place.odb flow/xch_tile/clock.tcl $(tile_stage_inputs)
	$(call lay_out,clock)

$(BUILD)/6_route.odb: $(BUILD)/5_1_cts.odb flow/xch_tile/route.tcl $(tile_stage_inputs)
	$(call lay_out,route)

$(BUILD)/final.odb: $(BUILD)/6_route.odb flow/xch_tile/finish.tcl $(tile_stage_inputs)
	$(call lay_out,finish)

$(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/scan_chains.txt: $(BUILD)/final.odb ;

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call layout_technology,$<,$@,$(BUILD))

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
	$(call merge_gds,$(BLOCK),$<,$(BUILD)/klayout.lyt,$@)

$(BUILD)/tile.png: $(BUILD)/final.def flow/xch_tile/picture.tcl
	$(call draw,flow/xch_tile/picture.tcl,$@)

$(BUILD)/views:
	mkdir -p $@

$(BUILD)/views/xch_tile_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef flow/xch_tile/views.tcl $(tile_stage_inputs) | $(BUILD)/views
	VIEW_CORNER=$* $(call lay_out,views_$*,views)

$(BUILD)/views/xch_tile.lef: $(BUILD)/views/xch_tile_SS.lib ;

timing-layout: $(BUILD)/final.def $(BUILD)/final.gds
	signoff run signoff/$(BLOCK).toml --only timing,layout --out build/signoff_tile_tl
endif

ifeq ($(BLOCK),xch_cluster)
$(BUILD)/1_floorplan.odb: $(TILE_BUILD)/xch_tile.lef

$(TILE_BUILD)/xch_tile.lef:
	$(MAKE) BLOCK=xch_tile BUILD=$(TILE_BUILD) abstract
endif

$(BUILD)/%.def: $(BUILD)/%.odb ;

# the tile is judged placed, the cluster on its netlist until it is placed
early_xch_tile := $(BUILD)/4_place.def
early_xch_cluster := $(BUILD)/synth.v

early: $(early_$(BLOCK))
	signoff run signoff/$(BLOCK).toml --early $< --out $(BUILD)/signoff_early

tile-%:
	$(MAKE) BLOCK=xch_tile $*

cluster-%:
	$(MAKE) BLOCK=xch_cluster $*
include checks/check.mk

include tools/equiv.mk
include flow/xch_cluster/cluster.mk
include checks/scan.mk
include checks/targets.mk
include checks/power.mk
include tools/four_state.mk
include flow/xch_cluster/flat.mk
include flow/xch_cluster/handoff.mk
