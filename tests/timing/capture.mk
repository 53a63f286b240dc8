# Scan capture timing of each domain across both levels

.PHONY: capture-timing capture-timing-bad

CAPTURE_BUILD := build/verif/capture
CAPTURE_SDC := tests/timing/capture.sdc

# $(call capture_run,RUN_DIR,CORNER,ENABLES,EXTRA_ENVIRONMENT)
define capture_run
	@mkdir -p $(1)
	@corner=$(2); $(call flat_inputs,capture-timing,$(FLAT_CHANNEL_SPEFS),$(CAPTURE_SDC)); \
	echo "capture timing of enables $(3) at the $$corner corner, log in $(1)/$$corner.log"; \
	rm -f $(1)/$$corner.txt; \
	$(call flat_env,$(1)) CAPTURE_SDC=$(CAPTURE_SDC) CAPTURE_ENABLES="$(3)" CAPTURE_REPORT=$(1)/$$corner.txt $(4) \
	  $(call pnr_run,tests/timing/capture_timing.tcl,$(1)/$$corner.log) \
	  || { echo "capture-timing: the $$corner session failed"; tail -5 $(1)/$$corner.log; }
endef

# Setup at the slow corner and hold at the fast one, all six enables in each session
capture-timing:
	$(call capture_run,$(CAPTURE_BUILD),slow,0 1 2 3 4 5,)
	$(call capture_run,$(CAPTURE_BUILD),fast,0 1 2 3 4 5,)
	python3 tests/timing/capture_judge.py --setup slow=$(CAPTURE_BUILD)/slow.txt --hold fast=$(CAPTURE_BUILD)/fast.txt \
	  --label "$(FLAT_LABEL)" --summary $(CAPTURE_BUILD)/summary.txt

# Show the check failing for the cclk enable with the clock defined at the sclk port and every enable
# high, so that every domain captures
# It must fail on pins clocked outside cclk, with no problem reported, so that a crash does not count.
CAPTURE_BAD := $(CAPTURE_BUILD)/bad
capture-timing-bad:
	$(call capture_run,$(CAPTURE_BAD),fast,0,CAPTURE_SOURCE=sclk CAPTURE_BITS="0 1 2 3 4 5")
	@python3 tests/timing/capture_judge.py --enables 0 --setup fast=$(CAPTURE_BAD)/fast.txt --hold fast=$(CAPTURE_BAD)/fast.txt \
	  --summary $(CAPTURE_BAD)/summary.txt; status=$$?; \
	test $$status -ne 0 && grep -q '^FAIL  *0  *cclk ' $(CAPTURE_BAD)/summary.txt \
	  && grep -q 'is clocked$$' $(CAPTURE_BAD)/summary.txt && grep -q ', 0 problems' $(CAPTURE_BAD)/summary.txt \
	  && echo "capture-timing failed the clock at the sclk port on pins outside cclk, as it must" \
	  || { echo "capture-timing did not fail the clock at the sclk port"; exit 1; }
