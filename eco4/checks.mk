# Project checks on release 1.4's levels

.PHONY: eco4-checks eco4-checks-bad eco4-equiv-channel eco4-equiv-top eco4-equiv-channel-bad eco4-equiv-top-bad \
	eco4-wide-space eco4-wide-space-bad \
	eco4-hold-report eco4-crossing-report

# Release 1.4's channel is a new layout in release 1.3's frame with release 1.2's spare groups, and its
# top release 1.3's with its sclk legs set again, so the spare-aware checks of release 1.2 run on its
# databases with these settings: the channel's chains and stages come from its new layout, the top's
# chains from release 1.0, since no ECO since then added a register. No target here has a
# prerequisite: the levels are only read.
ECO4_CHECK_CHANNEL := build/eom_channel_eco4
ECO4_CHECK_TOP := build/shaula_eom_eco4
ECO4_VERIF := build/verif_eco4
ECO4_AS_ECO2 := ECO2_CHANNEL_DIR=$(ECO4_CHECK_CHANNEL) ECO2_TOP_DIR=$(ECO4_CHECK_TOP) ECO2_RTL_DIR=$(ECO4_SRC)/rtl \
	ECO2_CHANNEL_VIEWS=$(ECO4_CHECK_CHANNEL)/views ECO2_VERIF=$(ECO4_VERIF) ECO2_STAGE_TAG=eco4 \
	ECO2_BASE_eom_channel=$(ECO4_CHANNEL_BASE) ECO2_CHANNEL_CHAINS=$(ECO4_CHANNEL_BASE)/logs/place.log \
	ECO2_CHANNEL_STAGES='spares route final' ECO2_TOP_STAGES='legs eco_hold eco_shift eco straps final' \
	ECO2_HOLD_CELLS='eco[13]_hold_\w+'

# Checks taken from release 1.2 and release 1.4's own equivalence runs
ECO4_SHARED_CHECKS := $(ECO3_SHARED_CHECKS)
ECO4_SHARED_BAD_CHECKS := $(ECO3_SHARED_BAD_CHECKS)
ECO4_OWN_CHECKS := equiv-channel equiv-top wide-space
ECO4_OWN_BAD_CHECKS := equiv-channel-bad equiv-top-bad wide-space-bad

# $(call eco4_all,TITLE,SHARED,OWN)
define eco4_all
	@failed=""; for check in $(2) $(3); do \
	  case " $(3) " in *" $$check "*) target=eco4-$$check; settings="";; *) target=eco2-$$check; settings="$(ECO4_AS_ECO2)";; esac; \
	  echo "$$check on $(ECO4_CHECK_CHANNEL) and $(ECO4_CHECK_TOP)"; \
	  start=$$(date +%s); \
	  eval $(MAKE) --no-print-directory $$target $$settings || failed="$$failed $$check"; \
	  echo "$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) FAIL:$$failed"; exit 1; fi; \
	echo "$(1) PASS: $(words $(2) $(3)) runs on $(ECO4_CHECK_CHANNEL) and $(ECO4_CHECK_TOP)"
endef

eco4-checks:
	$(call eco4_all,ECO4 CHECKS,$(ECO4_SHARED_CHECKS),$(ECO4_OWN_CHECKS))

eco4-checks-bad:
	$(call eco4_all,ECO4 BAD INPUTS,$(ECO4_SHARED_BAD_CHECKS),$(ECO4_OWN_BAD_CHECKS))

# Equivalence of each routed netlist with the repaired RTL, guided by the stages of its synthesis: the
# channel's new layout, and release 1.3's top, whose RTL release 1.4 keeps
ECO4_EQUIV = $(shell mkdir -p $(ECO4_VERIF) && readlink -f $(ECO4_VERIF))
ECO4_EQUIV_LIBS_shaula_eom := $(filter-out $(BLOCK_LIBS),$(EQUIV_LIBS)) $(ECO4_VIEWS)/eom_channel_slow.lib
eco4-equiv-channel eco4-equiv-channel-bad: private DESIGN := eom_channel
eco4-equiv-channel eco4-equiv-channel-bad: private BUILD := $(ECO4_CHANNEL_BASE)
eco4-equiv-channel eco4-equiv-channel-bad: private RTL = $(ECO4_RTL_eom_channel)
eco4-equiv-channel eco4-equiv-channel-bad: private EQUIV_LIBS := $(EQUIV_LIBS)
eco4-equiv-top eco4-equiv-top-bad: private DESIGN := shaula_eom
eco4-equiv-top eco4-equiv-top-bad: private BUILD := build/shaula_eom_eco3
eco4-equiv-top eco4-equiv-top-bad: private RTL = $(ECO4_RTL_shaula_eom)
eco4-equiv-top eco4-equiv-top-bad: private EQUIV_LIBS := $(ECO4_EQUIV_LIBS_shaula_eom)
ECO4_EQUIV_NETLIST_channel := $(ECO4_CHECK_CHANNEL)/final.v
ECO4_EQUIV_NETLIST_top := $(ECO4_CHECK_TOP)/final.v

