# Hand-off views of both levels

.PHONY: handoff handoff-unlist handoff-bad handoff-antennas integration-pins

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_LEVELS := eom_channel shaula_eom
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Layout runs of the final databases, named in the standalone constraints and the scan descriptions
LAYOUT_RUN_eom_channel ?= ch-rel-1
LAYOUT_RUN_shaula_eom ?= top-rel-1

# Sign-off runs whose power and ir checks judged the layouts handed off
HANDOFF_SIGNOFF_eom_channel ?= build/signoff/eom_channel
HANDOFF_SIGNOFF_shaula_eom ?= build/signoff/shaula_eom

# Name each final database by its full path, so that this file never asks make to rebuild a layout.
# A missing database then stops the hand-off. HANDOFF_LAYOUT_LEVEL takes a level from another folder.
layout_dir = $(or $(HANDOFF_LAYOUT_$(1)),build/$(1))
final = $(CURDIR)/$(call layout_dir,$(1))/final

# $(call run_label,LEVEL): the layout run with the start of its final DEF's sha256, for the shell
run_label = "$(LAYOUT_RUN_$(1)) (final.def $$$$(sha256sum $(call final,$(1)).def | cut -c1-12))"

KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	RM_IHPSG13_2P_256x32_c2_bm_bist.lef RM_IHPSG13_1P_256x16_c2_bm_bist.lef)
HANDOFF_SCRIPTS := $(wildcard flow/common/setup.tcl flow/*/block_views.tcl tools/layout_options.tcl)

# Supply layer, views read from below and constraints of the timing views of each level
SUPPLY_LAYER_eom_channel := TopMetal1
SUPPLY_LAYER_shaula_eom := TopMetal2
BELOW_eom_channel :=
BELOW_shaula_eom = $(HANDOFF)/eom_channel/eom_channel.lef $(HANDOFF)/eom_channel/eom_channel_$(1).lib
VIEW_SDC_eom_channel := constraints/eom_channel_views.sdc
VIEW_SDC_shaula_eom := flow/handoff/shaula_eom_views.sdc

# $(call handoff_env,LEVEL): a layout session on the level's final database
handoff_env = DESIGN=$(1) BUILD=build/$(1) FLOW_DIR=flow CHANNEL_VIEWS=$(HANDOFF)/eom_channel INPUT_DB=$(call final,$(1)).odb

# Views of one level that need no corner
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call final,$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).odb: $(call final,$(1)).odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).def: $(call final,$(1)).def
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract and netlists from one session
$(HANDOFF_WORK)/$(1)/layout.done: $(call final,$(1)).odb flow/handoff/layout_views.tcl $(HANDOFF_SCRIPTS) $(call BELOW_$(1),slow)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "abstract and netlists of $(1), log in $(HANDOFF_WORK)/$(1)/layout_views.log"
	$(call handoff_env,$(1)) CORNER=slow HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	  $(call pnr_run,flow/handoff/layout_views.tcl,$(HANDOFF_WORK)/$(1)/layout_views.log)
	@touch $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v: $(HANDOFF)/$(1)/%: $(HANDOFF_WORK)/$(1)/layout.done
	@mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/$(1)/$$* $$@

# Put our antenna figures on every signal pin, and keep the supply pins on their own layer
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/layout.done $(call final,$(1)).def flow/handoff/lef_antenna.py $(filter %.lef,$(call BELOW_$(1),slow))
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/handoff/lef_antenna.py --lef $(HANDOFF_WORK)/$(1)/$(1)_abstract.lef --def $(call final,$(1)).def \
	  --tech-lef $(KIT_LEF)/sg13g2_tech.lef $(addprefix --cell-lef ,$(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF) $(filter %.lef,$(call BELOW_$(1),slow))) \
	  --supply-layer $(SUPPLY_LAYER_$(1)) --out $$@ --table $(HANDOFF_WORK)/$(1)/antenna.tsv

$(HANDOFF)/$(1)/$(1)_views.sdc: $(VIEW_SDC_$(1)) flow/handoff/standalone_sdc.py
	@mkdir -p $$(@D)
	python3 flow/handoff/standalone_sdc.py --sdc $(VIEW_SDC_$(1)) --run $(call run_label,$(1)) --out $$@

# Scan chains traced in the final database
$(HANDOFF_WORK)/$(1)/chains.tsv: $(call final,$(1)).odb flow/handoff/scan_chains.tcl $(HANDOFF_SCRIPTS) $(call BELOW_$(1),slow)
	@mkdir -p $$(@D)
	@echo "scan chains of $(1), log in $(HANDOFF_WORK)/$(1)/chains.log"
	$(call handoff_env,$(1)) CORNER=slow CHAINS_OUT=$$@ $(call pnr_run,flow/handoff/scan_chains.tcl,$(HANDOFF_WORK)/$(1)/chains.log)

$(HANDOFF)/$(1)/$(1)_scan.txt: $(HANDOFF_WORK)/$(1)/chains.tsv flow/handoff/scan_description.py $(if $(filter shaula_eom,$(1)),$(HANDOFF_WORK)/eom_channel/chains.tsv)
	@mkdir -p $$(@D)
	python3 flow/handoff/scan_description.py --level $(1) --chains $(HANDOFF_WORK)/$(1)/chains.tsv --run $(call run_label,$(1)) \
	  $(if $(filter shaula_eom,$(1)),--block-chains $(HANDOFF_WORK)/eom_channel/chains.tsv) --out $$@

# Power and IR drop of the sign-off run, which must have judged this layout
$(HANDOFF)/reports/$(1)_power_ir.txt: $(call final,$(1)).def flow/handoff/signoff_summary.py FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	python3 flow/handoff/signoff_summary.py --level $(1) --report $(HANDOFF_SIGNOFF_$(1))/report.json \
	  --def $(call layout_dir,$(1))/final.def --out $$@
endef

# Views of one level at one corner: parasitics and timing view
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(call final,$(1)).odb $(call final,$(1)).spef flow/handoff/scale_spef.py flow/common/setup.tcl
	@mkdir -p $$(@D)
	@test $(call final,$(1)).spef -nt $(call final,$(1)).def || { echo "handoff: $(call layout_dir,$(1))/final.spef is older than the final layout"; exit 1; }
	python3 flow/handoff/scale_spef.py --setup flow/common/setup.tcl --corner $(2) --spef $(call final,$(1)).spef --out $$@

# Write each corner in a session of its own, because with several corners loaded the fast view takes
# the slow corner's clock to output and hides hold misses at the level above.
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF)/$(1)/$(1)_views.sdc $(HANDOFF)/$(1)/$(1)_$(2).spef flow/handoff/liberty.tcl $(HANDOFF_SCRIPTS) $(call BELOW_$(1),$(2))
	@echo "timing view of $(1) at the $(2) corner, log in $(HANDOFF_WORK)/$(1)/liberty_$(2).log"
	@mkdir -p $(HANDOFF_WORK)/$(1)
	$(call handoff_env,$(1)) CORNER=$(2) VIEW_SDC=$(HANDOFF)/$(1)/$(1)_views.sdc VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	  VIEW_LIB=$$@ $(call pnr_run,flow/handoff/liberty.tcl,$(HANDOFF_WORK)/$(1)/liberty_$(2).log)
endef

# Clock arrivals of one level, mode and corner, and the slack under both sets of constraints
define handoff_mode_corner
$(HANDOFF_WORK)/$(1)/arrival_$(2)_$(3).tsv: $(HANDOFF)/$(1)/$(1)_$(3).spef $(wildcard constraints/$(1)_*.sdc) flow/handoff/clock_arrival.tcl $(HANDOFF_SCRIPTS) $(call BELOW_$(1),$(3))
	@echo "clock arrivals of $(1) in $(2) mode at the $(3) corner"
	@mkdir -p $$(@D)
	$(call handoff_env,$(1)) CORNER=$(3) MODE_SDC=constraints/$(1)_$(2).sdc MODE_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef ARRIVAL_OUT=$$@ \
	  $(call pnr_run,flow/handoff/clock_arrival.tcl,$(HANDOFF_WORK)/$(1)/arrival_$(2)_$(3).log)

$(HANDOFF_WORK)/$(1)/slack_$(2)_$(3)_project.txt: $(HANDOFF)/$(1)/$(1)_$(3).spef $(wildcard constraints/$(1)_*.sdc) flow/handoff/sdc_slack.tcl $(call BELOW_$(1),$(3))
	@echo "slack of $(1) in $(2) mode at the $(3) corner under the project's constraints"
	$(call handoff_env,$(1)) CORNER=$(3) MODE_SDC=constraints/$(1)_$(2).sdc MODE_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SLACK_OUT=$$@ \
	  $(call pnr_run,flow/handoff/sdc_slack.tcl,$(HANDOFF_WORK)/$(1)/slack_$(2)_$(3)_project.log)

$(HANDOFF_WORK)/$(1)/slack_$(2)_$(3)_standalone.txt: $(HANDOFF)/$(1)/$(1)_$(2).sdc flow/handoff/sdc_slack.tcl $(call BELOW_$(1),$(3))
	@echo "slack of $(1) in $(2) mode at the $(3) corner under the standalone constraints"
	$(call handoff_env,$(1)) CORNER=$(3) MODE_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc MODE_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SLACK_OUT=$$@ \
	  $(call pnr_run,flow/handoff/sdc_slack.tcl,$(HANDOFF_WORK)/$(1)/slack_$(2)_$(3)_standalone.log)
endef

# Standalone constraints of one level and mode, with the arrivals of every corner as numbers
define handoff_mode
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/arrival_$(2)_$(corner).tsv) flow/handoff/standalone_sdc.py
	python3 flow/handoff/standalone_sdc.py --sdc constraints/$(1)_$(2).sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),--arrivals $(corner)=$(HANDOFF_WORK)/$(1)/arrival_$(2)_$(corner).tsv) \
	  --run $(call run_label,$(1)) --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_mode_corner,$(level),$(mode),$(corner))))))

# Time both levels in each mode at the sign-off corners under the standalone constraints. Their slack
# may be lower than under the project's own by the spread between early and late clock arrival, and
# higher by 10 ps at most.
SLACK_CORNERS := slow fast
SLACK_PAIRS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SLACK_CORNERS),\
	$(level)/$(mode)/$(corner))))
slack_file = $(HANDOFF_WORK)/$(word 1,$(subst /, ,$(1)))/slack_$(word 2,$(subst /, ,$(1)))_$(word 3,$(subst /, ,$(1)))_$(2).txt

$(HANDOFF)/reports/standalone_sdc.txt: $(foreach pair,$(SLACK_PAIRS),$(call slack_file,$(pair),project) $(call slack_file,$(pair),standalone)) \
	  flow/handoff/compare_slack.py
	@mkdir -p $(@D)
	python3 flow/handoff/compare_slack.py --summary $@ \
	  $(foreach pair,$(SLACK_PAIRS),--pair $(pair) $(call slack_file,$(pair),project) $(call slack_file,$(pair),standalone) \
	    $(subst slack_,arrival_,$(subst _project.txt,.tsv,$(call slack_file,$(pair),project))))

# Hold and crossing reports of these databases, run again when older than either of them
HOLD_REPORT ?= build/verif/hold/hold_report.txt
HOLD_REPORT_TARGET ?= hold-report
CROSSING_SUMMARY ?= build/verif/crossings/summary.txt
CROSSING_REPORT_TARGET ?= crossing-report
newer_than_layouts = test -f $(1) $(foreach level,$(HANDOFF_LEVELS),&& test $(1) -nt $(call final,$(level)).odb)

$(HANDOFF)/reports/hold_report.txt: $(foreach level,$(HANDOFF_LEVELS),$(call final,$(level)).odb) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(call newer_than_layouts,$(HOLD_REPORT)) || $(MAKE) $(HOLD_REPORT_TARGET)
	cp $(HOLD_REPORT) $@

$(HANDOFF)/reports/crossings.txt: $(foreach level,$(HANDOFF_LEVELS),$(call final,$(level)).odb) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(call newer_than_layouts,$(CROSSING_SUMMARY)) || $(MAKE) $(CROSSING_REPORT_TARGET)
	cp $(CROSSING_SUMMARY) $@

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
	$(addprefix $(HANDOFF)/$(level)/$(level),.gds .odb .def .lef .v _pg.v _views.sdc _scan.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
	$(HANDOFF)/reports/$(level)_power_ir.txt) \
	$(addprefix $(HANDOFF)/reports/,hold_report.txt crossings.txt standalone_sdc.txt)

# Check that every view is there and sound, then list each with its size and sha256
HANDOFF_CHECK = python3 flow/handoff/check_views.py --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	--supply $(foreach level,$(HANDOFF_LEVELS),$(level)=$(SUPPLY_LAYER_$(level)))

# Drop the last manifest first, so that a hand-off that stops leaves none behind
handoff: handoff-unlist $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --dir $(HANDOFF) --manifest $(HANDOFF)/MANIFEST.txt

handoff-unlist:
	@rm -f $(HANDOFF)/MANIFEST.txt

# Show the hand-off failing on a copy without the channel's fast timing view, and the comparison of
# constraints failing on standalone constraints whose clock arrivals are all zero
HANDOFF_BAD := build/handoff_bad

handoff-bad: handoff
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -al $(HANDOFF) $(HANDOFF_BAD)/views
	rm $(HANDOFF_BAD)/views/MANIFEST.txt $(HANDOFF_BAD)/views/eom_channel/eom_channel_fast.lib
	@$(HANDOFF_CHECK) --dir $(HANDOFF_BAD)/views --manifest $(HANDOFF_BAD)/MANIFEST.txt > $(HANDOFF_BAD)/views.log; \
	status=$$?; grep -e '^ERROR' -e '^HANDOFF' $(HANDOFF_BAD)/views.log; \
	test $$status -ne 0 && test "$$(grep -c '^ERROR' $(HANDOFF_BAD)/views.log)" = 1 \
	  && grep -q '^ERROR missing .*/eom_channel/eom_channel_fast.lib' $(HANDOFF_BAD)/views.log \
	  && echo "handoff failed the copy without the channel's fast view, as it must" \
	  || { echo "handoff did not fail the missing fast view alone"; exit 1; }
	sed -E '/^array set (early|late|mean)/,/^\}/s/ -?[0-9]+\.[0-9]+/ 0.0/g' $(HANDOFF)/eom_channel/eom_channel_func.sdc \
	  > $(HANDOFF_BAD)/eom_channel_func.sdc
	@cmp -s $(HANDOFF)/eom_channel/eom_channel_func.sdc $(HANDOFF_BAD)/eom_channel_func.sdc \
	  && { echo "handoff-bad: the copy of the constraints did not change"; exit 1; } || true
	$(call handoff_env,eom_channel) CORNER=slow MODE_SDC=$(HANDOFF_BAD)/eom_channel_func.sdc \
	  MODE_SPEF=$(HANDOFF)/eom_channel/eom_channel_slow.spef SLACK_OUT=$(HANDOFF_BAD)/slack.txt \
	  $(call pnr_run,flow/handoff/sdc_slack.tcl,$(HANDOFF_BAD)/slack.log)
	@python3 flow/handoff/compare_slack.py --summary $(HANDOFF_BAD)/standalone_sdc.txt \
	  --pair eom_channel/func/slow $(HANDOFF_WORK)/eom_channel/slack_func_slow_project.txt $(HANDOFF_BAD)/slack.txt \
	  $(HANDOFF_WORK)/eom_channel/arrival_func_slow.tsv; \
	status=$$?; test $$status -ne 0 && grep -q '^STANDALONE SDC FAIL: [1-9][0-9]* figures differ by more than allowed, 0 problems' \
	  $(HANDOFF_BAD)/standalone_sdc.txt \
	  && echo "the comparison failed the constraints without clock arrivals, as it must" \
	  || { echo "the comparison did not fail the constraints without clock arrivals"; exit 1; }

# Antenna check of the routed top on the channel's hand-off abstract, with every diode at the
# channels' edges, without those at channel inputs, and without any
ANTENNA_CASES := none inputs all

handoff-antennas: $(HANDOFF)/eom_channel/eom_channel.lef
	@mkdir -p $(HANDOFF_WORK)/antennas
	@for drop in $(ANTENNA_CASES); do \
	  CHANNEL_LEF=$(HANDOFF)/eom_channel/eom_channel.lef TOP_DEF=$(call final,shaula_eom).def DROP_DIODES=$$drop \
	    $(call pnr_run,flow/handoff/top_antennas.tcl,$(HANDOFF_WORK)/antennas/$$drop.log) \
	    || { echo "handoff-antennas: the session without $$drop diodes failed"; tail -5 $(HANDOFF_WORK)/antennas/$$drop.log; exit 1; }; \
	  grep -q '^antenna nets: [0-9]' $(HANDOFF_WORK)/antennas/$$drop.log \
	    || { echo "handoff-antennas: no count in $(HANDOFF_WORK)/antennas/$$drop.log"; exit 1; }; \
	  echo "diodes dropped: $$drop, $$(grep -h -e '^diodes at' -e '^antenna nets' $(HANDOFF_WORK)/antennas/$$drop.log | tr '\n' ' ')"; \
	done

# Pin map of the integration notes, from the top's hand-off abstract
integration-pins: $(HANDOFF)/shaula_eom/shaula_eom.lef
	python3 flow/handoff/pin_map.py --lef $< --doc doc/integration.rst
