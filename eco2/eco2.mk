# Release 1.2 layout: spare cells in the routed channel and top

.PHONY: eco2 eco2-channel eco2-top eco2-bad eco2-images

# Start databases, named by their full paths so that these rules never ask make to rebuild a release
# 1.0 or 1.1 layout
SPARES_START_eom_channel := $(CURDIR)/build/eom_channel/final.odb
SPARES_START_shaula_eom := $(CURDIR)/build/shaula_eom_eco1/final.odb
SPARES_START_SPEF_eom_channel = $(CURDIR)/build/eom_channel/final_$(1).spef
SPARES_START_SPEF_shaula_eom = $(CURDIR)/build/shaula_eom_eco1/final_$(1).spef

SPARES_BUILD_eom_channel := build/eom_channel_eco2
SPARES_BUILD_shaula_eom := build/shaula_eom_eco2
SPARES_CHANNEL_VIEWS := build/eom_channel_eco2/views
SPARES_CHANNEL_GDS := build/eom_channel_eco2/final.gds
SPARES_VIEW_FILES := $(SPARES_CHANNEL_VIEWS)/eom_channel.lef $(foreach corner,slow typ fast,$(SPARES_CHANNEL_VIEWS)/eom_channel_$(corner).lib)

# The top's stages read the spare channel's views
SPARES_INPUTS_eom_channel :=
SPARES_INPUTS_shaula_eom := $(SPARES_VIEW_FILES)
SPARES_ENV_eom_channel :=
SPARES_ENV_shaula_eom := CHANNEL_VIEWS=$(SPARES_CHANNEL_VIEWS) CHANNEL_LEF=$(SPARES_CHANNEL_VIEWS)/eom_channel.lef

SPARES_SCRIPTS := flow/common/setup.tcl flow/common/eco_steps.tcl flow/eco/start_layout.tcl flow/eco2/route_changes.tcl \
	$(wildcard tools/layout_options.tcl)
SPARES_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Stop a stage whose start file is missing: $(call spares_need,FILE)
spares_need = @test -f $(1) || { echo "missing start file $(1): build the release that makes it first"; exit 1; }

# Stages of one level: $(call spares_level,DESIGN,TAG)
define spares_level
$(SPARES_BUILD_$(1))/%.sum: LOGS := $(SPARES_BUILD_$(1))/logs

SPARES_ENV_ALL_$(1) = DESIGN=$(1) BUILD=$(SPARES_BUILD_$(1)) FLOW_DIR=flow SDC_FUNC=constraints/$(1)_func.sdc \
	SDC_SHIFT=constraints/$(1)_shift.sdc START_LAYOUT=$(SPARES_BUILD_$(1))/start_layout.txt $(SPARES_ENV_$(1))

# Spare groups: plan, placement, tie nets and fill, with the start layout recorded
$(SPARES_BUILD_$(1))/spares.sum: FORCE
	$$(call spares_need,$(SPARES_START_$(1)))
	$$(call stamp,$$@,$(SPARES_START_$(1)) flow/eco2/spares.tcl flow/eco2/spare_plan.py $(SPARES_SCRIPTS) \
	  $(SPARES_INPUTS_$(1)) constraints/$(1)_func.sdc,$(PNR_VERSION))

$(SPARES_BUILD_$(1))/spares.odb: $(SPARES_BUILD_$(1))/spares.sum $(SPARES_INPUTS_$(1))
	@echo "spares of $(1), log in $(SPARES_BUILD_$(1))/logs/spares.log"
	$$(SPARES_ENV_ALL_$(1)) STAGE=spares INPUT_DB=$(SPARES_START_$(1)) OUTPUT_DB=$$@ \
	  $$(call pnr_run,flow/eco2/spares.tcl,$(SPARES_BUILD_$(1))/logs/spares.log) || { tail -5 $(SPARES_BUILD_$(1))/logs/spares.log; exit 1; }
	@grep -h "spare plan: [0-9]* groups\|worst distance" $(SPARES_BUILD_$(1))/logs/spares.log

