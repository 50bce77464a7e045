# the cluster past its power grid: global route with the broadcast path and
# layer reports, the grid-only IR estimate, then the clock trees, hold in
# shift, routing, fill, GDS merged with the tile's and the layout picture
ifeq ($(BLOCK),xch_cluster)
cluster_stage_inputs := $(stage_inputs) flow/xch_cluster/nets.tcl flow/common/reports.tcl \
                        $(TILE_BUILD)/views/xch_tile.lef $(foreach corner,SS FF,$(TILE_BUILD)/views/xch_tile_$(corner).lib)

.PHONY: route ir cts shift detail-route eco final gds picture timing-layout
route: $(BUILD)/5_route.odb
ir: $(BUILD)/ir.log
cts: $(BUILD)/6_cts.odb
shift: $(BUILD)/6_shift.odb
detail-route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
picture: $(BUILD)/cluster.png

$(BUILD)/1_floorplan.odb: $(TILE_BUILD)/views/xch_tile.lef $(TILE_BUILD)/views/xch_tile_SS.lib

$(BUILD)/5_route.odb: $(BUILD)/4_place.odb flow/xch_cluster/route.tcl $(cluster_stage_inputs)
	$(call lay_out_with_net_layers,route)

$(BUILD)/ir.log: $(BUILD)/4_place.odb flow/xch_cluster/ir.tcl $(stage_inputs)
	$(call lay_out,ir)

$(BUILD)/6_cts.odb: $(BUILD)/4_place.odb flow/xch_cluster/clock.tcl $(cluster_stage_inputs)
	$(call lay_out,clock)

$(BUILD)/6_shift.odb: $(BUILD)/6_cts.odb flow/xch_cluster/shift.tcl constraints/xch_cluster.shift.sdc $(cluster_stage_inputs)
	$(call lay_out,shift)

$(BUILD)/7_route.odb: $(BUILD)/6_shift.odb flow/xch_cluster/detail_route.tcl $(cluster_stage_inputs)
	$(call lay_out_with_net_layers,detail_route)

$(BUILD)/8_eco.odb: $(BUILD)/7_route.odb flow/xch_cluster/eco.tcl flow/xch_cluster/lane_hold.tcl $(cluster_stage_inputs)
	$(call lay_out,eco)

$(BUILD)/final.odb: $(BUILD)/8_eco.odb flow/xch_cluster/finish.tcl $(cluster_stage_inputs)
	$(call lay_out,finish)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TILE_BUILD)/views/xch_tile.lef
	$(call layout_technology_with,$<,$@,$(BUILD),$(TILE_BUILD)/views/xch_tile.lef)

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt $(TILE_BUILD)/final.gds
	$(call merge_gds_with,$(BLOCK),$<,$(BUILD)/klayout.lyt,$@,$(TILE_BUILD)/final.gds)

$(BUILD)/cluster.png: $(BUILD)/final.def flow/xch_cluster/picture.tcl
	$(call draw,flow/xch_cluster/picture.tcl,$@)

# the readme's picture, committed with this rule as its generator
.PHONY: readme-picture
readme-picture: $(BUILD)/final.def flow/xch_cluster/picture.tcl
	mkdir -p doc/images
	PICTURE_FILE=doc/images/cluster.png PICTURE_RESOLUTION=0.5 $(call draw,flow/xch_cluster/picture.tcl,$(BUILD)/readme.png)

timing-layout: $(BUILD)/final.def $(BUILD)/final.gds
	signoff run signoff/$(BLOCK).toml --only timing,layout --out build/signoff_cluster_tl
endif
