# Release 1.1 ECO of the top

# ---- Netlist patch: patched RTL, its synthesis and the edits to the release 1.0 netlist ----

ifndef RTL_shaula_eom
$(error eco/eco.mk needs the Makefile's RTL_shaula_eom: include it after the design sources)
endif

ECO_BUILD := build/shaula_eom_eco1
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_shaula_eom))
ECO_BLOCK_LIBS := $(BLOCK_LIBS_shaula_eom)
ECO_SDC_ALL := $(sort $(wildcard constraints/shaula_eom_*.sdc))

# Release 1.0's routed netlist, the start of the ECO
ECO_START := build/shaula_eom/final.v
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_MACRO_LIBS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/,RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib) $(ECO_BLOCK_LIBS)

.PHONY: eco-rtl eco-bench-src eco-synth eco-patch eco-patch-bad eco-equiv-patch

# The stamps log beside the ECO, not in the level chosen by LEVEL
$(ECO_BUILD)/%.sum: LOGS := $(ECO_LOGS)

# Copy the RTL and the testbench and apply the release 1.1 changes
$(ECO_BUILD)/src.sum: FORCE
	$(call stamp,$@,$(wildcard rtl/*.v) $(wildcard tb/*) eco/rtl.patch eco/tb.patch,eco1)

$(ECO_BUILD)/rtl.f: $(ECO_BUILD)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_LOGS)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --batch < $(abspath eco/rtl.patch) > $(abspath $(ECO_LOGS))/patch.log
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --batch < $(abspath eco/tb.patch) >> $(abspath $(ECO_LOGS))/patch.log
	@printf '%s\n' $(ECO_RTL) > $@

eco-rtl eco-bench-src: $(ECO_BUILD)/rtl.f

# Synthesize the patched top as release 1.0's top was
$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/rtl.f FORCE
	$(call stamp,$@,$(ECO_RTL) $(ECO_BLOCK_LIBS) tools/synth.tcl tools/tools.mk $(ECO_SDC_ALL),shaula_eom $(SYNTH_VERSION))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	@echo "synthesis of the patched shaula_eom, log in $(ECO_LOGS)/synth.log"
	$(call synth_run,shaula_eom,$(ECO_BUILD)/rtl.f,constraints/shaula_eom_func.sdc,$@,$(ECO_BUILD)/reports,$(ECO_LOGS)/synth.log,$(ECO_BLOCK_LIBS))

eco-synth: $(ECO_BUILD)/synth.v

# Compare the patched synthesis with the routed netlist and write the edits
# Only scan_en is held, as in the equivalence job, so that the patch also holds in capture mode.
# The scan outputs are left out because layout stitches the chains.
ECO_PATCH := flow/eco/netlist_patch.py
ECO_PATCH_OPTIONS := --hold scan_en=0 --ignore-port 'scan_out*' --patterns 65536 --seed 1
$(ECO_BUILD)/edits.sum: $(ECO_BUILD)/synth.v FORCE
	$(call stamp,$@,$(ECO_PATCH) $(ECO_START) $(basename $(ECO_START)).def $(ECO_BUILD)/synth.v $(ECO_LIBERTY) $(ECO_MACRO_LIBS),$(ECO_PATCH_OPTIONS))

ECO_PATCH_RUN = python3 $(ECO_PATCH) --routed $(ECO_START) --def $(basename $(ECO_START)).def --patched $(ECO_BUILD)/synth.v \
	--liberty $(ECO_LIBERTY) $(addprefix --macro-liberty ,$(ECO_MACRO_LIBS)) $(ECO_PATCH_OPTIONS)

$(ECO_BUILD)/edits.json: $(ECO_BUILD)/edits.sum
	@echo "netlist patch of shaula_eom, log in $(ECO_LOGS)/netlist_patch.log"
	$(ECO_PATCH_RUN) --out $(ECO_BUILD) > $(ECO_LOGS)/netlist_patch.log 2>&1 || { tail -20 $(ECO_LOGS)/netlist_patch.log; exit 1; }
	@tail -12 $(ECO_LOGS)/netlist_patch.log

$(ECO_BUILD)/edits.txt $(ECO_BUILD)/patched.v: $(ECO_BUILD)/edits.json ;

eco-patch: $(ECO_BUILD)/edits.json

# Show the patch's own check failing on a patch that leaves core_lost's next state as it was, a change
# that only the patterns added for rare values show
ECO_PATCH_BAD := $(ECO_BUILD)/patch_bad
ECO_PATCH_LEFT := reg:u_apb.u_port.core_lost/next_state
eco-patch-bad: $(ECO_BUILD)/synth.v
	@rm -rf $(ECO_PATCH_BAD) && mkdir -p $(ECO_PATCH_BAD)
	@if $(ECO_PATCH_RUN) --leave $(ECO_PATCH_LEFT) --out $(ECO_PATCH_BAD) > $(ECO_PATCH_BAD)/netlist_patch.log 2>&1; then \
	  echo "the check passed a patch without $(ECO_PATCH_LEFT)"; exit 1; \
	elif grep -q -F "still differs: $(ECO_PATCH_LEFT)" $(ECO_PATCH_BAD)/netlist_patch.log; then \
	  echo "the check failed the patch without $(ECO_PATCH_LEFT), as it must"; \
	else tail -5 $(ECO_PATCH_BAD)/netlist_patch.log; echo "the check failed for another reason"; exit 1; fi

# Prove the patched netlist equal to the patched RTL, as the level's equiv target does
eco-equiv-patch: private RTL = $(ECO_RTL)
eco-equiv-patch: private DESIGN = shaula_eom
eco-equiv-patch: private BUILD = $(ECO_BUILD)
eco-equiv-patch: private EQUIV_LIBS := $(filter-out $(BLOCK_LIBS),$(EQUIV_LIBS)) $(ECO_BLOCK_LIBS)
eco-equiv-patch: $(ECO_BUILD)/patched.v
	$(call equiv_check,$(shell readlink -f build)/shaula_eom_eco1/equiv,$(ECO_BUILD)/patched.v)
	@test "$$(cat $(ECO_BUILD)/equiv/status)" = $(EQUIV_PASS) && echo "EQUIV PASS: patched netlist of shaula_eom" \
	  || { echo "EQUIV FAIL: the patched netlist is not proven equal to the patched RTL"; exit 1; }

# ---- end of netlist patch ----

# ---- Layout stages: the edits on release 1.0's routed top, routing, final views and GDS ----

.PHONY: eco1 eco1-logic eco1-setup eco1-outputs eco1-route eco1-final eco1-slack eco1-bad

# Release 1.0's routed top and the channel's GDS, named by their full paths so that these rules never
# ask make to rebuild a release 1.0 layout. A missing file stops the ECO.
ECO_ROUTED := $(CURDIR)/build/shaula_eom/final.odb
ECO_ROUTED_SPEF = $(CURDIR)/build/shaula_eom/final_$(1).spef
ECO_CHANNEL_GDS := $(CURDIR)/build/eom_channel/final.gds

# Folder of the layout stages and the edits that they apply, which a run on edits of your own can move
ECO_LAYOUT_DIR ?= $(ECO_BUILD)
ECO_EDITS ?= $(ECO_BUILD)/edits.json
ECO_LAYOUT_LOGS = $(ECO_LAYOUT_DIR)/logs
ECO_SDC_FUNC ?= constraints/shaula_eom_func.sdc
ECO_SDC_SHIFT ?= constraints/shaula_eom_shift.sdc

ECO_LAYOUT_SCRIPTS := flow/common/setup.tcl flow/common/eco_steps.tcl flow/shaula_eom/block_views.tcl \
	flow/eco/start_layout.tcl $(wildcard tools/layout_options.tcl)
ECO_LAYOUT_ENV = DESIGN=shaula_eom BUILD=$(ECO_LAYOUT_DIR) FLOW_DIR=flow SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
	START_LAYOUT=$(ECO_LAYOUT_DIR)/start_layout.txt ECO_EDITS=$(ECO_EDITS)

$(ECO_LAYOUT_DIR)/%.sum: LOGS := $(ECO_LAYOUT_LOGS)

# One layout stage of the ECO, rerun when its input database, its script, a script that it sources
# or the constraints change. ECO_STAGE_ENV_STAGE gives a stage settings of its own.
# $(call eco_stage,STAGE,SCRIPT,INPUT_DB,EXTRA_INPUTS)
define eco_stage
$(ECO_LAYOUT_DIR)/$(1).sum: $(3) $(4) FORCE
	$$(call stamp,$$@,$(3) $(2) $(ECO_LAYOUT_SCRIPTS) $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(4),$(PNR_VERSION))

$(ECO_LAYOUT_DIR)/$(1).odb: $(ECO_LAYOUT_DIR)/$(1).sum
	@echo "ECO stage $(1) of shaula_eom, log in $(ECO_LAYOUT_LOGS)/$(1).log"
	$(ECO_LAYOUT_ENV) $(ECO_STAGE_ENV_$(1)) STAGE=$(1) INPUT_DB=$(3) OUTPUT_DB=$$@ $$(call pnr_run,$(2),$(ECO_LAYOUT_LOGS)/$(1).log) \
	  || { tail -5 $(ECO_LAYOUT_LOGS)/$(1).log; exit 1; }
endef

# Apply the edits and place the new cells; the stage also records the start layout for the others
$(eval $(call eco_stage,logic,flow/eco/apply.tcl,$(ECO_ROUTED),$(ECO_EDITS)))
$(ECO_LAYOUT_DIR)/start_layout.txt: $(ECO_LAYOUT_DIR)/logic.odb
	@test -f $@

# Buffers and sizes on the late paths through the new logic
$(eval $(call eco_stage,setup,flow/eco/setup_repair.tcl,$(ECO_LAYOUT_DIR)/logic.odb,$(ECO_LAYOUT_DIR)/start_layout.txt))

# Standalone shift constraints of release 1.0, which the outputs stage times under, made by the
# hand-off's own rules in a folder of the ECO
ECO_STANDALONE_SDC ?= $(ECO_BUILD)/handoff_r10/shaula_eom/shaula_eom_shift.sdc
ECO_OUTPUTS_INPUTS ?= $(ECO_STANDALONE_SDC)
ECO_STAGE_ENV_outputs ?= STANDALONE_SDC=$(ECO_STANDALONE_SDC)
# The make below reads this file too, and there the hand-off's own rule for the file must stand.
ifneq ($(HANDOFF),$(ECO_BUILD)/handoff_r10)
$(ECO_BUILD)/handoff_r10/shaula_eom/shaula_eom_shift.sdc:
	$(MAKE) HANDOFF_RELEASE=1.0 HANDOFF=$(ECO_BUILD)/handoff_r10 HANDOFF_WORK=$(ECO_BUILD)/handoff_r10/work $@
endif

# Hold cells at the top's outputs; without that stage its database is the setup stage's
ECO_OUTPUT_HOLD ?= $(wildcard flow/eco/output_hold.tcl)
ifneq ($(ECO_OUTPUT_HOLD),)
$(eval $(call eco_stage,outputs,$(ECO_OUTPUT_HOLD),$(ECO_LAYOUT_DIR)/setup.odb,$(ECO_OUTPUTS_INPUTS)))
else
$(ECO_LAYOUT_DIR)/outputs.odb: $(ECO_LAYOUT_DIR)/setup.odb
	cp $< $@
endif

$(eval $(call eco_stage,route,flow/eco/route.tcl,$(ECO_LAYOUT_DIR)/outputs.odb,$(ECO_LAYOUT_DIR)/start_layout.txt))

# Final database, DEF, netlist and parasitics, written as release 1.0's final stage writes them
$(eval $(call eco_stage,final,flow/common/final.tcl,$(ECO_LAYOUT_DIR)/route.odb,))
ECO_FINAL_FILES := $(addprefix $(ECO_LAYOUT_DIR)/final,.def .v .spef _slow.spef _fast.spef)
$(ECO_FINAL_FILES): $(ECO_LAYOUT_DIR)/final.odb
	@test -f $@

# GDS with the channels merged
$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def flow/common/gds.py $(ECO_CHANNEL_GDS)
	@echo "GDS of the ECO, log in $(ECO_LAYOUT_LOGS)/gds.log"
	$(PYTHON_EXE) flow/common/gds.py --def $< --gds $@ --block $(ECO_CHANNEL_GDS) > $(ECO_LAYOUT_LOGS)/gds.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT_LOGS)/gds.log; exit 1; }

eco1-logic: $(ECO_LAYOUT_DIR)/logic.odb
eco1-setup: $(ECO_LAYOUT_DIR)/setup.odb
eco1-outputs: $(ECO_LAYOUT_DIR)/outputs.odb
eco1-route: $(ECO_LAYOUT_DIR)/route.odb
eco1-final: $(ECO_FINAL_FILES)
eco1: $(ECO_LAYOUT_DIR)/final.gds $(ECO_FINAL_FILES)

# Show the route stage failing on a start record in which one cell of u_apb stood one site further west
ECO_BAD := $(ECO_LAYOUT_DIR)/bad
eco1-bad: $(ECO_LAYOUT_DIR)/outputs.odb $(ECO_LAYOUT_DIR)/start_layout.txt
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	awk '!moved && $$1 == "cell" && $$2 ~ /^{?u_apb[.]/ && $$3 == 0 { print "moved " $$2 > "/dev/stderr"; $$5 -= 480; moved = 1 } { print }' \
	  $(ECO_LAYOUT_DIR)/start_layout.txt > $(ECO_BAD)/start_layout.txt
	@if $(ECO_LAYOUT_ENV) BUILD=$(ECO_BAD) START_LAYOUT=$(ECO_BAD)/start_layout.txt STAGE=route \
	  INPUT_DB=$(ECO_LAYOUT_DIR)/outputs.odb OUTPUT_DB=$(ECO_BAD)/route.odb $(call pnr_run,flow/eco/route.tcl,$(ECO_BAD)/route.log); then \
	  echo "the route stage passed a layout with a moved cell"; exit 1; \
	elif grep -q "1 cells of the start moved" $(ECO_BAD)/route.log; then \
	  echo "the route stage failed the moved cell, as it must"; \
	else tail -5 $(ECO_BAD)/route.log; echo "the route stage failed for another reason"; exit 1; fi

# Slack before and after the ECO in each mode at the sign-off corners, each in a session of its own,
# under the project's constraints and on the final stages' scaled parasitics
ECO_SLACK := $(ECO_LAYOUT_DIR)/slack
ECO_SLACK_CASES := $(foreach layout,release eco,$(foreach mode,func shift,$(foreach corner,slow fast,$(layout)_$(mode)_$(corner))))

# $(call eco_slack_case,LAYOUT,MODE,CORNER,DATABASE,SPEF,SDC)
define eco_slack_case
$(ECO_SLACK)/$(1)_$(2)_$(3).txt: $(4) $(5) $(6) flow/handoff/sdc_slack.tcl
	@mkdir -p $$(@D)
	$(ECO_LAYOUT_ENV) CORNER=$(3) INPUT_DB=$(4) MODE_SPEF=$(5) MODE_SDC=$(6) SLACK_OUT=$$@ \
	  $$(call pnr_run,flow/handoff/sdc_slack.tcl,$(ECO_SLACK)/$(1)_$(2)_$(3).log)
endef

$(foreach corner,slow fast,\
	$(eval $(call eco_slack_case,release,func,$(corner),$(ECO_ROUTED),$(call ECO_ROUTED_SPEF,$(corner)),constraints/shaula_eom_func.sdc)) \
	$(eval $(call eco_slack_case,release,shift,$(corner),$(ECO_ROUTED),$(call ECO_ROUTED_SPEF,$(corner)),constraints/shaula_eom_shift.sdc)) \
	$(eval $(call eco_slack_case,eco,func,$(corner),$(ECO_LAYOUT_DIR)/final.odb,$(ECO_LAYOUT_DIR)/final_$(corner).spef,$(ECO_SDC_FUNC))) \
	$(eval $(call eco_slack_case,eco,shift,$(corner),$(ECO_LAYOUT_DIR)/final.odb,$(ECO_LAYOUT_DIR)/final_$(corner).spef,$(ECO_SDC_SHIFT))))

$(ECO_LAYOUT_DIR)/reports/eco_slack.txt: $(foreach case,$(ECO_SLACK_CASES),$(ECO_SLACK)/$(case).txt)
	@mkdir -p $(@D)
	@for case in $(ECO_SLACK_CASES); do \
	  printf '%-20s %s\n' $$case "$$(tr '\n' ' ' < $(ECO_SLACK)/$$case.txt)"; \
	done > $@
	@cat $@

eco1-slack: $(ECO_LAYOUT_DIR)/reports/eco_slack.txt

# ---- end of layout stages ----