eco4-equiv-channel eco4-equiv-top:
	$(call eco2_inputs,$@,$(ECO4_EQUIV_NETLIST_$(call eco2_equiv_level,$@)) $(BUILD)/synth_stages $(RTL) $(EQUIV_LIBS))
	$(call equiv_check,$(ECO4_EQUIV)/$(patsubst eco4-%,%,$@),$(ECO4_EQUIV_NETLIST_$(call eco2_equiv_level,$@)))
	@test "$$(cat $(ECO4_EQUIV)/$(patsubst eco4-%,%,$@)/status)" = $(EQUIV_PASS) \
	  && echo "EQUIV PASS: $(ECO4_EQUIV_NETLIST_$(call eco2_equiv_level,$@))" \
	  || { echo "EQUIV FAIL: $(ECO4_EQUIV_NETLIST_$(call eco2_equiv_level,$@)) is not proven equal to its RTL"; exit 1; }

# Show the channel's proof finding release 1.3's routed netlist, which lacks the repair, different from
# the repaired RTL, and the top's proof finding its netlist with one NAND gate turned into a NOR
# different from its RTL, since the top's RTL is release 1.3's
ECO4_EQUIV_BAD_channel := build/eom_channel_eco3/final.v

eco4-equiv-channel-bad:
	$(call eco2_inputs,$@,$(ECO4_EQUIV_BAD_channel) $(BUILD)/synth_stages $(RTL) $(EQUIV_LIBS))
	$(call equiv_check,$(ECO4_EQUIV)/equiv-channel-bad,$(ECO4_EQUIV_BAD_channel))
	@status=$$(cat $(ECO4_EQUIV)/equiv-channel-bad/status); \
	if [ $$status = $(EQUIV_DIFFERS) ]; then echo "equivalence found release 1.3's channel different from the repaired RTL, as it must"; \
	else echo "equivalence did not find release 1.3's channel different from the repaired RTL (status $$status)"; exit 1; fi

eco4-equiv-top-bad:
	$(call eco2_inputs,$@,$(ECO4_EQUIV_NETLIST_top) $(BUILD)/synth_stages $(RTL) $(EQUIV_LIBS))
	$(call equiv_check,$(ECO4_EQUIV)/equiv-top-bad,$(ECO4_EQUIV_NETLIST_top),--change-gate sg13g2_nand2_1 sg13g2_nor2_1 --record $(ECO4_EQUIV)/equiv-top-bad/changed)
	@status=$$(cat $(ECO4_EQUIV)/equiv-top-bad/status); instance=$$(cat $(ECO4_EQUIV)/equiv-top-bad/changed); \
	if [ $$status = $(EQUIV_DIFFERS) ]; then echo "equivalence found the top with $$instance changed different from its RTL, as it must"; \
	elif [ $$status != $(EQUIV_PASS) ] && $(call equiv_suspect,$(ECO4_EQUIV)/equiv-top-bad/equiv.log,$$instance); then \
	  echo "equivalence failed the top with $$instance changed and blamed that gate, as it must"; \
	else echo "equivalence did not find the changed gate $$instance of the top (status $$status)"; exit 1; fi

# TopMetal2 wide-line space (the kit's rule TM2.bR) on the top's merged GDS, by the project's own deck,
# which the top's sign-off runs too; and on release 1.3's top, whose 34 strap pairs stand 4 um apart
# and must all be found. The channel draws no TopMetal2.
ECO4_WIDE_SPACE := $(ECO4_VERIF)/wide_space
ECO4_WIDE_SPACE_DECK := tests/drc/topmetal2_wide_space.drc

# $(call eco4_wide_space_run,GDS,NAME,EXPECTED)
define eco4_wide_space_run
	@test -f $(1) || { echo "wide-space: missing $(1)"; exit 1; }
	@mkdir -p $(ECO4_WIDE_SPACE) && rm -f $(ECO4_WIDE_SPACE)/$(2).lyrdb
	@echo "TopMetal2 wide-line space on $(1), log in $(ECO4_WIDE_SPACE)/$(2).log"
	klayout -b -r $(ECO4_WIDE_SPACE_DECK) -rd input=$(abspath $(1)) -rd top_cell=shaula_eom -rd report=$(abspath $(ECO4_WIDE_SPACE))/$(2).lyrdb \
	  > $(ECO4_WIDE_SPACE)/$(2).log 2>&1 || { tail -5 $(ECO4_WIDE_SPACE)/$(2).log; exit 1; }
	python3 tests/drc/markers.py --report $(ECO4_WIDE_SPACE)/$(2).lyrdb --rule TM2.bR --expect $(3)
endef

eco4-wide-space:
	$(call eco4_wide_space_run,$(ECO4_CHECK_TOP)/final.gds,top,0)

eco4-wide-space-bad:
	$(call eco4_wide_space_run,build/shaula_eom_eco3/final.gds,eco3_top,34)
	@echo "the wide-line space check found the 34 strap pairs of release 1.3's top, as it must"

# Hold and crossing reports of release 1.4 alone, for the hand-off
eco4-hold-report eco4-crossing-report:
	$(MAKE) --no-print-directory $(patsubst eco4-%,eco2-%,$@) $(ECO4_AS_ECO2)
