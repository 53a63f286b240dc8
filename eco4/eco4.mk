# Release 1.4: the channel laid out again from the repaired checker, the top's sclk legs set for it

ifndef ECO3_CHANNEL_BASE
$(error eco4/eco4.mk needs release 1.3's rules: include it after eco3/eco3.mk)
endif

.PHONY: eco4 eco4-src eco4-channel eco4-top eco4-channel-layout eco4-channel-views eco4-images eco4-slack

ECO4_BUILD := build/eco4
ECO4_SRC := $(ECO4_BUILD)/src
ECO4_LOGS := $(ECO4_BUILD)/logs
ECO4_PATCHES := eco/rtl.patch eco/tb.patch eco3/rtl.patch eco3/constraints.patch eco4/rtl.patch

$(ECO4_BUILD)/%.sum: LOGS := $(ECO4_LOGS)

# Copy the RTL, bench, cases and constraints, and apply the changes of releases 1.1, 1.3 and 1.4 in order
$(ECO4_BUILD)/src.sum: FORCE
	$(call stamp,$@,$(ECO3_COPIED) $(ECO4_PATCHES),eco4)

$(ECO4_BUILD)/src.done: $(ECO4_BUILD)/src.sum
	@rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)/tests $(ECO4_LOGS)
	cp -r rtl tb constraints $(ECO4_SRC)/
	cp -r tests/cases $(ECO4_SRC)/tests/
	@rm -f $(ECO4_LOGS)/patch.log
	@for patch in $(ECO4_PATCHES); do \
	  echo "applying $$patch" >> $(ECO4_LOGS)/patch.log; \
	  patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch --batch < $$patch >> $(ECO4_LOGS)/patch.log || { tail -5 $(ECO4_LOGS)/patch.log; exit 1; }; \
	done
	@touch $@

eco4-src: $(ECO4_BUILD)/src.done

ECO4_RTL_eom_channel := $(addprefix $(ECO4_SRC)/,$(RTL_eom_channel))
ECO4_RTL_shaula_eom := $(addprefix $(ECO4_SRC)/,$(RTL_shaula_eom))

# ---- The channel: a new layout of the repaired RTL in release 1.3's frame, with its spare groups ----

# The checker's repair changes the logic around the pattern memory, where an ECO of the crowded routed
# channel did not close in release 1.3, so the channel is laid out again by its own flow with the
# outline, pins and cclk arrival of release 1.3's, and release 1.2's spare stages then place the spare
# groups on it, as in release 1.3.
ECO4_CHANNEL_BASE := build/eom_channel_r14
ECO4_CHANNEL_FRAME := $(CURDIR)/build/eom_channel_eco3/final.def
ECO4_DIR_eom_channel := build/eom_channel_eco4
ECO4_DIR_shaula_eom := build/shaula_eom_eco4
ECO4_VIEWS := $(ECO4_DIR_eom_channel)/views
ECO4_VIEW_FILES := $(ECO4_VIEWS)/eom_channel.lef $(foreach corner,slow typ fast,$(ECO4_VIEWS)/eom_channel_$(corner).lib)
ECO4_CHANNEL_SPARES := SPARES_START_eom_channel=$(CURDIR)/$(ECO4_CHANNEL_BASE)/final.odb \
	'SPARES_START_SPEF_eom_channel=$(CURDIR)/$(ECO4_CHANNEL_BASE)/final_$$(1).spef' SPARES_BUILD_eom_channel=$(ECO4_DIR_eom_channel)

# The sub-makes of the layout and of the spare stages read this file too, and there the level's own
# and release 1.2's rules must stand
ifneq ($(SPARES_BUILD_eom_channel),$(ECO4_DIR_eom_channel))
ifneq ($(BUILD),$(ECO4_CHANNEL_BASE))
$(ECO4_CHANNEL_BASE)/final.odb: $(ECO4_BUILD)/src.done FORCE
	@test -f $(ECO4_CHANNEL_FRAME) && test -n "$(ECO3_CHANNEL_CCLK)" || { echo "missing frame $(ECO4_CHANNEL_FRAME) or release 1.0's taps log: build release 1.3 first"; exit 1; }
	CHANNEL_FRAME_DEF=$(ECO4_CHANNEL_FRAME) CHANNEL_FRAME_CCLK=$(ECO3_CHANNEL_CCLK) \
	  $(MAKE) --no-print-directory LEVEL=channel BUILD=$(ECO4_CHANNEL_BASE) \
	  RTL="$(ECO4_RTL_eom_channel)" $@

$(addprefix $(ECO4_CHANNEL_BASE)/final,.def .v .spef _slow.spef _fast.spef): $(ECO4_CHANNEL_BASE)/final.odb
	@test -f $@

$(ECO4_DIR_eom_channel)/final.odb: $(ECO4_CHANNEL_BASE)/final.odb FORCE
	$(MAKE) --no-print-directory $(ECO4_CHANNEL_SPARES) $@

