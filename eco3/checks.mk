# Project checks on release 1.3's levels

.PHONY: eco3-checks eco3-checks-bad eco3-equiv-channel eco3-equiv-top eco3-equiv-channel-bad eco3-equiv-top-bad

# Release 1.3's channel is a new layout in release 1.2's frame with release 1.2's spare groups, and its
# top an ECO of release 1.2's, so the spare-aware checks of release 1.2 run on its databases with these
# settings: the channel's chains and stages come from its new layout, the top's chains from release
# 1.0, since the top's ECO adds no register. No target here has a prerequisite: the levels are only read.
ECO3_CHECK_CHANNEL := build/eom_channel_eco3
ECO3_CHECK_TOP := build/shaula_eom_eco3
ECO3_VERIF := build/verif_eco3
ECO3_AS_ECO2 := ECO2_CHANNEL_DIR=$(ECO3_CHECK_CHANNEL) ECO2_TOP_DIR=$(ECO3_CHECK_TOP) ECO2_RTL_DIR=$(ECO3_SRC)/rtl \
	ECO2_CHANNEL_VIEWS=$(ECO3_CHECK_CHANNEL)/views ECO2_VERIF=$(ECO3_VERIF) ECO2_STAGE_TAG=eco3 \
	ECO2_BASE_eom_channel=$(ECO3_CHANNEL_BASE) ECO2_CHANNEL_CHAINS=$(ECO3_CHANNEL_BASE)/logs/place.log \
	ECO2_CHANNEL_STAGES='spares route final' ECO2_TOP_STAGES='logic setup outputs route final' \
	ECO2_HOLD_CELLS='eco[13]_hold_\w+'

# Checks taken from release 1.2 and release 1.3's own equivalence runs
ECO3_SHARED_CHECKS := scan-sim-channel scan-sim-top scan-capture-channel scan-capture-top xcheck flat-timing hold-report \
	crossing-report scan-enable-timing capture-timing floorplan-channel floorplan-top
ECO3_SHARED_BAD_CHECKS := $(ECO2_BAD_CHECKS:equiv-%=)
ECO3_OWN_CHECKS := equiv-channel equiv-top
ECO3_OWN_BAD_CHECKS := equiv-channel-bad equiv-top-bad

# $(call eco3_all,TITLE,SHARED,OWN)
define eco3_all
	@failed=""; for check in $(2) $(3); do \
	  case " $(3) " in *" $$check "*) target=eco3-$$check; settings="";; *) target=eco2-$$check; settings="$(ECO3_AS_ECO2)";; esac; \
	  echo "$$check on $(ECO3_CHECK_CHANNEL) and $(ECO3_CHECK_TOP)"; \
	  start=$$(date +%s); \
	  eval $(MAKE) --no-print-directory $$target $$settings || failed="$$failed $$check"; \
	  echo "$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) FAIL:$$failed"; exit 1; fi; \
	echo "$(1) PASS: $(words $(2) $(3)) runs on $(ECO3_CHECK_CHANNEL) and $(ECO3_CHECK_TOP)"
endef

eco3-checks:
	$(call eco3_all,ECO3 CHECKS,$(ECO3_SHARED_CHECKS),$(ECO3_OWN_CHECKS))

eco3-checks-bad:
	$(call eco3_all,ECO3 BAD INPUTS,$(ECO3_SHARED_BAD_CHECKS),$(ECO3_OWN_BAD_CHECKS))

# Equivalence of each routed netlist with the patched RTL, guided by the patched synthesis's stages
ECO3_EQUIV = $(shell mkdir -p $(ECO3_VERIF) && readlink -f $(ECO3_VERIF))
eco3-equiv-channel eco3-equiv-channel-bad: private DESIGN := eom_channel
eco3-equiv-channel eco3-equiv-channel-bad: private BUILD := $(ECO3_CHANNEL_BASE)
eco3-equiv-channel eco3-equiv-channel-bad: private RTL = $(ECO3_RTL_eom_channel)
eco3-equiv-channel eco3-equiv-channel-bad: private EQUIV_LIBS := $(ECO3_EQUIV_LIBS_eom_channel)
eco3-equiv-top eco3-equiv-top-bad: private DESIGN := shaula_eom
eco3-equiv-top eco3-equiv-top-bad: private BUILD := $(ECO3_CHECK_TOP)
eco3-equiv-top eco3-equiv-top-bad: private RTL = $(ECO3_RTL_shaula_eom)
eco3-equiv-top eco3-equiv-top-bad: private EQUIV_LIBS := $(ECO3_EQUIV_LIBS_shaula_eom)
ECO3_EQUIV_NETLIST_channel := $(ECO3_CHECK_CHANNEL)/final.v
ECO3_EQUIV_NETLIST_top := $(ECO3_CHECK_TOP)/final.v

eco3-equiv-channel eco3-equiv-top:
	$(call eco2_inputs,$@,$(ECO3_EQUIV_NETLIST_$(call eco2_equiv_level,$@)) $(BUILD)/synth_stages $(RTL) $(EQUIV_LIBS))
	$(call equiv_check,$(ECO3_EQUIV)/$(patsubst eco3-%,%,$@),$(ECO3_EQUIV_NETLIST_$(call eco2_equiv_level,$@)))
	@test "$$(cat $(ECO3_EQUIV)/$(patsubst eco3-%,%,$@)/status)" = $(EQUIV_PASS) \
	  && echo "EQUIV PASS: $(ECO3_EQUIV_NETLIST_$(call eco2_equiv_level,$@))" \
	  || { echo "EQUIV FAIL: $(ECO3_EQUIV_NETLIST_$(call eco2_equiv_level,$@)) is not proven equal to its RTL"; exit 1; }

# Show each proof finding release 1.2's routed netlist, which lacks the repairs, different from the
# patched RTL
ECO3_EQUIV_BAD_channel := build/eom_channel_eco2/final.v
ECO3_EQUIV_BAD_top := build/shaula_eom_eco2/final.v

eco3-equiv-channel-bad eco3-equiv-top-bad:
	$(call eco2_inputs,$@,$(ECO3_EQUIV_BAD_$(call eco2_equiv_level,$@)) $(BUILD)/synth_stages $(RTL) $(EQUIV_LIBS))
	$(call equiv_check,$(ECO3_EQUIV)/$(patsubst eco3-%,%,$@),$(ECO3_EQUIV_BAD_$(call eco2_equiv_level,$@)))
	@status=$$(cat $(ECO3_EQUIV)/$(patsubst eco3-%,%,$@)/status); \
	if [ $$status = $(EQUIV_DIFFERS) ]; then echo "equivalence found release 1.2's netlist different from the patched RTL, as it must"; \
	else echo "equivalence did not find release 1.2's netlist different from the patched RTL (status $$status)"; exit 1; fi

# Hold and crossing reports of release 1.3 alone, for the hand-off
.PHONY: eco3-hold-report eco3-crossing-report
eco3-hold-report eco3-crossing-report:
	$(MAKE) --no-print-directory $(patsubst eco3-%,eco2-%,$@) $(ECO3_AS_ECO2)