$(SPARES_BUILD_$(1))/spares.def $(SPARES_BUILD_$(1))/start_layout.txt: $(SPARES_BUILD_$(1))/spares.odb
	@test -f $$@

# Trial route with every other wire free, for the record of what the router moves
$(SPARES_BUILD_$(1))/route_trial.odb: $(SPARES_BUILD_$(1))/spares.odb flow/eco2/route_trial.tcl $(SPARES_SCRIPTS)
	@echo "trial route of $(1), log in $(SPARES_BUILD_$(1))/logs/route_trial.log"
	$$(SPARES_ENV_ALL_$(1)) STAGE=route_trial INPUT_DB=$(SPARES_BUILD_$(1))/spares.odb OUTPUT_DB=$$@ \
	  $$(call pnr_run,flow/eco2/route_trial.tcl,$(SPARES_BUILD_$(1))/logs/route_trial.log) || { tail -5 $(SPARES_BUILD_$(1))/logs/route_trial.log; exit 1; }
	@cat $(SPARES_BUILD_$(1))/reports/eco2_route_trial.txt

# Route of the tie nets: the trial's own where it moved no clock wire, else a route with every other
# net held, a net in a tie net's way released in a further round, the routes spliced into the spares'
# DEF and the database read back from it
$(SPARES_BUILD_$(1))/route.sum: $(SPARES_BUILD_$(1))/spares.odb FORCE
	$$(call stamp,$$@,$(SPARES_BUILD_$(1))/spares.def flow/eco2/route_trial.tcl flow/eco2/held_route.tcl flow/eco2/splice_def.py \
	  flow/eco2/route.tcl $(SPARES_SCRIPTS) $(SPARES_INPUTS_$(1)),$(PNR_VERSION))

$(SPARES_BUILD_$(1))/route.odb: $(SPARES_BUILD_$(1))/route.sum $(SPARES_BUILD_$(1))/route_trial.odb
	@if grep -qx "clock nets rerouted 0" $(SPARES_BUILD_$(1))/reports/eco2_route_trial.txt; then \
	  echo "the trial moved no clock wire, so its route stands"; \
	  cp $(SPARES_BUILD_$(1))/route_trial.odb $$@; \
	  cp $(SPARES_BUILD_$(1))/reports/eco2_route_trial_rerouted.txt $(SPARES_BUILD_$(1))/reports/eco2_route_rerouted.txt; \
	  cp $(SPARES_BUILD_$(1))/reports/eco2_route_trial.txt $(SPARES_BUILD_$(1))/reports/eco2_route.txt; \
	else \
	  echo "the trial moved clock wires, so every other net is held"; \
	  $(MAKE) --no-print-directory $(SPARES_BUILD_$(1))/held_route.odb && cp $(SPARES_BUILD_$(1))/held_route.odb $$@ && \
	  cp $(SPARES_BUILD_$(1))/reports/eco2_route_held_rerouted.txt $(SPARES_BUILD_$(1))/reports/eco2_route_rerouted.txt && \
	  cp $(SPARES_BUILD_$(1))/reports/eco2_route_held.txt $(SPARES_BUILD_$(1))/reports/eco2_route.txt; \
	fi
	@cat $(SPARES_BUILD_$(1))/reports/eco2_route.txt

