# Shaula-EOM build

# Pick the level: channel (eom_channel) or top (shaula_eom)
LEVEL ?= channel
ifeq ($(LEVEL),channel)
DESIGN := eom_channel
else ifeq ($(LEVEL),top)
DESIGN := shaula_eom
else
$(error LEVEL must be channel or top)
endif

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs

# Design sources by level
WRAPPERS := $(addprefix rtl/,eom_sync.v eom_reset_sync.v eom_clock_gate.v eom_clock_mux.v \
	eom_ram_sp256x32.v eom_ram_sp256x16.v eom_ram_tp256x32.v)
RTL_eom_channel := rtl/eom_channel.v $(sort $(wildcard rtl/eom_ch_*.v)) $(WRAPPERS)
RTL_shaula_eom := rtl/shaula_eom.v $(sort $(wildcard rtl/eom_top_*.v)) $(WRAPPERS)
RTL := $(RTL_$(DESIGN))

# Hardened blocks enter the level above by their placed views
BLOCK_LIBS_shaula_eom := build/eom_channel/views/eom_channel_slow.lib
BLOCK_LIBS := $(BLOCK_LIBS_$(DESIGN))

SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SDC_VIEWS := constraints/$(DESIGN)_views.sdc
SDC_ALL := $(sort $(wildcard constraints/$(DESIGN)_*.sdc))

