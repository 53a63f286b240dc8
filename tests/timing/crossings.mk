# Crossing bounds of both levels

.PHONY: crossing-report crossing-report-bad

CROSSING_BUILD := build/verif/crossings
CROSSING_LEVELS := eom_channel shaula_eom
CROSSING_MODES := func shift
CROSSING_CORNERS := slow fast

# $(call crossing_run,LEVEL,MODE,CORNER,SDC,RUN_DIR)
define crossing_run
	CORNER=$(3) DESIGN=$(1) BUILD=$(5) FLOW_DIR=flow CROSSING_MODE=$(2) CROSSING_DB=build/$(1)/final.odb \
	  CROSSING_SPEF=build/$(1)/final_$(3).spef CROSSING_SDC=$(4) CROSSING_REPORT=$(5)/$(1)_$(2)_$(3).txt \
	  $(call pnr_run,tests/timing/crossing_bounds.tcl,$(5)/$(1)_$(2)_$(3).log) \
	  || { echo "crossing-report: the session of $(1) $(2) $(3) failed"; tail -5 $(5)/$(1)_$(2)_$(3).log; }
endef

# Time every set_max_delay of each level, mode and corner on its own paths
crossing-report:
	@mkdir -p $(CROSSING_BUILD)
	@for level in $(CROSSING_LEVELS); do for input in build/$$level/final.odb build/$$level/final_slow.spef build/$$level/final_fast.spef; do \
	  test -f $$input || { echo "crossing-report: missing input $$input"; exit 1; }; done; done
	@rm -f $(CROSSING_BUILD)/*.txt
	@$(foreach level,$(CROSSING_LEVELS),$(foreach mode,$(CROSSING_MODES),$(foreach corner,$(CROSSING_CORNERS),\
	  echo "crossing bounds of $(level) in $(mode) mode at the $(corner) corner"; \
	  $(call crossing_run,$(level),$(mode),$(corner),constraints/$(level)_$(mode).sdc,$(CROSSING_BUILD));)))
	python3 tests/timing/crossing_judge.py --summary $(CROSSING_BUILD)/summary.txt \
	  $(foreach level,$(CROSSING_LEVELS),$(foreach mode,$(CROSSING_MODES),$(foreach corner,$(CROSSING_CORNERS),$(CROSSING_BUILD)/$(level)_$(mode)_$(corner).txt)))

# Show the check failing on a copy of the channel's constraints whose first crossing bound is cut to 0.5 ns
CROSSING_BAD := $(CROSSING_BUILD)/bad
crossing-report-bad:
	@mkdir -p $(CROSSING_BAD)
	@rm -f $(CROSSING_BAD)/*.txt
	sed -e '0,/^set_max_delay 6.4 /s//set_max_delay 0.5 /' constraints/eom_channel_crossings.sdc > $(CROSSING_BAD)/eom_channel_crossings.sdc
	sed -e 's|constraints/eom_channel_crossings.sdc|$(CROSSING_BAD)/eom_channel_crossings.sdc|' constraints/eom_channel_func.sdc > $(CROSSING_BAD)/eom_channel_func.sdc
	@cmp -s constraints/eom_channel_crossings.sdc $(CROSSING_BAD)/eom_channel_crossings.sdc \
	  && { echo "crossing-report-bad: the copy did not change"; exit 1; } || true
	@$(call crossing_run,eom_channel,func,slow,$(CROSSING_BAD)/eom_channel_func.sdc,$(CROSSING_BAD))
	@python3 tests/timing/crossing_judge.py --summary $(CROSSING_BAD)/summary.txt $(CROSSING_BAD)/eom_channel_func_slow.txt; status=$$?; \
	  test $$status -ne 0 && test "$$(grep -c '^  FAIL ' $(CROSSING_BAD)/summary.txt)" = 1 \
	  && grep -q '^  FAIL  bound [0-9]* *0.5 ns' $(CROSSING_BAD)/summary.txt && grep -q ', 0 problems' $(CROSSING_BAD)/summary.txt \
	  && echo "crossing-report failed the bound cut to 0.5 ns, as it must" \
	  || { echo "crossing-report did not fail the cut bound alone"; exit 1; }
