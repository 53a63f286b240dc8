# Flat timing of both levels

.PHONY: flat-timing flat-timing-bad

FLAT_BUILD := build/verif/flat
FLAT_CHANNEL_NETLIST := build/eom_channel/final.v
FLAT_TOP_NETLIST := build/shaula_eom/final.v
FLAT_SDC := tests/timing/flat_clocks.sdc
FLAT_CROSSINGS := constraints/eom_channel_crossings.sdc
FLAT_LABEL = at commit $(shell git rev-parse --short HEAD)

# Parasitics by corner, scaled as sign-off scales them; CORNER is replaced in each session
FLAT_CHANNEL_SPEF := build/eom_channel/final_CORNER.spef
FLAT_TOP_SPEF := build/shaula_eom/final_CORNER.spef
FLAT_CHANNEL_SPEFS := $(FLAT_CHANNEL_SPEF) $(FLAT_CHANNEL_SPEF) $(FLAT_CHANNEL_SPEF) $(FLAT_CHANNEL_SPEF)

# Shell lines that set spefs and top_spef for the loop's corner and stop on a missing input
# $(call flat_inputs,CHECK,CHANNEL_SPEFS,OTHER_INPUTS)
flat_inputs = spefs="$(2)"; spefs=$${spefs//CORNER/$$corner}; \
	top_spef="$(FLAT_TOP_SPEF)"; top_spef=$${top_spef//CORNER/$$corner}; \
	for input in $(FLAT_CHANNEL_NETLIST) $(FLAT_TOP_NETLIST) $$top_spef $$spefs $(3); do \
	  test -f $$input || { echo "$(1): missing input $$input"; exit 1; }; \
	done

# Environment of a flat session at the loop's corner: $(call flat_env,RUN_DIR)
flat_env = CORNER=$$corner DESIGN=shaula_eom BUILD=$(1) FLOW_DIR=flow \
	CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$$top_spef CHANNEL_SPEFS="$$spefs"

# Time every corner in a session of its own, because a session with several corners loaded mixes
# their latencies on generated clocks.
# A slack miss of a mode, or the shift-mode port spread, passes as open only while signoff/pending
# lists it under flat_MODE_setup, flat_MODE_hold or flat_shift_ports.
# $(call flat_run,RUN_DIR,MODE,CORNERS,CHANNEL_SPEFS,PENDING)
define flat_run
	@mkdir -p $(1)
	@failed=""; for corner in $(3); do \
	  $(call flat_inputs,flat-timing,$(4),constraints/shaula_eom_$(2).sdc $(FLAT_SDC) $(FLAT_CROSSINGS)); \
	  echo "flat timing in $(2) mode at the $$corner corner, log in $(1)/$$corner.log"; \
	  rm -f $(1)/$$corner.txt; \
	  $(call flat_env,$(1)) FLAT_MODE=$(2) TOP_SDC=constraints/shaula_eom_$(2).sdc FLAT_SDC=$(FLAT_SDC) \
	  CHANNEL_CROSSINGS=$(FLAT_CROSSINGS) FLAT_REPORT=$(1)/$$corner.txt \
	  $(call pnr_run,tests/timing/flat_timing.tcl,$(1)/$$corner.log) \
	    || { failed="$$failed $$corner"; echo "flat-timing: the $$corner session failed"; tail -5 $(1)/$$corner.log; }; \
	done; \
	python3 tests/timing/flat_judge.py --mode $(2) --judged $(firstword $(3))=$(1)/$(firstword $(3)).txt \
	  $(foreach corner,$(wordlist 2,9,$(3)),--reported $(corner)=$(1)/$(corner).txt) \
	  $(if $(5),--pending $(5)) --label "$(FLAT_LABEL)" --summary $(1)/summary.txt; status=$$?; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL: sessions failed at$$failed"; status=1; fi; \
	echo $$status > $(1)/status
endef

# Both modes, each with the top's constraints and every channel's crossing exceptions
flat-timing:
	$(call flat_run,$(FLAT_BUILD)/func,func,slow fast,$(FLAT_CHANNEL_SPEFS),signoff/pending)
	$(call flat_run,$(FLAT_BUILD)/shift,shift,slow fast,$(FLAT_CHANNEL_SPEFS),signoff/pending)
	@test "$$(cat $(FLAT_BUILD)/func/status)" = 0 && test "$$(cat $(FLAT_BUILD)/shift/status)" = 0

# Show the check failing on a copy of the channel's parasitics with the rxclk tree's wire capacitance
# tripled, read into u_channel2 alone
# It must fail rxclk2 insertion and nothing else that the copy cannot touch, so that a crash or a
# missing figure does not count.
FLAT_BAD := $(FLAT_BUILD)/bad
FLAT_BAD_SPEF := $(FLAT_BAD)/eom_channel_heavy_rxclk.spef
FLAT_GOOD_SLOW_SPEF := $(subst CORNER,slow,$(FLAT_CHANNEL_SPEF))

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	python3 tests/timing/flat_bad.py --netlist $(FLAT_CHANNEL_NETLIST) --root-instance u_rxclk_mux.u_cell --factor 3 \
	  $(FLAT_GOOD_SLOW_SPEF) $(FLAT_BAD_SPEF)
	$(call flat_run,$(FLAT_BAD),func,slow,$(FLAT_GOOD_SLOW_SPEF) $(FLAT_GOOD_SLOW_SPEF) $(FLAT_BAD_SPEF) $(FLAT_GOOD_SLOW_SPEF))
	@summary=$(FLAT_BAD)/summary.txt; \
	test "$$(cat $(FLAT_BAD)/status)" != 0 && grep -q '^FAIL  *rxclk2 insertion' $$summary \
	  && grep -q 'FAIL: [0-9]* targets missed, 0 problems' $$summary \
	  && test "$$(grep -c -E '^PASS +(rxclk[013] |cclk |pclk )' $$summary)" = 9 \
	  && echo "flat-timing failed rxclk2 insertion on the channel copy with heavier rxclk wires, as it must" \
	  || { echo "flat-timing did not fail rxclk2 insertion alone on the bad channel copy"; exit 1; }