# Stage scripts: a level's own file wins over the common one
stage_script = $(firstword $(wildcard flow/$(DESIGN)/$(1).tcl) flow/common/$(1).tcl)
FLOW_SCRIPTS := $(sort $(wildcard flow/common/*.tcl flow/$(DESIGN)/*.tcl))

# Scripts that stages source, as opposed to the stage scripts themselves
PNR_STAGES := floorplan pins pdn place grt cts taps repair repair_hold shift_hold route eco eco_hold eco_shift final views image
SHARED_SCRIPTS := $(filter-out $(foreach stage,$(PNR_STAGES),%/$(stage).tcl),$(FLOW_SCRIPTS))

export DESIGN BUILD SDC_FUNC SDC_SHIFT SDC_VIEWS
export NETLIST := $(BUILD)/synth.v
export FLOW_DIR := flow

.PHONY: all synth floorplan place views grt cts taps repair repair_hold shift_hold route eco eco_hold eco_shift final gds image routed-image check check_bad clean FORCE
all: place

# Write FILE afresh only when the hash of its inputs changes, so that make reruns a stage by content.
# $(call stamp,FILE,INPUTS,SETTINGS)
define stamp
@mkdir -p $(dir $(1)) $(LOGS)
@{ echo "$(3)"; sha256sum $(2); } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Synthesis
$(BUILD)/synth.sum: FORCE
	$(call stamp,$@,$(RTL) $(BLOCK_LIBS) tools/synth.tcl tools/tools.mk $(SDC_ALL),$(DESIGN) $(SYNTH_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@printf '%s\n' $(RTL) > $(BUILD)/rtl.f
	@echo "synthesis of $(DESIGN), log in $(LOGS)/synth.log"
	$(call synth_run,$(DESIGN),$(BUILD)/rtl.f,$(SDC_FUNC),$@,$(BUILD)/reports,$(LOGS)/synth.log,$(BLOCK_LIBS))

synth: $(BUILD)/synth.v

# One layout stage: database and DEF, rerun when the input database, its own script, a shared flow script
# or the constraints change, so that a change to one stage reruns the flow from that stage.
# $(call pnr_stage,STAGE,INPUT_DB,EXTRA_INPUTS)
define pnr_stage
$(BUILD)/$(1).sum: $(2) FORCE
	$$(call stamp,$$@,$(2) $(call stage_script,$(1)) $(SHARED_SCRIPTS) $(wildcard tools/layout_options.tcl) $(SDC_ALL) $(3),$(PNR_VERSION))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	@echo "$(1) of $(DESIGN), log in $(LOGS)/$(1).log"
	STAGE=$(1) INPUT_DB=$(2) OUTPUT_DB=$$@ $$(call pnr_run,$(call stage_script,$(1)),$(LOGS)/$(1).log)

$(1): $(BUILD)/$(1).odb
endef

# A level may add stages of its own and choose the input of placement
PLACE_INPUT ?= $(BUILD)/floorplan.odb
-include flow/$(DESIGN)/stages.mk

$(eval $(call pnr_stage,floorplan,$(BUILD)/synth.v,flow/common/scan_swap.tcl $(wildcard flow/$(DESIGN)/grid.tcl)))
$(eval $(call pnr_stage,place,$(PLACE_INPUT),flow/common/scan_stitch.tcl))
$(eval $(call pnr_stage,grt,$(BUILD)/place.odb,))

# Clock trees, timing repair in both modes, routing and the final database
# Each repair stage loads one corner: setup at the slow corner, hold at the fast one.
$(eval $(call pnr_stage,cts,$(BUILD)/place.odb,))
$(eval $(call pnr_stage,taps,$(BUILD)/cts.odb,))
$(eval $(call pnr_stage,repair,$(BUILD)/taps.odb,))
$(eval $(call pnr_stage,repair_hold,$(BUILD)/repair.odb,))
$(eval $(call pnr_stage,shift_hold,$(BUILD)/repair_hold.odb,))
$(eval $(call pnr_stage,route,$(BUILD)/shift_hold.odb,))

# ECO rounds on the routed level, timed on its extracted wires: setup, then hold in each mode
$(eval $(call pnr_stage,eco,$(BUILD)/route.odb,))
$(eval $(call pnr_stage,eco_hold,$(BUILD)/eco.odb,))
$(eval $(call pnr_stage,eco_shift,$(BUILD)/eco_hold.odb,))
$(eval $(call pnr_stage,final,$(BUILD)/eco_shift.odb,))

# GDS of the routed level, merged from the cells' layouts by KLayout
PYTHON_EXE ?= python3
GDS_BLOCKS_shaula_eom := build/eom_channel/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb flow/common/gds.py
	@echo "GDS of $(DESIGN), log in $(LOGS)/gds.log"
	$(PYTHON_EXE) flow/common/gds.py --def $(BUILD)/final.def --gds $@ $(addprefix --block ,$(GDS_BLOCKS_$(DESIGN))) > $(LOGS)/gds.log 2>&1

gds: $(BUILD)/final.gds

# Abstract views for the level above: LEF, and Liberty per corner, each corner in a session of its own.
# One view serves both modes, from constraints that clock every clock port and leave the mode free.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_INPUT ?= $(BUILD)/final.odb

$(BUILD)/views.sum: $(VIEW_INPUT) FORCE
	$(call stamp,$@,$(VIEW_INPUT) $(call stage_script,views) $(SHARED_SCRIPTS) $(SDC_ALL),$(PNR_VERSION))

view_run = STAGE=views INPUT_DB=$(VIEW_INPUT) VIEW_DIR=$(VIEWS) $(call pnr_run,$(call stage_script,views),$(1))

$(VIEWS)/$(DESIGN).lef: $(BUILD)/views.sum
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=lef $(call view_run,$(LOGS)/views_lef.log)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/views.sum
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=lib CORNER=$* VIEW_SDC=$(SDC_VIEWS) $(call view_run,$(LOGS)/views_$*.log)

views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

# Picture of the placed level, drawn by OpenROAD from the DEF
IMAGE := doc/images/$(DESIGN)_placed.png
image: $(BUILD)/place.odb
	@mkdir -p $(dir $(IMAGE))
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place.def IMAGE=$(IMAGE) \
	openroad -exit -no_init -no_splash -threads $(THREADS) $(call stage_script,image) > $(LOGS)/image.log 2>&1

# Picture of the routed level
ROUTED_IMAGE := doc/images/$(DESIGN)_routed.png
routed-image: $(BUILD)/final.odb
	@mkdir -p $(dir $(ROUTED_IMAGE))
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def IMAGE=$(ROUTED_IMAGE) \
	openroad -exit -no_init -no_splash -threads $(THREADS) $(call stage_script,image) > $(LOGS)/routed_image.log 2>&1

# Floorplan and scan targets held against the placed design
CHECK := python3 flow/check_floorplan.py --level $(DESIGN) --flow flow/$(DESIGN)
check: $(BUILD)/place.odb
	$(CHECK) --def $(BUILD)/place.def

# Show the check failing on a placed design with one SRAM turned to face south
check_bad: $(BUILD)/place.odb
	sed -E '0,/(RM_IHPSG13_2P_256x32_c2_bm_bist .*\) )FS/s//\1N/' $(BUILD)/place.def > $(BUILD)/place_bad.def
	if $(CHECK) --def $(BUILD)/place_bad.def; then echo "check passed a bad floorplan"; exit 1; \
	else echo "check failed the bad floorplan, as it must"; fi

clean:
	rm -rf $(BUILD)

FORCE:

# Verification beside the testbench
include tests/tests.mk

# Continuous integration and sign-off
include ci.mk
include eco/handoff.mk
include handoff.mk

# Release 1.1: the ECO of the top, its bench and its checks
include eco/eco.mk
include $(wildcard eco/bench.mk)
include eco/checks.mk

# Release 1.2: the spare levels, their project checks and their hand-off views
include eco2/checks.mk
include eco2/eco2.mk
include eco2/handoff.mk

# Release 1.3: the ECO of both levels on release 1.2's layouts
include eco3/eco3.mk
include eco3/checks.mk
include eco3/bench.mk

# Release 1.4: the channel laid out again from the repaired checker, and the top on its views
include eco4/eco4.mk
include eco4/checks.mk
include eco4/bench.mk
