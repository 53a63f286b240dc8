# Flat clock timing of both levels

.PHONY: flat-timing flat-timing-bad

FLAT_BUILD := build/verif/flat
FLAT_CHANNEL_NETLIST := build/eom_channel/final.v
FLAT_CHANNEL_SPEF := build/eom_channel/final.spef
FLAT_TOP_NETLIST := build/shaula_eom/final.v
FLAT_TOP_SPEF := build/shaula_eom/final.spef
FLAT_TOP_SDC := constraints/shaula_eom_func.sdc
FLAT_SDC := tests/timing/flat_clocks.sdc
FLAT_CHANNEL_SPEFS := $(FLAT_CHANNEL_SPEF) $(FLAT_CHANNEL_SPEF) $(FLAT_CHANNEL_SPEF) $(FLAT_CHANNEL_SPEF)
FLAT_LABEL = at commit $(shell git rev-parse --short HEAD)

# Time every corner in a session of its own, because a session with several corners loaded mixes
# their latencies on generated clocks.
# $(call flat_run,RUN_DIR,CORNERS,CHANNEL_SPEFS)
define flat_run
	@for input in $(FLAT_CHANNEL_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(3) $(FLAT_TOP_SDC) $(FLAT_SDC); do \
	  test -f $$input || { echo "flat-timing: missing input $$input"; exit 1; }; \
	done
	@mkdir -p $(1)
	@failed=""; for corner in $(2); do \
	  echo "flat timing at the $$corner corner, log in $(1)/$$corner.log"; \
	  rm -f $(1)/$$corner.txt; \
	  CORNER=$$corner DESIGN=shaula_eom BUILD=$(1) FLOW_DIR=flow \
	  CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) CHANNEL_SPEFS="$(3)" TOP_SDC=$(FLAT_TOP_SDC) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_REPORT=$(1)/$$corner.txt $(call pnr_run,tests/timing/flat_timing.tcl,$(1)/$$corner.log) \
	    || { failed="$$failed $$corner"; echo "flat-timing: the $$corner session failed"; tail -5 $(1)/$$corner.log; }; \
	done; \
	python3 tests/timing/flat_judge.py --judged slow=$(1)/slow.txt $(foreach corner,$(filter-out slow,$(2)),--reported $(corner)=$(1)/$(corner).txt) \
	  --label "$(FLAT_LABEL)" --summary $(1)/summary.txt; status=$$?; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL: sessions failed at$$failed"; status=1; fi; \
	echo $$status > $(1)/status
endef

flat-timing:
	$(call flat_run,$(FLAT_BUILD),slow fast,$(FLAT_CHANNEL_SPEFS))
	@test "$$(cat $(FLAT_BUILD)/status)" = 0

# Show the check failing on a copy of the channel's parasitics with the rxclk tree's wire capacitance
# tripled, read into u_channel2 alone
# It must fail rxclk2 insertion and nothing else that the copy cannot touch, so that a crash or a
# missing figure does not count.
FLAT_BAD := $(FLAT_BUILD)/bad
FLAT_BAD_SPEF := $(FLAT_BAD)/eom_channel_heavy_rxclk.spef

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	python3 tests/timing/flat_bad.py --netlist $(FLAT_CHANNEL_NETLIST) --root-instance u_rxclk_mux.u_cell --factor 3 \
	  $(FLAT_CHANNEL_SPEF) $(FLAT_BAD_SPEF)
	$(call flat_run,$(FLAT_BAD),slow,$(FLAT_CHANNEL_SPEF) $(FLAT_CHANNEL_SPEF) $(FLAT_BAD_SPEF) $(FLAT_CHANNEL_SPEF))
	@summary=$(FLAT_BAD)/summary.txt; \
	test "$$(cat $(FLAT_BAD)/status)" != 0 && grep -q '^FAIL  *rxclk2 insertion' $$summary \
	  && grep -q 'FAIL: [0-9]* targets missed, 0 problems' $$summary \
	  && test "$$(grep -c -E '^PASS +(rxclk[013] |cclk |pclk )' $$summary)" = 9 \
	  && echo "flat-timing failed rxclk2 insertion on the channel copy with heavier rxclk wires, as it must" \
	  || { echo "flat-timing did not fail rxclk2 insertion alone on the bad channel copy"; exit 1; }