$(addprefix $(ECO4_DIR_eom_channel)/final,.def .v .spef _slow.spef _fast.spef): $(ECO4_DIR_eom_channel)/final.odb
	@test -f $@

# Spare report from the final DEF, which fails on a spare wired into the logic
$(ECO4_DIR_eom_channel)/reports/spare_report.txt: $(ECO4_DIR_eom_channel)/final.def flow/eco2/spare_report.py
	python3 flow/eco2/spare_report.py --def $< --lef $(SPARES_CELL_LEF) --out $@
endif
endif

eco4-channel-layout: $(ECO4_CHANNEL_BASE)/final.odb

# Views of the channel for the top: LEF, and Liberty per corner, each corner in a session of its own
$(ECO4_VIEWS)/eom_channel.lef: $(ECO4_DIR_eom_channel)/final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	DESIGN=eom_channel BUILD=$(ECO4_DIR_eom_channel) FLOW_DIR=flow STAGE=views INPUT_DB=$< VIEW_DIR=$(@D) VIEW=lef \
	  $(call pnr_run,flow/common/views.tcl,$(ECO4_DIR_eom_channel)/logs/views_lef.log)

$(ECO4_VIEWS)/eom_channel_%.lib: $(ECO4_DIR_eom_channel)/final.odb flow/common/views.tcl constraints/eom_channel_views.sdc
	@mkdir -p $(@D)
	DESIGN=eom_channel BUILD=$(ECO4_DIR_eom_channel) FLOW_DIR=flow STAGE=views INPUT_DB=$< VIEW_DIR=$(@D) VIEW=lib CORNER=$* \
	  VIEW_SDC=constraints/eom_channel_views.sdc $(call pnr_run,flow/common/views.tcl,$(ECO4_DIR_eom_channel)/logs/views_$*.log)

eco4-channel-views: $(ECO4_VIEW_FILES)

# ---- The top: release 1.3's routed top with the new channel in its four places ----

# The top's RTL is release 1.3's. Its stages set the channels' sclk legs for the new channel, then run
# the top's own hold rounds in each mode and its setup round on the extracted wires, as release 1.3's
# ECO did after its route. A last stage opens each pair of TopMetal2 supply straps to the
# kit's wide-line space.
ECO4_START_shaula_eom := $(CURDIR)/build/shaula_eom_eco3/final
ECO4_SDC_FUNC_shaula_eom := $(ECO4_SRC)/constraints/shaula_eom_func.sdc
ECO4_SDC_SHIFT_shaula_eom := $(ECO4_SRC)/constraints/shaula_eom_shift.sdc
ECO4_ENV_shaula_eom := CHANNEL_VIEWS=$(ECO4_VIEWS) CHANNEL_LEF=$(ECO4_VIEWS)/eom_channel.lef
ECO4_ENV_ALL_shaula_eom = DESIGN=shaula_eom BUILD=$(ECO4_DIR_shaula_eom) FLOW_DIR=flow SDC_FUNC=$(ECO4_SDC_FUNC_shaula_eom) \
	SDC_SHIFT=$(ECO4_SDC_SHIFT_shaula_eom) ECO_PREFIX=eco4 $(ECO4_ENV_shaula_eom)
ECO4_LAYOUT_SCRIPTS := flow/common/setup.tcl flow/common/eco_steps.tcl flow/shaula_eom/block_views.tcl \
	flow/shaula_eom/channel_legs.tcl $(wildcard tools/layout_options.tcl)

$(ECO4_DIR_shaula_eom)/%.sum: LOGS := $(ECO4_DIR_shaula_eom)/logs

# One stage of the top: $(call eco4_stage,STAGE,SCRIPT,INPUT_DB)
define eco4_stage
$(ECO4_DIR_shaula_eom)/$(1).sum: $(3) $(ECO4_VIEW_FILES) $(ECO4_BUILD)/src.done FORCE
	$$(call stamp,$$@,$(3) $(2) $(ECO4_LAYOUT_SCRIPTS) $(ECO4_SDC_FUNC_shaula_eom) $(ECO4_SDC_SHIFT_shaula_eom) $(ECO4_VIEW_FILES),$(PNR_VERSION) $(ECO4_ENV_shaula_eom))

$(ECO4_DIR_shaula_eom)/$(1).odb: $(ECO4_DIR_shaula_eom)/$(1).sum
	@echo "ECO stage $(1) of shaula_eom, log in $(ECO4_DIR_shaula_eom)/logs/$(1).log"
	$$(ECO4_ENV_ALL_shaula_eom) STAGE=$(1) INPUT_DB=$(3) OUTPUT_DB=$$@ \
	  $$(call pnr_run,$(2),$(ECO4_DIR_shaula_eom)/logs/$(1).log) || { tail -5 $(ECO4_DIR_shaula_eom)/logs/$(1).log; exit 1; }

eco4-top-$(1): $(ECO4_DIR_shaula_eom)/$(1).odb
.PHONY: eco4-top-$(1)
endef