$(SPARES_BUILD_$(1))/held_route.odb: $(SPARES_BUILD_$(1))/spares.odb flow/eco2/held_route.tcl flow/eco2/splice_def.py flow/eco2/route.tcl \
	flow/eco2/route_changes.tcl
	@echo "held route of $(1), logs in $(SPARES_BUILD_$(1))/logs/held_route_*.log"
	@rm -f $(SPARES_BUILD_$(1))/eco2_release.txt $(SPARES_BUILD_$(1))/eco2_release_next.txt $(SPARES_BUILD_$(1))/logs/held_route_*.log && touch $(SPARES_BUILD_$(1))/eco2_release.txt
	@for round in 1 2 3 4; do \
	  if $$(SPARES_ENV_ALL_$(1)) SPARES_DEF=$(SPARES_BUILD_$(1))/spares.def HELD_DEF=$(SPARES_BUILD_$(1))/held_route.def \
	    RELEASE_FILE=$(SPARES_BUILD_$(1))/eco2_release.txt $(call pnr_run,flow/eco2/held_route.tcl,$(SPARES_BUILD_$(1))/logs/held_route_$$$$round.log); then \
	    echo "round $$$$round routed, $$$$(grep -c . $(SPARES_BUILD_$(1))/eco2_release.txt) nets released"; exit 0; fi; \
	  tail -1 $(SPARES_BUILD_$(1))/logs/held_route_$$$$round.log; \
	  test -s $(SPARES_BUILD_$(1))/eco2_release_next.txt && ! cmp -s $(SPARES_BUILD_$(1))/eco2_release_next.txt $(SPARES_BUILD_$(1))/eco2_release.txt || exit 1; \
	  mv $(SPARES_BUILD_$(1))/eco2_release_next.txt $(SPARES_BUILD_$(1))/eco2_release.txt; \
	done; exit 1
	python3 flow/eco2/splice_def.py --base $(SPARES_BUILD_$(1))/spares.def --routed $(SPARES_BUILD_$(1))/held_route.def \
	  --release $(SPARES_BUILD_$(1))/eco2_release.txt --out $(SPARES_BUILD_$(1))/route.def
	$$(SPARES_ENV_ALL_$(1)) STAGE=route ROUTED_DEF=$(SPARES_BUILD_$(1))/route.def OUTPUT_DB=$$@ \
	  $$(call pnr_run,flow/eco2/route.tcl,$(SPARES_BUILD_$(1))/logs/route.log) || { tail -5 $(SPARES_BUILD_$(1))/logs/route.log; exit 1; }

# Final database, DEF, netlist and parasitics, as release 1.0's final stage writes them
$(SPARES_BUILD_$(1))/final.sum: $(SPARES_BUILD_$(1))/route.odb FORCE
	$$(call stamp,$$@,$(SPARES_BUILD_$(1))/route.odb flow/common/final.tcl $(SPARES_SCRIPTS) $(SPARES_INPUTS_$(1)) \
	  constraints/$(1)_func.sdc,$(PNR_VERSION))

$(SPARES_BUILD_$(1))/final.odb: $(SPARES_BUILD_$(1))/final.sum
	@echo "final of $(1), log in $(SPARES_BUILD_$(1))/logs/final.log"
	$$(SPARES_ENV_ALL_$(1)) STAGE=final INPUT_DB=$(SPARES_BUILD_$(1))/route.odb OUTPUT_DB=$$@ \
	  $$(call pnr_run,flow/common/final.tcl,$(SPARES_BUILD_$(1))/logs/final.log) || { tail -5 $(SPARES_BUILD_$(1))/logs/final.log; exit 1; }
	@cat $(SPARES_BUILD_$(1))/reports/final_wns.txt

$(addprefix $(SPARES_BUILD_$(1))/final,.def .v .spef _slow.spef _fast.spef): $(SPARES_BUILD_$(1))/final.odb
	@test -f $$@

# Spare report from the final DEF, which fails on a fault
$(SPARES_BUILD_$(1))/reports/spare_report.txt: $(SPARES_BUILD_$(1))/final.def flow/eco2/spare_report.py
	python3 flow/eco2/spare_report.py --def $(SPARES_BUILD_$(1))/final.def --lef $(SPARES_CELL_LEF) --out $$@

# Slack before and after in each mode at the sign-off corners, each in a session of its own
$(foreach corner,slow fast,$(foreach mode,func shift,\
$(eval $(call spares_slack,$(1),start,$(mode),$(corner),$(SPARES_START_$(1)),$(call SPARES_START_SPEF_$(1),$(corner)),$(if $(filter shaula_eom,$(1)),CHANNEL_VIEWS=build/eom_channel/views)))\
$(eval $(call spares_slack,$(1),spares,$(mode),$(corner),$(SPARES_BUILD_$(1))/final.odb,$(SPARES_BUILD_$(1))/final_$(corner).spef,$(SPARES_ENV_$(1))))))

