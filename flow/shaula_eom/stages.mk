# Layout stages of the top

# Pins and the power grid come between the floorplan and placement
PLACE_INPUT := $(BUILD)/pdn.odb
$(eval $(call pnr_stage,pins,$(BUILD)/floorplan.odb,flow/shaula_eom/block_views.tcl))
$(eval $(call pnr_stage,pdn,$(BUILD)/pins.odb,flow/shaula_eom/block_views.tcl))

# ECO rounds on the routed top ahead of the final database: setup, then hold in each mode
FINAL_INPUT := $(BUILD)/eco_shift.odb
$(eval $(call pnr_stage,eco,$(BUILD)/route.odb,))
$(eval $(call pnr_stage,eco_hold,$(BUILD)/eco.odb,))
$(eval $(call pnr_stage,eco_shift,$(BUILD)/eco_hold.odb,))
