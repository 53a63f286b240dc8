# Release 1.3 ECO of the channel and the top

ifndef RTL_shaula_eom
$(error eco3/eco3.mk needs the Makefile's RTL_shaula_eom: include it after the design sources)
endif

.PHONY: eco3 eco3-src eco3-channel eco3-top eco3-channel-patch eco3-top-patch eco3-channel-views eco3-images \
	eco3-equiv-patch eco3-slack

ECO3_BUILD := build/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_LOGS := $(ECO3_BUILD)/logs
ECO3_PATCHES := eco/rtl.patch eco/tb.patch eco3/rtl.patch eco3/constraints.patch
ECO3_COPIED := $(wildcard rtl/*.v) $(wildcard tb/*) $(sort $(shell find tests/cases -type f)) $(wildcard constraints/*.sdc)

$(ECO3_BUILD)/%.sum: LOGS := $(ECO3_LOGS)

# Copy the RTL, bench, cases and constraints, and apply release 1.1's and release 1.3's changes in order
$(ECO3_BUILD)/src.sum: FORCE
	$(call stamp,$@,$(ECO3_COPIED) $(ECO3_PATCHES),eco3)

$(ECO3_BUILD)/src.done: $(ECO3_BUILD)/src.sum
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/tests $(ECO3_LOGS)
	cp -r rtl tb constraints $(ECO3_SRC)/
	cp -r tests/cases $(ECO3_SRC)/tests/
	@for patch in $(ECO3_PATCHES); do \
	  echo "applying $$patch" >> $(ECO3_LOGS)/patch.log; \
	  patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --batch < $$patch >> $(ECO3_LOGS)/patch.log || { tail -5 $(ECO3_LOGS)/patch.log; exit 1; }; \
	done
	@touch $@

eco3-src: $(ECO3_BUILD)/src.done

# Start databases of release 1.2, named by their full paths so that these rules never ask make to
# rebuild an earlier release. A missing file stops the ECO.
ECO3_START_shaula_eom := $(CURDIR)/build/shaula_eom_eco2/final

# Release 1.2's channel, which the new channel's slack is compared with
ECO3_START_eom_channel := $(CURDIR)/build/eom_channel_eco2/final

ECO3_DIR_eom_channel := build/eom_channel_eco3
ECO3_DIR_shaula_eom := build/shaula_eom_eco3
ECO3_VIEWS := $(ECO3_DIR_eom_channel)/views
ECO3_VIEW_FILES := $(ECO3_VIEWS)/eom_channel.lef $(foreach corner,slow typ fast,$(ECO3_VIEWS)/eom_channel_$(corner).lib)

# Constraints of each level: the channel's as released, the top's from the patched copy
ECO3_SDC_FUNC_shaula_eom := $(ECO3_SRC)/constraints/shaula_eom_func.sdc
ECO3_SDC_SHIFT_shaula_eom := $(ECO3_SRC)/constraints/shaula_eom_shift.sdc
ECO3_SDC_ALL_shaula_eom := $(ECO3_SDC_FUNC_shaula_eom) $(ECO3_SDC_SHIFT_shaula_eom)

# The top is synthesized and laid out on the new channel's views
ECO3_BLOCK_LIBS_shaula_eom := $(ECO3_VIEWS)/eom_channel_slow.lib
ECO3_INPUTS_shaula_eom := $(ECO3_VIEW_FILES)
ECO3_ENV_shaula_eom := ECO_HOME=u_apb ECO_OFF_MACROS=1 CHANNEL_VIEWS=$(ECO3_VIEWS) CHANNEL_LEF=$(ECO3_VIEWS)/eom_channel.lef

ECO3_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO3_SRAM_LIBS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/,RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib)

# Only scan_en is held, as in the equivalence job, so that the patch also holds in capture mode. The
# scan outputs are left out because layout stitches the chains, and the unused spares of release 1.2
# because they belong to no function.
ECO3_PATCH_OPTIONS := --hold scan_en=0 --ignore-port 'scan_out*' --patterns 65536 --seed 1 --prefix eco3_ --set-aside 'spare_*' --new-registers --isolate-loads

ECO3_LAYOUT_SCRIPTS := flow/common/setup.tcl flow/common/eco_steps.tcl flow/shaula_eom/block_views.tcl \
	flow/eco/start_layout.tcl $(wildcard tools/layout_options.tcl)

# Standalone shift constraints of release 1.0, which the top's outputs stage times under, as in release 1.1
ECO3_STANDALONE_SDC := $(ECO_STANDALONE_SDC)

# Netlist patch and layout stages of one level: $(call eco3_level,DESIGN)
define eco3_level
$(ECO3_DIR_$(1))/%.sum: LOGS := $(ECO3_DIR_$(1))/logs

ECO3_RTL_$(1) := $(addprefix $(ECO3_SRC)/,$(RTL_$(1)))
ECO3_ENV_ALL_$(1) = DESIGN=$(1) BUILD=$(ECO3_DIR_$(1)) FLOW_DIR=flow SDC_FUNC=$(ECO3_SDC_FUNC_$(1)) SDC_SHIFT=$(ECO3_SDC_SHIFT_$(1)) \
	START_LAYOUT=$(ECO3_DIR_$(1))/start_layout.txt ECO_EDITS=$(ECO3_DIR_$(1))/edits.json ECO_PREFIX=eco3 $(ECO3_ENV_$(1))

# Synthesize the patched level as its release 1.0 synthesis was
$(ECO3_DIR_$(1))/synth.sum: $(ECO3_BUILD)/src.done $(ECO3_BLOCK_LIBS_$(1)) FORCE
	$$(call stamp,$$@,$$(ECO3_RTL_$(1)) $(ECO3_BLOCK_LIBS_$(1)) tools/synth.tcl tools/tools.mk $(ECO3_SDC_ALL_$(1)),$(1) $(SYNTH_VERSION))

$(ECO3_DIR_$(1))/synth.v: $(ECO3_DIR_$(1))/synth.sum
	@mkdir -p $(ECO3_DIR_$(1))/logs
	@printf '%s\n' $$(ECO3_RTL_$(1)) > $(ECO3_DIR_$(1))/rtl.f
	@echo "synthesis of the patched $(1), log in $(ECO3_DIR_$(1))/logs/synth.log"
	$$(call synth_run,$(1),$(ECO3_DIR_$(1))/rtl.f,$(ECO3_SDC_FUNC_$(1)),$$@,$(ECO3_DIR_$(1))/reports,$(ECO3_DIR_$(1))/logs/synth.log,$(ECO3_BLOCK_LIBS_$(1)))

# Compare the patched synthesis with release 1.2's routed netlist and write the edits
ECO3_PATCH_RUN_$(1) = python3 flow/eco/netlist_patch.py --routed $(ECO3_START_$(1)).v --def $(ECO3_START_$(1)).def \
	--patched $(ECO3_DIR_$(1))/synth.v --liberty $(ECO3_LIBERTY) $(addprefix --macro-liberty ,$(ECO3_SRAM_LIBS) $(ECO3_BLOCK_LIBS_$(1))) \
	$(ECO3_PATCH_OPTIONS)

$(ECO3_DIR_$(1))/edits.sum: $(ECO3_DIR_$(1))/synth.v FORCE
	@test -f $(ECO3_START_$(1)).v || { echo "missing start $(ECO3_START_$(1)).v: build release 1.2 first"; exit 1; }
	$$(call stamp,$$@,flow/eco/netlist_patch.py $(ECO3_START_$(1)).v $(ECO3_START_$(1)).def $(ECO3_DIR_$(1))/synth.v \
	  $(ECO3_LIBERTY) $(ECO3_SRAM_LIBS) $(ECO3_BLOCK_LIBS_$(1)),$(ECO3_PATCH_OPTIONS))

$(ECO3_DIR_$(1))/edits.json: $(ECO3_DIR_$(1))/edits.sum
	@echo "netlist patch of $(1), log in $(ECO3_DIR_$(1))/logs/netlist_patch.log"
	$$(ECO3_PATCH_RUN_$(1)) --out $(ECO3_DIR_$(1)) > $(ECO3_DIR_$(1))/logs/netlist_patch.log 2>&1 \
	  || { tail -20 $(ECO3_DIR_$(1))/logs/netlist_patch.log; exit 1; }
	@tail -12 $(ECO3_DIR_$(1))/logs/netlist_patch.log

$(ECO3_DIR_$(1))/edits.txt $(ECO3_DIR_$(1))/patched.v: $(ECO3_DIR_$(1))/edits.json ;

# Apply the edits and place the new cells; the stage also records the start layout for the others
$$(eval $$(call eco3_stage,$(1),logic,flow/eco/apply.tcl,$(ECO3_START_$(1)).odb,$(ECO3_DIR_$(1))/edits.json))
$(ECO3_DIR_$(1))/start_layout.txt: $(ECO3_DIR_$(1))/logic.odb
	@test -f $$@

# Buffers and sizes on the late paths through the new logic
$$(eval $$(call eco3_stage,$(1),setup,flow/eco/setup_repair.tcl,$(ECO3_DIR_$(1))/logic.odb,$(ECO3_DIR_$(1))/start_layout.txt))

# Final database, DEF, netlist and parasitics, written as release 1.0's final stage writes them
$$(eval $$(call eco3_stage,$(1),final,flow/common/final.tcl,$(ECO3_DIR_$(1))/eco.odb,))
$(addprefix $(ECO3_DIR_$(1))/final,.def .v .spef _slow.spef _fast.spef): $(ECO3_DIR_$(1))/final.odb
	@test -f $$@

eco3-$(1)-patch: $(ECO3_DIR_$(1))/edits.json
eco3-$(1)-logic: $(ECO3_DIR_$(1))/logic.odb
eco3-$(1)-setup: $(ECO3_DIR_$(1))/setup.odb
eco3-$(1)-route: $(ECO3_DIR_$(1))/route.odb
eco3-$(1)-final: $(ECO3_DIR_$(1))/final.odb
.PHONY: eco3-$(1)-patch eco3-$(1)-logic eco3-$(1)-setup eco3-$(1)-route eco3-$(1)-final
endef

# One layout stage: $(call eco3_stage,DESIGN,STAGE,SCRIPT,INPUT_DB,EXTRA_INPUTS)
define eco3_stage
$(ECO3_DIR_$(1))/$(2).sum: $(4) $(5) $(ECO3_INPUTS_$(1)) FORCE
	$$(call stamp,$$@,$(4) $(3) $(ECO3_LAYOUT_SCRIPTS) $(ECO3_SDC_ALL_$(1)) $(5) $(ECO3_INPUTS_$(1)),$(PNR_VERSION) $(ECO3_ENV_$(1)))

$(ECO3_DIR_$(1))/$(2).odb: $(ECO3_DIR_$(1))/$(2).sum
	@echo "ECO stage $(2) of $(1), log in $(ECO3_DIR_$(1))/logs/$(2).log"
	$$(ECO3_ENV_ALL_$(1)) $(ECO3_STAGE_ENV_$(1)_$(2)) STAGE=$(2) INPUT_DB=$(4) OUTPUT_DB=$$@ \
	  $$(call pnr_run,$(3),$(ECO3_DIR_$(1))/logs/$(2).log) || { tail -5 $(ECO3_DIR_$(1))/logs/$(2).log; exit 1; }
endef

$(eval $(call eco3_level,shaula_eom))

# The top pads its outputs as release 1.1 did before the route
ECO3_STAGE_ENV_shaula_eom_outputs := STANDALONE_SDC=$(ECO3_STANDALONE_SDC)
$(eval $(call eco3_stage,shaula_eom,outputs,flow/eco/output_hold.tcl,$(ECO3_DIR_shaula_eom)/setup.odb,$(ECO3_STANDALONE_SDC)))
$(eval $(call eco3_stage,shaula_eom,route,flow/eco/route.tcl,$(ECO3_DIR_shaula_eom)/outputs.odb,$(ECO3_DIR_shaula_eom)/start_layout.txt))

# Hold rounds of the top's own flow in each mode on the extracted wires, since the new channel's views
# move the hold of a few channel-bus paths below the margin
$(eval $(call eco3_stage,shaula_eom,eco_hold,flow/common/eco_hold.tcl,$(ECO3_DIR_shaula_eom)/route.odb,))
$(eval $(call eco3_stage,shaula_eom,eco_shift,flow/common/eco_shift.tcl,$(ECO3_DIR_shaula_eom)/eco_hold.odb,))
# A setup round of the top's own flow, which the channel-bus read paths into u_seq and the threshold
# outputs need with the new channel's views. It takes release 1.1's output hold cells down to buffers
# where the outputs' setup needs it (runs/eco3.rst, section "Layout").
$(eval $(call eco3_stage,shaula_eom,eco,flow/common/eco.tcl,$(ECO3_DIR_shaula_eom)/eco_shift.odb,))

# ---- The channel: a new layout of the patched RTL in release 1.2's frame, with its spare groups ----

# The channel's repair adds registers on the pattern checker's longest paths, which an ECO in the
# crowded routed channel did not close (runs/eco3.rst). The channel is therefore laid out again from
# the patched RTL by its own flow, with the outline and pins of release 1.2's channel, and release
# 1.2's spare stages then place the spare groups on it.
ECO3_CHANNEL_BASE := build/eom_channel_r13
ECO3_CHANNEL_FRAME := $(CURDIR)/build/eom_channel_eco2/final.def
# The mean cclk arrival at the channel's registers that the top's tree was balanced to, as the taps
# stage of release 1.0's channel, which release 1.2 keeps, reports it
ECO3_CHANNEL_CCLK = $(shell sed -n 's/.*cclk registers at \([0-9.]*\) ns mean/\1/p' build/eom_channel/logs/taps.log)
ECO3_RTL_eom_channel := $(addprefix $(ECO3_SRC)/,$(RTL_eom_channel))
ECO3_CHANNEL_SPARES := SPARES_START_eom_channel=$(CURDIR)/$(ECO3_CHANNEL_BASE)/final.odb \
	'SPARES_START_SPEF_eom_channel=$(CURDIR)/$(ECO3_CHANNEL_BASE)/final_$$(1).spef' SPARES_BUILD_eom_channel=$(ECO3_DIR_eom_channel)

# The sub-makes of the layout and of the spare stages read this file too, and there the level's own
# and release 1.2's rules must stand
ifneq ($(SPARES_BUILD_eom_channel),$(ECO3_DIR_eom_channel))
ifneq ($(BUILD),$(ECO3_CHANNEL_BASE))
$(ECO3_CHANNEL_BASE)/final.odb: $(ECO3_BUILD)/src.done FORCE
	@test -f $(ECO3_CHANNEL_FRAME) && test -n "$(ECO3_CHANNEL_CCLK)" || { echo "missing frame $(ECO3_CHANNEL_FRAME) or its taps log: build release 1.2 first"; exit 1; }
	CHANNEL_FRAME_DEF=$(ECO3_CHANNEL_FRAME) CHANNEL_FRAME_CCLK=$(ECO3_CHANNEL_CCLK) \
	  $(MAKE) --no-print-directory LEVEL=channel BUILD=$(ECO3_CHANNEL_BASE) \
	  RTL="$(ECO3_RTL_eom_channel)" $@

$(addprefix $(ECO3_CHANNEL_BASE)/final,.def .v .spef _slow.spef _fast.spef): $(ECO3_CHANNEL_BASE)/final.odb
	@test -f $@

$(ECO3_DIR_eom_channel)/final.odb: $(ECO3_CHANNEL_BASE)/final.odb FORCE
	$(MAKE) --no-print-directory $(ECO3_CHANNEL_SPARES) $@

$(addprefix $(ECO3_DIR_eom_channel)/final,.def .v .spef _slow.spef _fast.spef): $(ECO3_DIR_eom_channel)/final.odb
	@test -f $@

# Spare report from the final DEF, which fails on a spare wired into the logic
$(ECO3_DIR_eom_channel)/reports/spare_report.txt: $(ECO3_DIR_eom_channel)/final.def flow/eco2/spare_report.py
	python3 flow/eco2/spare_report.py --def $< --lef $(SPARES_CELL_LEF) --out $@
endif
endif

eco3-channel-layout: $(ECO3_CHANNEL_BASE)/final.odb
.PHONY: eco3-channel-layout

# Views of the patched channel for the top: LEF, and Liberty per corner, each corner in a session of its own
$(ECO3_VIEWS)/eom_channel.lef: $(ECO3_DIR_eom_channel)/final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	DESIGN=eom_channel BUILD=$(ECO3_DIR_eom_channel) FLOW_DIR=flow STAGE=views INPUT_DB=$< VIEW_DIR=$(@D) VIEW=lef \
	  $(call pnr_run,flow/common/views.tcl,$(ECO3_DIR_eom_channel)/logs/views_lef.log)

$(ECO3_VIEWS)/eom_channel_%.lib: $(ECO3_DIR_eom_channel)/final.odb flow/common/views.tcl constraints/eom_channel_views.sdc
	@mkdir -p $(@D)
	DESIGN=eom_channel BUILD=$(ECO3_DIR_eom_channel) FLOW_DIR=flow STAGE=views INPUT_DB=$< VIEW_DIR=$(@D) VIEW=lib CORNER=$* \
	  VIEW_SDC=constraints/eom_channel_views.sdc $(call pnr_run,flow/common/views.tcl,$(ECO3_DIR_eom_channel)/logs/views_$*.log)

eco3-channel-views: $(ECO3_VIEW_FILES)

# GDS of the channel, and of the top with the patched channel merged in all four places
$(ECO3_DIR_eom_channel)/final.gds: $(ECO3_DIR_eom_channel)/final.def flow/common/gds.py
	@echo "GDS of eom_channel_eco3, log in $(ECO3_DIR_eom_channel)/logs/gds.log"
	$(PYTHON_EXE) flow/common/gds.py --def $< --gds $@ > $(ECO3_DIR_eom_channel)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO3_DIR_eom_channel)/logs/gds.log; exit 1; }

$(ECO3_DIR_shaula_eom)/final.gds: $(ECO3_DIR_shaula_eom)/final.def flow/common/gds.py $(ECO3_DIR_eom_channel)/final.gds
	@echo "GDS of shaula_eom_eco3, log in $(ECO3_DIR_shaula_eom)/logs/gds.log"
	$(PYTHON_EXE) flow/common/gds.py --def $< --gds $@ --block $(ECO3_DIR_eom_channel)/final.gds > $(ECO3_DIR_shaula_eom)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO3_DIR_shaula_eom)/logs/gds.log; exit 1; }

# Spare report of the top from its final DEF, which fails on a spare wired into the logic
$(ECO3_DIR_shaula_eom)/reports/spare_report.txt: $(ECO3_DIR_shaula_eom)/final.def flow/eco2/spare_report.py
	python3 flow/eco2/spare_report.py --def $< --lef $(SPARES_CELL_LEF) --out $@

# Routed pictures with the spare groups marked
doc/images/eom_channel_eco3_routed.png: $(ECO3_DIR_eom_channel)/final.def flow/eco2/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/eco2/image.tcl \
	  > $(ECO3_DIR_eom_channel)/logs/image.log 2>&1 || { tail -5 $(ECO3_DIR_eom_channel)/logs/image.log; exit 1; }

doc/images/shaula_eom_eco3_routed.png: $(ECO3_DIR_shaula_eom)/final.def flow/eco2/image.tcl $(ECO3_VIEWS)/eom_channel.lef
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ CHANNEL_LEF=$(ECO3_VIEWS)/eom_channel.lef \
	  openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/eco2/image.tcl \
	  > $(ECO3_DIR_shaula_eom)/logs/image.log 2>&1 || { tail -5 $(ECO3_DIR_shaula_eom)/logs/image.log; exit 1; }

eco3-images: doc/images/eom_channel_eco3_routed.png doc/images/shaula_eom_eco3_routed.png

eco3-channel: $(ECO3_DIR_eom_channel)/final.gds $(ECO3_VIEW_FILES) $(ECO3_DIR_eom_channel)/reports/spare_report.txt
eco3-top: $(ECO3_DIR_shaula_eom)/final.gds $(addprefix $(ECO3_DIR_shaula_eom)/final,.def .v .spef _slow.spef _fast.spef) \
	$(ECO3_DIR_shaula_eom)/reports/spare_report.txt
eco3: eco3-channel eco3-top

# Prove each patched netlist equal to the patched RTL, as the level's equiv target does
ECO3_EQUIV_LIBS_eom_channel := $(EQUIV_LIBS)
ECO3_EQUIV_LIBS_shaula_eom := $(filter-out $(BLOCK_LIBS),$(EQUIV_LIBS)) $(ECO3_BLOCK_LIBS_shaula_eom)

define eco3_equiv_patch
eco3-equiv-patch-$(1): private RTL = $$(ECO3_RTL_$(1))
eco3-equiv-patch-$(1): private DESIGN = $(1)
eco3-equiv-patch-$(1): private BUILD = $(ECO3_DIR_$(1))
eco3-equiv-patch-$(1): private EQUIV_LIBS := $(ECO3_EQUIV_LIBS_$(1))
eco3-equiv-patch-$(1): $(ECO3_DIR_$(1))/patched.v
	$$(call equiv_check,$$(shell readlink -f build)/$(notdir $(ECO3_DIR_$(1)))/equiv,$(ECO3_DIR_$(1))/patched.v)
	@test "$$$$(cat $(ECO3_DIR_$(1))/equiv/status)" = $(EQUIV_PASS) && echo "EQUIV PASS: patched netlist of $(1)" \
	  || { echo "EQUIV FAIL: the patched netlist of $(1) is not proven equal to the patched RTL"; exit 1; }
.PHONY: eco3-equiv-patch-$(1)
endef

$(eval $(call eco3_equiv_patch,shaula_eom))
eco3-equiv-patch: eco3-equiv-patch-shaula_eom

# Slack before and after the ECO in each mode at the sign-off corners, each in a session of its own
ECO3_SLACK_CASES := $(foreach layout,start eco3,$(foreach mode,func shift,$(foreach corner,slow fast,$(layout)_$(mode)_$(corner))))

# $(call eco3_slack,DESIGN,LAYOUT,MODE,CORNER,DATABASE,SPEF,SDC,ENV)
define eco3_slack
$(ECO3_DIR_$(1))/slack/$(2)_$(3)_$(4).txt: $(5) $(6) $(7) flow/handoff/sdc_slack.tcl
	@mkdir -p $$(@D)
	DESIGN=$(1) BUILD=$(ECO3_DIR_$(1)) FLOW_DIR=flow $(8) CORNER=$(4) INPUT_DB=$(5) MODE_SPEF=$(6) MODE_SDC=$(7) SLACK_OUT=$$@ \
	  $$(call pnr_run,flow/handoff/sdc_slack.tcl,$$(@D)/$(2)_$(3)_$(4).log)
endef

define eco3_slack_level
$(foreach corner,slow fast,$(foreach mode,func shift,\
$(eval $(call eco3_slack,$(1),start,$(mode),$(corner),$(ECO3_START_$(1)).odb,$(ECO3_START_$(1))_$(corner).spef,constraints/$(1)_$(mode).sdc,$(if $(filter shaula_eom,$(1)),CHANNEL_VIEWS=build/eom_channel_eco2/views)))\
$(eval $(call eco3_slack,$(1),eco3,$(mode),$(corner),$(ECO3_DIR_$(1))/final.odb,$(ECO3_DIR_$(1))/final_$(corner).spef,$(if $(filter shaula_eom,$(1)),$(ECO3_SRC)/)constraints/$(1)_$(mode).sdc,$(ECO3_ENV_$(1))))))

$(ECO3_DIR_$(1))/reports/eco3_slack.txt: $(foreach case,$(ECO3_SLACK_CASES),$(ECO3_DIR_$(1))/slack/$(case).txt)
	@mkdir -p $$(@D)
	@for case in $(ECO3_SLACK_CASES); do printf '%-20s %s\n' $$$$case "$$$$(tr '\n' ' ' < $(ECO3_DIR_$(1))/slack/$$$$case.txt)"; done > $$@
	@cat $$@
endef

ifneq ($(SPARES_BUILD_eom_channel),$(ECO3_DIR_eom_channel))
$(eval $(call eco3_slack_level,eom_channel))
endif
$(eval $(call eco3_slack_level,shaula_eom))
eco3-slack: $(ECO3_DIR_eom_channel)/reports/eco3_slack.txt $(ECO3_DIR_shaula_eom)/reports/eco3_slack.txt