$(SPARES_BUILD_$(1))/reports/spares_slack.txt: $(foreach case,$(SPARES_SLACK_CASES),$(SPARES_BUILD_$(1))/slack/$(case).txt)
	@for case in $(SPARES_SLACK_CASES); do printf '%-20s %s\n' $$$$case "$$$$(tr '\n' ' ' < $(SPARES_BUILD_$(1))/slack/$$$$case.txt)"; done > $$@
	@cat $$@

eco2-$(2)-spares: $(SPARES_BUILD_$(1))/spares.odb
eco2-$(2)-trial: $(SPARES_BUILD_$(1))/route_trial.odb
eco2-$(2)-route: $(SPARES_BUILD_$(1))/route.odb
eco2-$(2)-held: $(SPARES_BUILD_$(1))/held_route.odb
eco2-$(2)-final: $(SPARES_BUILD_$(1))/final.odb
eco2-$(2)-gds: $(SPARES_BUILD_$(1))/final.gds
eco2-$(2)-report: $(SPARES_BUILD_$(1))/reports/spare_report.txt
eco2-$(2)-slack: $(SPARES_BUILD_$(1))/reports/spares_slack.txt
eco2-$(2)-image: doc/images/$(1)_eco2_routed.png
.PHONY: eco2-$(2)-spares eco2-$(2)-trial eco2-$(2)-route eco2-$(2)-held eco2-$(2)-final eco2-$(2)-gds eco2-$(2)-report eco2-$(2)-slack eco2-$(2)-image
endef

# One slack case: $(call spares_slack,DESIGN,LAYOUT,MODE,CORNER,DATABASE,SPEF,ENV)
SPARES_SLACK_CASES := $(foreach layout,start spares,$(foreach mode,func shift,$(foreach corner,slow fast,$(layout)_$(mode)_$(corner))))
define spares_slack
$(SPARES_BUILD_$(1))/slack/$(2)_$(3)_$(4).txt: $(5) $(6) flow/handoff/sdc_slack.tcl
	@mkdir -p $$(@D)
	DESIGN=$(1) BUILD=$(SPARES_BUILD_$(1)) FLOW_DIR=flow $(7) CORNER=$(4) INPUT_DB=$(5) MODE_SPEF=$(6) \
	  MODE_SDC=constraints/$(1)_$(3).sdc SLACK_OUT=$$@ $$(call pnr_run,flow/handoff/sdc_slack.tcl,$$(@D)/$(2)_$(3)_$(4).log)
endef

$(eval $(call spares_level,eom_channel,channel))
$(eval $(call spares_level,shaula_eom,top))

# GDS of the channel, and of the top with the spare channel merged in all four places
build/eom_channel_eco2/final.gds: build/eom_channel_eco2/final.def flow/common/gds.py
	@echo "GDS of eom_channel_eco2, log in build/eom_channel_eco2/logs/gds.log"
	$(PYTHON_EXE) flow/common/gds.py --def $< --gds $@ > build/eom_channel_eco2/logs/gds.log 2>&1 \
	  || { tail -5 build/eom_channel_eco2/logs/gds.log; exit 1; }

build/shaula_eom_eco2/final.gds: build/shaula_eom_eco2/final.def flow/common/gds.py $(SPARES_CHANNEL_GDS) $(SPARES_VIEW_FILES)
	@echo "GDS of shaula_eom_eco2, log in build/shaula_eom_eco2/logs/gds.log"
	$(PYTHON_EXE) flow/common/gds.py --def $< --gds $@ --block $(SPARES_CHANNEL_GDS) > build/shaula_eom_eco2/logs/gds.log 2>&1 \
	  || { tail -5 build/shaula_eom_eco2/logs/gds.log; exit 1; }

# Views of the spare channel for the top: LEF, and Liberty per corner, each corner in a session of its own
$(SPARES_CHANNEL_VIEWS)/eom_channel.lef: build/eom_channel_eco2/final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	DESIGN=eom_channel BUILD=build/eom_channel_eco2 FLOW_DIR=flow STAGE=views INPUT_DB=$< VIEW_DIR=$(@D) VIEW=lef \
	  $(call pnr_run,flow/common/views.tcl,build/eom_channel_eco2/logs/views_lef.log)

