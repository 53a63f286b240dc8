# Scan enable timing across both levels

.PHONY: scan-enable-timing scan-enable-timing-bad

SCAN_ENABLE_BUILD := build/verif/scan_enable
SCAN_ENABLE_SDC := tests/timing/scan_enable.sdc

# scan_en and scan_cap_en change 10 ns after sclk's fall, which is 30 ns after its rise
SCAN_ENABLE_DELAY := 10.0

# $(call scan_enable_run,RUN_DIR,CORNERS,DELAY)
define scan_enable_run
	@mkdir -p $(1)
	@failed=""; for corner in $(2); do \
	  $(call flat_inputs,scan-enable-timing,$(FLAT_CHANNEL_SPEFS),$(SCAN_ENABLE_SDC)); \
	  echo "scan enable timing at the $$corner corner, change $(3) ns after the fall, log in $(1)/$$corner.log"; \
	  rm -f $(1)/$$corner.txt; \
	  $(call flat_env,$(1)) SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_DELAY=$(3) SCAN_ENABLE_REPORT=$(1)/$$corner.txt \
	  $(call pnr_run,tests/timing/scan_enable_timing.tcl,$(1)/$$corner.log) \
	    || { failed="$$failed $$corner"; echo "scan-enable-timing: the $$corner session failed"; tail -5 $(1)/$$corner.log; }; \
	done; \
	python3 tests/timing/scan_enable_judge.py --delay $(3) --label "$(FLAT_LABEL)" --summary $(1)/summary.txt \
	  $(foreach corner,$(2),$(corner)=$(1)/$(corner).txt); status=$$?; \
	if [ -n "$$failed" ]; then echo "SCAN ENABLE TIMING FAIL: sessions failed at$$failed"; status=1; fi; \
	echo $$status > $(1)/status
endef

# Setup and hold at both corners, each in a session of its own
scan-enable-timing:
	$(call scan_enable_run,$(SCAN_ENABLE_BUILD),slow fast,$(SCAN_ENABLE_DELAY))
	@test "$$(cat $(SCAN_ENABLE_BUILD)/status)" = 0

# Show the check failing with the change placed 5 ns after sclk's rise (15 ns before its fall)
# The falling-edge flops at the heads of the chains then lose scan_en before their last shift edge,
# so their hold must fail, with no problem reported, so that a crash does not count.
SCAN_ENABLE_BAD := $(SCAN_ENABLE_BUILD)/bad
scan-enable-timing-bad:
	$(call scan_enable_run,$(SCAN_ENABLE_BAD),fast,-15.0)
	@summary=$(SCAN_ENABLE_BAD)/summary.txt; \
	test "$$(cat $(SCAN_ENABLE_BAD)/status)" != 0 && grep -q '^FAIL  *scan_enable_fall ' $$summary \
	  && grep -q 'FAIL: [0-9]* checks missed, 0 problems' $$summary \
	  && echo "scan-enable-timing failed the change 5 ns after the rise at the falling-edge flops, as it must" \
	  || { echo "scan-enable-timing did not fail the early change at the falling-edge flops"; exit 1; }