$(eval $(call eco4_stage,legs,flow/eco4/legs.tcl,$(ECO4_START_shaula_eom).odb))
$(eval $(call eco4_stage,eco_hold,flow/common/eco_hold.tcl,$(ECO4_DIR_shaula_eom)/legs.odb))
$(eval $(call eco4_stage,eco_shift,flow/common/eco_shift.tcl,$(ECO4_DIR_shaula_eom)/eco_hold.odb))
$(eval $(call eco4_stage,eco,flow/common/eco.tcl,$(ECO4_DIR_shaula_eom)/eco_shift.odb))
$(eval $(call eco4_stage,straps,flow/eco4/straps.tcl,$(ECO4_DIR_shaula_eom)/eco.odb))
$(eval $(call eco4_stage,final,flow/common/final.tcl,$(ECO4_DIR_shaula_eom)/straps.odb))

$(addprefix $(ECO4_DIR_shaula_eom)/final,.def .v .spef _slow.spef _fast.spef): $(ECO4_DIR_shaula_eom)/final.odb
	@test -f $@

# The top's netlist before layout: release 1.3's synthesis, since its RTL is unchanged
$(ECO4_DIR_shaula_eom)/synth.v: $(CURDIR)/build/shaula_eom_eco3/synth.v
	@mkdir -p $(@D)
	cp $< $@

# GDS of the channel, and of the top with the new channel merged in all four places
$(ECO4_DIR_eom_channel)/final.gds: $(ECO4_DIR_eom_channel)/final.def flow/common/gds.py
	@echo "GDS of eom_channel_eco4, log in $(ECO4_DIR_eom_channel)/logs/gds.log"
	$(PYTHON_EXE) flow/common/gds.py --def $< --gds $@ > $(ECO4_DIR_eom_channel)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO4_DIR_eom_channel)/logs/gds.log; exit 1; }

$(ECO4_DIR_shaula_eom)/final.gds: $(ECO4_DIR_shaula_eom)/final.def flow/common/gds.py $(ECO4_DIR_eom_channel)/final.gds
	@echo "GDS of shaula_eom_eco4, log in $(ECO4_DIR_shaula_eom)/logs/gds.log"
	$(PYTHON_EXE) flow/common/gds.py --def $< --gds $@ --block $(ECO4_DIR_eom_channel)/final.gds > $(ECO4_DIR_shaula_eom)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO4_DIR_shaula_eom)/logs/gds.log; exit 1; }

# Spare report of the top from its final DEF, which fails on a spare wired into the logic
$(ECO4_DIR_shaula_eom)/reports/spare_report.txt: $(ECO4_DIR_shaula_eom)/final.def flow/eco2/spare_report.py
	python3 flow/eco2/spare_report.py --def $< --lef $(SPARES_CELL_LEF) --out $@

# Routed pictures with the spare groups marked
doc/images/eom_channel_eco4_routed.png: $(ECO4_DIR_eom_channel)/final.def flow/eco2/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/eco2/image.tcl \
	  > $(ECO4_DIR_eom_channel)/logs/image.log 2>&1 || { tail -5 $(ECO4_DIR_eom_channel)/logs/image.log; exit 1; }

doc/images/shaula_eom_eco4_routed.png: $(ECO4_DIR_shaula_eom)/final.def flow/eco2/image.tcl $(ECO4_VIEWS)/eom_channel.lef
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ CHANNEL_LEF=$(ECO4_VIEWS)/eom_channel.lef \
	  openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/eco2/image.tcl \
	  > $(ECO4_DIR_shaula_eom)/logs/image.log 2>&1 || { tail -5 $(ECO4_DIR_shaula_eom)/logs/image.log; exit 1; }

# The top's north-east corner with its TopMetal2 strap pairs and their spaces
doc/images/shaula_eom_eco4_straps.png: $(ECO4_DIR_shaula_eom)/final.def flow/eco4/straps_image.tcl $(ECO4_VIEWS)/eom_channel.lef
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ CHANNEL_LEF=$(ECO4_VIEWS)/eom_channel.lef \
	  openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/eco4/straps_image.tcl \
	  > $(ECO4_DIR_shaula_eom)/logs/straps_image.log 2>&1 || { tail -5 $(ECO4_DIR_shaula_eom)/logs/straps_image.log; exit 1; }

eco4-images: doc/images/eom_channel_eco4_routed.png doc/images/shaula_eom_eco4_routed.png doc/images/shaula_eom_eco4_straps.png

eco4-channel: $(ECO4_DIR_eom_channel)/final.gds $(ECO4_VIEW_FILES) $(ECO4_DIR_eom_channel)/reports/spare_report.txt
eco4-top: $(ECO4_DIR_shaula_eom)/final.gds $(addprefix $(ECO4_DIR_shaula_eom)/final,.def .v .spef _slow.spef _fast.spef) \
	$(ECO4_DIR_shaula_eom)/synth.v $(ECO4_DIR_shaula_eom)/reports/spare_report.txt
eco4: eco4-channel eco4-top