$(SPARES_CHANNEL_VIEWS)/eom_channel_%.lib: build/eom_channel_eco2/final.odb flow/common/views.tcl constraints/eom_channel_views.sdc
	@mkdir -p $(@D)
	DESIGN=eom_channel BUILD=build/eom_channel_eco2 FLOW_DIR=flow STAGE=views INPUT_DB=$< VIEW_DIR=$(@D) VIEW=lib CORNER=$* \
	  VIEW_SDC=constraints/eom_channel_views.sdc $(call pnr_run,flow/common/views.tcl,build/eom_channel_eco2/logs/views_$*.log)

eco2-channel-views: $(SPARES_VIEW_FILES)
.PHONY: eco2-channel-views

# Routed pictures with the spare groups marked
doc/images/eom_channel_eco2_routed.png: build/eom_channel_eco2/final.def flow/eco2/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/eco2/image.tcl \
	  > build/eom_channel_eco2/logs/image.log 2>&1 || { tail -5 build/eom_channel_eco2/logs/image.log; exit 1; }

doc/images/shaula_eom_eco2_routed.png: build/shaula_eom_eco2/final.def flow/eco2/image.tcl $(SPARES_CHANNEL_VIEWS)/eom_channel.lef
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ CHANNEL_LEF=$(SPARES_CHANNEL_VIEWS)/eom_channel.lef \
	  openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/eco2/image.tcl \
	  > build/shaula_eom_eco2/logs/image.log 2>&1 || { tail -5 build/shaula_eom_eco2/logs/image.log; exit 1; }

eco2-images: doc/images/eom_channel_eco2_routed.png doc/images/shaula_eom_eco2_routed.png

eco2-channel: build/eom_channel_eco2/final.gds $(SPARES_VIEW_FILES) build/eom_channel_eco2/reports/spare_report.txt \
	doc/images/eom_channel_eco2_routed.png
eco2-top: build/shaula_eom_eco2/final.gds build/shaula_eom_eco2/reports/spare_report.txt doc/images/shaula_eom_eco2_routed.png
eco2: eco2-channel eco2-top

# Show the spare report failing on two bad inputs: a spare output wired into the logic, and the
# channel without the groups of its southern register band
SPARES_BAD := build/eom_channel_eco2/bad
eco2-bad: build/eom_channel_eco2/final.def flow/eco2/spare_report.py
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	awk '/^NETS /{ nets = 1 } /^END NETS/{ nets = 0 } \
	  nets && !done && /^    - / && !/^    - spare_/ { sub(/^    - [^ ]+ /, "&( spare_band1_1_nand2_1 Y ) "); done = 1 } { print }' \
	  build/eom_channel_eco2/final.def > $(SPARES_BAD)/connected.def
	@if python3 flow/eco2/spare_report.py --def $(SPARES_BAD)/connected.def --lef $(SPARES_CELL_LEF) --out $(SPARES_BAD)/connected.txt; then \
	  echo "the report passed a spare output wired into the logic"; exit 1; \
	elif grep -q "^FAULT spare_band1_1_nand2_1/Y drives " $(SPARES_BAD)/connected.txt; then \
	  echo "the report failed the wired spare output, as it must"; \
	else tail -3 $(SPARES_BAD)/connected.txt; echo "the report failed for another reason"; exit 1; fi
	grep -v '^    - spare_band1_[0-9]*_[a-z0-9]*_[0-9]* sg13g2_' build/eom_channel_eco2/final.def > $(SPARES_BAD)/band.def
	@if python3 flow/eco2/spare_report.py --def $(SPARES_BAD)/band.def --lef $(SPARES_CELL_LEF) --out $(SPARES_BAD)/band.txt; then \
	  echo "the report passed a channel without spares in its southern register band"; exit 1; \
	elif grep -q "^FAULT .* from its nearest spare, more than 150 um" $(SPARES_BAD)/band.txt; then \
	  echo "the report failed the channel without band 1 groups, as it must"; \
	else tail -3 $(SPARES_BAD)/band.txt; echo "the report failed for another reason"; exit 1; fi
