# Layout stages of the top

# Pins and the power grid come between the floorplan and placement
PLACE_INPUT := $(BUILD)/pdn.odb
$(eval $(call pnr_stage,pins,$(BUILD)/floorplan.odb,flow/shaula_eom/block_views.tcl))
$(eval $(call pnr_stage,pdn,$(BUILD)/pins.odb,flow/shaula_eom/block_views.tcl))
