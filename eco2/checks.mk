# Project checks on the spare levels

.PHONY: eco2-checks eco2-checks-bad eco2-scan-sim-channel eco2-scan-sim-top eco2-scan-sim-channel-bad \
	eco2-scan-sim-top-bad eco2-scan-capture-channel eco2-scan-capture-top eco2-scan-capture-channel-bad \
	eco2-scan-capture-top-bad eco2-xcheck eco2-xcheck-bad eco2-equiv-channel eco2-equiv-top eco2-equiv-channel-bad \
	eco2-equiv-top-bad eco2-flat-timing eco2-flat-timing-bad eco2-flat-timing-spare-bad eco2-scan-enable-timing \
	eco2-scan-enable-timing-bad eco2-scan-enable-timing-spare-bad eco2-capture-timing eco2-capture-timing-bad \
	eco2-capture-timing-spare-bad eco2-crossing-report eco2-hold-report eco2-hold-report-bad eco2-floorplan-channel \
	eco2-floorplan-top eco2-floorplan-bad eco2-floorplan-spare-bad

# No target here has a prerequisite, because the spare levels and release 1.1's patched RTL are only read.
# Spares join no chain, so the chain reports of release 1.0 stay valid at both levels.
ECO2_CHANNEL_DIR ?= build/eom_channel_eco2
ECO2_TOP_DIR ?= build/shaula_eom_eco2
ECO2_RTL_DIR ?= build/shaula_eom_eco1/src/rtl
ECO2_CHANNEL_CHAINS ?= build/eom_channel/logs/place.log
ECO2_TOP_CHAINS ?= build/shaula_eom/logs/place.log
ECO2_CHANNEL_VIEWS ?= $(ECO2_CHANNEL_DIR)/views
ECO2_BLOCK ?= eom_channel
ECO2_VERIF ?= build/verif_eco2
ECO2_LABEL = of $(ECO2_CHANNEL_DIR) and $(ECO2_TOP_DIR) at commit $(shell git rev-parse --short HEAD)

# Stop a check on a missing input: $(call eco2_inputs,CHECK,FILES)
eco2_inputs = @for input in $(2); do test -e $$input || { echo "$(1): missing input $$input"; exit 1; }; done

# Run every check in turn, each to its end, and the runs that must fail
ECO2_CHECKS := scan-sim-channel scan-sim-top scan-capture-channel scan-capture-top xcheck equiv-channel equiv-top \
	flat-timing hold-report crossing-report scan-enable-timing capture-timing floorplan-channel floorplan-top
ECO2_BAD_CHECKS := flat-timing-bad flat-timing-spare-bad scan-enable-timing-bad scan-enable-timing-spare-bad \
	capture-timing-bad capture-timing-spare-bad hold-report-bad floorplan-bad floorplan-spare-bad scan-sim-channel-bad \
	scan-sim-top-bad scan-capture-channel-bad scan-capture-top-bad xcheck-bad equiv-channel-bad equiv-top-bad

# $(call eco2_all,TITLE,CHECKS)
define eco2_all
	@failed=""; for check in $(2); do \
	  echo "eco2-$$check on $(ECO2_CHANNEL_DIR) and $(ECO2_TOP_DIR)"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory eco2-$$check || failed="$$failed $$check"; \
	  echo "eco2-$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) FAIL:$$failed"; exit 1; fi; \
	echo "$(1) PASS: $(words $(2)) runs on $(ECO2_CHANNEL_DIR) and $(ECO2_TOP_DIR)"
endef

eco2-checks:
	$(call eco2_all,ECO2 CHECKS,$(ECO2_CHECKS))

eco2-checks-bad:
	$(call eco2_all,ECO2 BAD INPUTS,$(ECO2_BAD_CHECKS))

# Scan shift through every chain of each routed level, the top over the spare channel
ECO2_SCAN_channel = LEVEL=channel SCAN_DB=$(ECO2_CHANNEL_DIR)/final.odb SCAN_CHAINS=$(ECO2_CHANNEL_CHAINS) \
	SCAN_BUILD=$(ECO2_VERIF)/scan/eom_channel
ECO2_SCAN_top = LEVEL=top SCAN_DB=$(ECO2_TOP_DIR)/final.odb SCAN_CHAINS=$(ECO2_TOP_CHAINS) \
	CHANNEL_DB=$(ECO2_CHANNEL_DIR)/final.odb CHANNEL_CHAINS=$(ECO2_CHANNEL_CHAINS) SCAN_BUILD=$(ECO2_VERIF)/scan/shaula_eom
ECO2_SCAN_INPUTS_channel = $(ECO2_CHANNEL_DIR)/final.odb $(ECO2_CHANNEL_CHAINS)
ECO2_SCAN_INPUTS_top = $(ECO2_TOP_DIR)/final.odb $(ECO2_TOP_CHAINS) $(ECO2_SCAN_INPUTS_channel)

# Level and base check of a scan target: eco2-scan-sim-top-bad is scan-sim-bad at the top
eco2_level = $(word 4,$(subst -, ,$(1)))
eco2_equiv_level = $(word 3,$(subst -, ,$(1)))
eco2_base = $(subst -$(call eco2_level,$(1)),,$(patsubst eco2-%,%,$(1)))

eco2-scan-sim-channel eco2-scan-sim-top eco2-scan-sim-channel-bad eco2-scan-sim-top-bad:
	$(call eco2_inputs,$@,$(ECO2_SCAN_INPUTS_$(call eco2_level,$@)))
	$(MAKE) --no-print-directory $(call eco2_base,$@) $(ECO2_SCAN_$(call eco2_level,$@))

# Capture by enable in each routed level
ECO2_SCAN_CAPTURE_channel = LEVEL=channel SCAN_CAP_DB=$(ECO2_CHANNEL_DIR)/final.odb SCAN_CAP_CHAINS=$(ECO2_CHANNEL_CHAINS) \
	SCAN_CAP_BUILD=$(ECO2_VERIF)/scan_capture/eom_channel
ECO2_SCAN_CAPTURE_top = LEVEL=top SCAN_CAP_DB=$(ECO2_TOP_DIR)/final.odb SCAN_CAP_CHAINS=$(ECO2_TOP_CHAINS) \
	SCAN_CAP_CHANNEL_DB=$(ECO2_CHANNEL_DIR)/final.odb SCAN_CAP_CHANNEL_CHAINS=$(ECO2_CHANNEL_CHAINS) \
	SCAN_CAP_BUILD=$(ECO2_VERIF)/scan_capture/shaula_eom

eco2-scan-capture-channel eco2-scan-capture-top eco2-scan-capture-channel-bad eco2-scan-capture-top-bad:
	$(call eco2_inputs,$@,$(ECO2_SCAN_INPUTS_$(call eco2_level,$@)))
	$(MAKE) --no-print-directory $(call eco2_base,$@) $(ECO2_SCAN_CAPTURE_$(call eco2_level,$@))

# Four-state reset check of release 1.2's RTL, which is release 1.1's, in both reset orders
ECO2_XCHECK := $(ECO2_VERIF)/xcheck

eco2-xcheck:
	$(call eco2_inputs,eco2-xcheck,$(ECO2_RTL_DIR)/shaula_eom.v)
	$(call xcheck_run,$(ECO2_RTL_DIR),$(ECO2_XCHECK)/good,all)
	$(call xcheck_run,$(ECO2_RTL_DIR),$(ECO2_XCHECK)/good,core)
	@for order in $(XCHECK_ORDERS); do \
	  test "$$(cat $(ECO2_XCHECK)/good/$$order.status)" = 0 && grep -q '^XCHECK PASS' $(ECO2_XCHECK)/good/$$order.log \
	    || { echo "eco2-xcheck failed with reset order $$order"; exit 1; }; \
	done

# Show the check failing on a copy of the RTL whose APB port leaves pready and pslverr out of reset
eco2-xcheck-bad:
	$(call eco2_inputs,eco2-xcheck-bad,$(ECO2_RTL_DIR)/shaula_eom.v)
	rm -rf $(ECO2_XCHECK)/bad && mkdir -p $(ECO2_XCHECK)/bad
	cp -r $(ECO2_RTL_DIR) $(ECO2_XCHECK)/bad/rtl
	patch -s -p1 -d $(ECO2_XCHECK)/bad < tests/xcheck/apb_ready_no_reset.patch
	$(call xcheck_run,$(ECO2_XCHECK)/bad/rtl,$(ECO2_XCHECK)/bad,all)
	@log=$(ECO2_XCHECK)/bad/all.log; \
	test "$$(cat $(ECO2_XCHECK)/bad/all.status)" != 0 && grep -q '^XCHECK FAIL: 2 outputs' $$log \
	  && grep -q 'ERROR.* pready is unknown' $$log && grep -q 'ERROR.* pslverr is unknown' $$log \
	  && echo "eco2-xcheck failed the RTL without the pready and pslverr reset, as it must" \
	  || { echo "eco2-xcheck did not fail the missing reset alone"; exit 1; }

# Equivalence of each spare level's routed netlist with its RTL, guided by its synthesis's stages
# The spares drive nothing, so the proofs are those of the base netlists, with no option added.
# The proof macro reads the level from DESIGN, BUILD and RTL, which are set here for these targets alone.
ECO2_EQUIV = $(shell mkdir -p $(ECO2_VERIF) && readlink -f $(ECO2_VERIF))

eco2-equiv-channel eco2-equiv-channel-bad: private DESIGN := eom_channel
eco2-equiv-channel eco2-equiv-channel-bad: private BUILD := build/eom_channel
eco2-equiv-channel eco2-equiv-channel-bad: private RTL = $(RTL_eom_channel)
eco2-equiv-channel eco2-equiv-channel-bad: private EQUIV_LIBS := $(filter-out $(BLOCK_LIBS),$(EQUIV_LIBS))

eco2-equiv-top eco2-equiv-top-bad: private DESIGN := shaula_eom
eco2-equiv-top eco2-equiv-top-bad: private BUILD := build/shaula_eom_eco1
eco2-equiv-top eco2-equiv-top-bad: private RTL = $(ECO2_RTL_DIR)/shaula_eom.v \
	$(sort $(wildcard $(ECO2_RTL_DIR)/eom_top_*.v)) $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(WRAPPERS))
eco2-equiv-top eco2-equiv-top-bad: private EQUIV_LIBS := $(filter-out $(BLOCK_LIBS),$(EQUIV_LIBS)) \
	$(ECO2_CHANNEL_VIEWS)/eom_channel_slow.lib

ECO2_EQUIV_NETLIST_channel = $(ECO2_CHANNEL_DIR)/final.v
ECO2_EQUIV_NETLIST_top = $(ECO2_TOP_DIR)/final.v

eco2-equiv-channel eco2-equiv-top:
	$(call eco2_inputs,$@,$(ECO2_EQUIV_NETLIST_$(call eco2_equiv_level,$@)) $(BUILD)/synth_stages $(RTL) $(EQUIV_LIBS))
	$(call equiv_check,$(ECO2_EQUIV)/$(patsubst eco2-%,%,$@),$(ECO2_EQUIV_NETLIST_$(call eco2_equiv_level,$@)))
	@test "$$(cat $(ECO2_EQUIV)/$(patsubst eco2-%,%,$@)/status)" = $(EQUIV_PASS) \
	  && echo "EQUIV PASS: $(ECO2_EQUIV_NETLIST_$(call eco2_equiv_level,$@))" \
	  || { echo "EQUIV FAIL: $(ECO2_EQUIV_NETLIST_$(call eco2_equiv_level,$@)) is not proven equal to its RTL"; exit 1; }

# Show the proof failing on a copy of each netlist with its first NAND gate turned into a NOR
# The first NAND of a written netlist is a start cell, since the spares were created last.
eco2-equiv-channel-bad eco2-equiv-top-bad:
	$(call eco2_inputs,$@,$(ECO2_EQUIV_NETLIST_$(call eco2_equiv_level,$@)) $(BUILD)/synth_stages $(RTL) $(EQUIV_LIBS))
	$(call equiv_check,$(ECO2_EQUIV)/$(patsubst eco2-%,%,$@),$(ECO2_EQUIV_NETLIST_$(call eco2_equiv_level,$@)),\
	  --change-gate sg13g2_nand2_1 sg13g2_nor2_1 --record $(ECO2_EQUIV)/$(patsubst eco2-%,%,$@)/changed)
	@run=$(ECO2_EQUIV)/$(patsubst eco2-%,%,$@); status=$$(cat $$run/status); instance=$$(cat $$run/changed); \
	case $$instance in spare_*) echo "the changed gate $$instance is a spare"; exit 1;; esac; \
	if [ $$status = $(EQUIV_DIFFERS) ]; then echo "equivalence found a difference in the netlist with $$instance changed, as it must"; \
	elif [ $$status != $(EQUIV_PASS) ] && $(call equiv_suspect,$$run/equiv.log,$$instance); then \
	  echo "equivalence failed the netlist with $$instance changed and blamed that gate, as it must"; \
	else echo "equivalence did not find the changed gate $$instance (status $$status)"; exit 1; fi

# Flat timing runs: the spare channel in all four places under the spare top
ECO2_FLAT_CHANNEL = FLAT_CHANNEL_NETLIST=$(ECO2_CHANNEL_DIR)/final.v
ECO2_FLAT_OTHERS = FLAT_CHANNEL_SPEF=$(ECO2_CHANNEL_DIR)/final_CORNER.spef FLAT_TOP_NETLIST=$(ECO2_TOP_DIR)/final.v \
	FLAT_TOP_SPEF=$(ECO2_TOP_DIR)/final_CORNER.spef FLAT_LABEL="$(ECO2_LABEL)"
ECO2_FLAT_INPUTS = $(ECO2_FLAT_CHANNEL) $(ECO2_FLAT_OTHERS)

eco2-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO2_VERIF)/flat $(ECO2_FLAT_INPUTS)

eco2-flat-timing-bad:
	$(MAKE) --no-print-directory flat-timing-bad FLAT_BUILD=$(ECO2_VERIF)/flat $(ECO2_FLAT_INPUTS)

eco2-scan-enable-timing:
	$(MAKE) --no-print-directory scan-enable-timing SCAN_ENABLE_BUILD=$(ECO2_VERIF)/scan_enable $(ECO2_FLAT_INPUTS)

eco2-scan-enable-timing-bad:
	$(MAKE) --no-print-directory scan-enable-timing-bad SCAN_ENABLE_BUILD=$(ECO2_VERIF)/scan_enable $(ECO2_FLAT_INPUTS)

eco2-capture-timing:
	$(MAKE) --no-print-directory capture-timing CAPTURE_BUILD=$(ECO2_VERIF)/capture $(ECO2_FLAT_INPUTS)

eco2-capture-timing-bad:
	$(MAKE) --no-print-directory capture-timing-bad CAPTURE_BUILD=$(ECO2_VERIF)/capture $(ECO2_FLAT_INPUTS)

# Show both timing checks judging a spare flop of the channel that is wired into the logic
# Flat timing gets a copy of the channel's netlist with the first spare flop's data pin on a register's
# output, so that flop is no spare and must be the one unclocked register of each channel. Scan-enable
# timing gets a copy with that flop's clock on a register's clock net, so its tied scan enable must be
# the one pin of each channel with no path from the test controls. The parasitics are not edited, so
# each copy also leaves the net that gained the pin unannotated, which is expected once a corner.
ECO2_FLAT_SPARE_BAD := $(ECO2_VERIF)/flat_spare_bad
ECO2_SCAN_ENABLE_SPARE_BAD := $(ECO2_VERIF)/scan_enable_spare_bad
eco2_channels = u_channel0/$(1), u_channel1/$(1), u_channel2/$(1), u_channel3/$(1)

# $(call eco2_spare_copy,RUN_DIR,PIN,ONTO)
define eco2_spare_copy
	$(call eco2_inputs,$@,$(ECO2_CHANNEL_DIR)/final.v)
	@rm -rf $(1) && mkdir -p $(1)
	python3 tests/timing/spare_bad.py move --master 'sg13g2_sdfrbpq_' --pin $(2) --onto $(3) \
	  $(ECO2_CHANNEL_DIR)/final.v $(1)/eom_channel.v | tee $(1)/copy.txt
endef

eco2-flat-timing-spare-bad:
	$(call eco2_spare_copy,$(ECO2_FLAT_SPARE_BAD),D,Q)
	-$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO2_FLAT_SPARE_BAD) \
	  FLAT_CHANNEL_NETLIST=$(ECO2_FLAT_SPARE_BAD)/eom_channel.v $(ECO2_FLAT_OTHERS)
	@spare=$$(sed -n 's/^spare //p' $(ECO2_FLAT_SPARE_BAD)/copy.txt); failed=""; \
	for mode in func shift; do \
	  summary=$(ECO2_FLAT_SPARE_BAD)/$$mode/summary.txt; \
	  test "$$(cat $(ECO2_FLAT_SPARE_BAD)/$$mode/status)" != 0 \
	    && grep -q 'FLAT TIMING FAIL: 0 targets missed, 4 problems' $$summary || failed="$$failed $$mode"; \
	  for corner in slow fast; do \
	    grep -q -F -x "FAIL     $$corner: register clock pins without a clock: 4.0 ($(call eco2_channels,$$spare))" $$summary \
	      && grep -q -F -x "FAIL     $$corner: loaded nets without parasitics: 1.0" $$summary || failed="$$failed $$mode"; \
	  done; \
	done; \
	if [ -z "$$failed" ]; then echo "flat-timing failed the wired spare flop $$spare as unclocked in every channel, as it must"; \
	else echo "flat-timing did not fail the wired spare flop $$spare alone in mode$$failed"; exit 1; fi

eco2-scan-enable-timing-spare-bad:
	$(call eco2_spare_copy,$(ECO2_SCAN_ENABLE_SPARE_BAD),CLK,CLK)
	-$(MAKE) --no-print-directory scan-enable-timing SCAN_ENABLE_BUILD=$(ECO2_SCAN_ENABLE_SPARE_BAD) \
	  FLAT_CHANNEL_NETLIST=$(ECO2_SCAN_ENABLE_SPARE_BAD)/eom_channel.v $(ECO2_FLAT_OTHERS)
	@spare=$$(sed -n 's/^spare //p' $(ECO2_SCAN_ENABLE_SPARE_BAD)/copy.txt); \
	summary=$(ECO2_SCAN_ENABLE_SPARE_BAD)/summary.txt; \
	planted=$$(grep -c -E "^PROBLEM  (slow|fast): no (setup|hold) path from the test controls to u_channel[0-3]/$$spare/SCE \(scan_enable_(rise|fall)\)$$" $$summary); \
	test "$$(cat $(ECO2_SCAN_ENABLE_SPARE_BAD)/status)" != 0 && [ "$$planted" = 16 ] \
	  && grep -q 'SCAN ENABLE TIMING FAIL: 0 checks missed, 18 problems' $$summary \
	  && test "$$(grep -c -E '^PROBLEM  (slow|fast): loaded nets without parasitics: 1$$' $$summary)" = 2 \
	  && echo "scan-enable-timing failed the clocked spare flop $$spare on its tied scan enable in every channel, as it must" \
	  || { echo "scan-enable-timing did not fail the clocked spare flop $$spare alone ($$planted of 16 problems)"; exit 1; }

# Capture timing gets the flat timing's copy, in which the wired spare flop's tied clock must be the one
# clock pin of each channel with no functional domain
ECO2_CAPTURE_SPARE_BAD := $(ECO2_VERIF)/capture_spare_bad

eco2-capture-timing-spare-bad:
	$(call eco2_spare_copy,$(ECO2_CAPTURE_SPARE_BAD),D,Q)
	-$(MAKE) --no-print-directory capture-timing CAPTURE_BUILD=$(ECO2_CAPTURE_SPARE_BAD) \
	  FLAT_CHANNEL_NETLIST=$(ECO2_CAPTURE_SPARE_BAD)/eom_channel.v $(ECO2_FLAT_OTHERS)
	@spare=$$(sed -n 's/^spare //p' $(ECO2_CAPTURE_SPARE_BAD)/copy.txt); \
	summary=$(ECO2_CAPTURE_SPARE_BAD)/summary.txt; failed=""; \
	grep -q 'CAPTURE TIMING FAIL: 0 enable checks failed, 4 problems' $$summary || failed="$$failed verdict"; \
	for corner in slow fast; do \
	  grep -q -F -x "PROBLEM  $$corner: clock pins without one functional clock: 4 ($(call eco2_channels,$$spare/CLK))" $$summary \
	    && grep -q -F -x "PROBLEM  $$corner: loaded nets without parasitics" $$summary || failed="$$failed $$corner"; \
	done; \
	if [ -z "$$failed" ]; then echo "capture-timing failed the wired spare flop $$spare as a clock pin with no domain in every channel, as it must"; \
	else echo "capture-timing did not fail the wired spare flop $$spare alone ($$failed)"; exit 1; fi

# Crossing bounds of each spare level, on its own routed database
ECO2_CROSSING := $(ECO2_VERIF)/crossings
eco2_level_dir = $(if $(filter $(HOLD_TOP),$(1)),$(ECO2_TOP_DIR),$(ECO2_CHANNEL_DIR))

# $(call eco2_crossing_run,LEVEL,MODE,CORNER)
define eco2_crossing_run
	CORNER=$(3) DESIGN=$(1) BUILD=$(ECO2_CROSSING) FLOW_DIR=flow CROSSING_MODE=$(2) \
	  CROSSING_DB=$(call eco2_level_dir,$(1))/final.odb CROSSING_SPEF=$(call eco2_level_dir,$(1))/final_$(3).spef \
	  CROSSING_SDC=constraints/$(1)_$(2).sdc CROSSING_REPORT=$(ECO2_CROSSING)/$(1)_$(2)_$(3).txt \
	  $(call pnr_run,tests/timing/crossing_bounds.tcl,$(ECO2_CROSSING)/$(1)_$(2)_$(3).log) \
	  || { echo "eco2-crossing-report: the session of $(1) $(2) $(3) failed"; tail -5 $(ECO2_CROSSING)/$(1)_$(2)_$(3).log; }
endef

ECO2_CROSSING_INPUTS = $(foreach level,$(CROSSING_LEVELS),\
	$(addprefix $(call eco2_level_dir,$(level))/,final.odb final_slow.spef final_fast.spef))

eco2-crossing-report:
	$(call eco2_inputs,eco2-crossing-report,$(ECO2_CROSSING_INPUTS))
	@mkdir -p $(ECO2_CROSSING)
	@rm -f $(ECO2_CROSSING)/*.txt
	@$(foreach level,$(CROSSING_LEVELS),$(foreach mode,$(CROSSING_MODES),$(foreach corner,$(CROSSING_CORNERS),\
	  echo "crossing bounds of $(level) in $(mode) mode at the $(corner) corner, from $(call eco2_level_dir,$(level))"; \
	  $(call eco2_crossing_run,$(level),$(mode),$(corner));)))
	python3 tests/timing/crossing_judge.py --summary $(ECO2_CROSSING)/summary.txt \
	  $(foreach level,$(CROSSING_LEVELS),$(foreach mode,$(CROSSING_MODES),$(foreach corner,$(CROSSING_CORNERS),$(ECO2_CROSSING)/$(level)_$(mode)_$(corner).txt)))

# Hold report with each level's spare stages after its own, and the top's after release 1.1's
# The spare levels add no hold cell, and their unused spare delay cells are set aside by the walk.
ECO2_HOLD := $(ECO2_VERIF)/hold
ECO2_HOLD_WALKS := $(ECO2_HOLD)/walk
ECO2_CHANNEL_STAGES ?= spares route final
ECO2_TOP_STAGES ?= spares route final
ECO2_STAGE_TAG ?= eco2
ECO2_HOLD_CELLS := $(ECO1_HOLD_CELLS)
ECO2_HOLD_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- tests/timing/hold* tests/timing/spare* \
	eco2/checks.mk),-modified)
ECO2_BASE_eom_channel ?= build/eom_channel
ECO2_BASE_shaula_eom ?= build/shaula_eom
ECO2_HOLD_INPUTS := $(foreach level,$(HOLD_LEVELS),$(foreach stage,$(HOLD_STAGES),$(ECO2_BASE_$(level))/$(stage).odb)) \
	$(foreach stage,$(ECO1_HOLD_STAGES),$(ECO1_DB_DIR)/$(stage).odb) \
	$(foreach stage,$(ECO2_CHANNEL_STAGES),$(ECO2_CHANNEL_DIR)/$(stage).odb) \
	$(foreach stage,$(ECO2_TOP_STAGES),$(ECO2_TOP_DIR)/$(stage).odb) \
	$(addprefix $(ECO2_CHANNEL_VIEWS)/,eom_channel.lef eom_channel_slow.lib eom_channel_fast.lib)

# $(call eco2_hold_session,SCRIPT,LEVEL,DATABASE,MODE,OUTPUT,LOG)
eco2_hold_session = HOLD_EXTRA_NAMES='^$(ECO2_HOLD_CELLS)$$' CHANNEL_VIEWS=$(ECO2_CHANNEL_VIEWS) \
	$(call hold_session,$(1),$(2),$(3),$(4),$(5),$(6))

# List the buffers and delay cells of every stage of release 1.0 (or of the levels named in ECO2_BASE_*),
# of release 1.1's top and of both spare levels, and walk both spare databases
define eco2_hold_walks
	$(call eco2_inputs,eco2-hold-report,$(ECO2_HOLD_INPUTS))
	@mkdir -p $(ECO2_HOLD_WALKS)
	@$(foreach level,$(HOLD_LEVELS),echo "listing the buffers and delay cells of each stage of $(level) in $(ECO2_BASE_$(level))"; \
	  for stage in $(HOLD_STAGES); do \
	    $(call hold_session,tests/timing/hold_walk.tcl,$(level),$(ECO2_BASE_$(level))/$${stage}.odb,list,$(ECO2_HOLD_WALKS)/$(level)_$${stage}.tsv,$(ECO2_HOLD_WALKS)/$(level)_$${stage}.log); \
	  done;)
	@echo "listing the buffers and delay cells of each ECO stage in $(ECO1_DB_DIR)"
	@for stage in $(ECO1_HOLD_STAGES); do \
	  $(call eco1_hold_session,tests/timing/hold_walk.tcl,$(ECO1_DB_DIR)/$${stage}.odb,list,$(ECO2_HOLD_WALKS)/eco1_$${stage}.tsv,$(ECO2_HOLD_WALKS)/eco1_$${stage}.log); \
	done
	@echo "listing the buffers and delay cells of each spare stage in $(ECO2_CHANNEL_DIR) and $(ECO2_TOP_DIR)"
	@for stage in $(ECO2_CHANNEL_STAGES); do \
	  $(call eco2_hold_session,tests/timing/hold_walk.tcl,$(HOLD_BLOCK),$(ECO2_CHANNEL_DIR)/$${stage}.odb,list,$(ECO2_HOLD_WALKS)/eco2_channel_$${stage}.tsv,$(ECO2_HOLD_WALKS)/eco2_channel_$${stage}.log); \
	done
	@for stage in $(ECO2_TOP_STAGES); do \
	  $(call eco2_hold_session,tests/timing/hold_walk.tcl,$(HOLD_TOP),$(ECO2_TOP_DIR)/$${stage}.odb,list,$(ECO2_HOLD_WALKS)/eco2_top_$${stage}.tsv,$(ECO2_HOLD_WALKS)/eco2_top_$${stage}.log); \
	done
	@echo "walking the hold cells of the spare channel"
	@$(call eco2_hold_session,tests/timing/hold_walk.tcl,$(HOLD_BLOCK),$(ECO2_CHANNEL_DIR)/final.odb,walk,$(ECO2_HOLD_WALKS)/$(HOLD_BLOCK)_walk.tsv,$(ECO2_HOLD_WALKS)/$(HOLD_BLOCK)_walk.log)
	@echo "walking the hold cells of the spare top"
	@$(call eco2_hold_session,tests/timing/hold_walk.tcl,$(HOLD_TOP),$(ECO2_TOP_DIR)/final.odb,walk,$(ECO2_HOLD_WALKS)/$(HOLD_TOP)_walk.tsv,$(ECO2_HOLD_WALKS)/$(HOLD_TOP)_walk.log)
endef

# $(call eco2_hold_tables,CHANNEL_WALK,REPORT,CSV)
eco2_hold_tables = python3 tests/timing/hold_report.py --walk $(HOLD_BLOCK) $(1) \
	--walk $(HOLD_TOP) $(ECO2_HOLD_WALKS)/$(HOLD_TOP)_walk.tsv \
	$(foreach level,$(HOLD_LEVELS),$(foreach stage,$(HOLD_STAGES),--stage $(level) $(stage) $(ECO2_HOLD_WALKS)/$(level)_$(stage).tsv)) \
	$(foreach stage,$(ECO1_HOLD_STAGES),--eco-stage $(HOLD_TOP) eco1_$(stage) $(ECO2_HOLD_WALKS)/eco1_$(stage).tsv) \
	$(foreach stage,$(ECO2_CHANNEL_STAGES),--eco-stage $(HOLD_BLOCK) $(ECO2_STAGE_TAG)_$(stage) $(ECO2_HOLD_WALKS)/eco2_channel_$(stage).tsv) \
	$(foreach stage,$(ECO2_TOP_STAGES),--eco-stage $(HOLD_TOP) $(ECO2_STAGE_TAG)_$(stage) $(ECO2_HOLD_WALKS)/eco2_top_$(stage).tsv) \
	--hold-names 'hold\d+|$(ECO2_HOLD_CELLS)' --port-cells '$(ECO2_HOLD_CELLS)' \
	--top $(HOLD_TOP) --block $(HOLD_BLOCK) --placements 4 --commit $(ECO2_HOLD_COMMIT) --report $(2) --csv $(3)

eco2-hold-report:
	@rm -f $(ECO2_HOLD)/hold_report.txt $(ECO2_HOLD)/hold_cells.csv
	$(eco2_hold_walks)
	$(call eco2_hold_tables,$(ECO2_HOLD_WALKS)/$(HOLD_BLOCK)_walk.tsv,$(ECO2_HOLD)/hold_report.txt,$(ECO2_HOLD)/hold_cells.csv)

# Show the report failing on three copies of the spare channel
# Release 1.0's two: 500 extra delay cells named as hold cells break the channel's 2%, and a hold-named
# buffer that drives nothing is unclassified. The third has the first unused spare delay cell's input on
# a register output and its own output open: it is then no spare, and must be the one unclassified cell.
ECO2_HOLD_BAD := $(ECO2_HOLD)/bad

# $(call eco2_hold_bad_run,KIND)
define eco2_hold_bad_run
	@echo "writing the $(1) copy of $(ECO2_CHANNEL_DIR)/final.odb"
	@HOLD_BAD=$(1) HOLD_EXTRA=$(HOLD_BAD_EXTRA) HOLD_BAD_DB=$(ECO2_HOLD_BAD)/$(1).odb \
	  $(call hold_session,tests/timing/hold_bad.tcl,$(HOLD_BLOCK),$(ECO2_CHANNEL_DIR)/final.odb,bad,-,$(ECO2_HOLD_BAD)/$(1)_copy.log)
	@grep -E '^\[[0-9:]+\] (added|moved) ' $(ECO2_HOLD_BAD)/$(1)_copy.log
	@echo "walking the hold cells of the $(1) copy"
	@$(call eco2_hold_session,tests/timing/hold_walk.tcl,$(HOLD_BLOCK),$(ECO2_HOLD_BAD)/$(1).odb,walk,$(ECO2_HOLD_BAD)/$(1)_walk.tsv,$(ECO2_HOLD_BAD)/$(1)_walk.log)
	@$(call eco2_hold_tables,$(ECO2_HOLD_BAD)/$(1)_walk.tsv,$(ECO2_HOLD_BAD)/$(1)_report.txt,$(ECO2_HOLD_BAD)/$(1)_cells.csv) \
	  > $(ECO2_HOLD_BAD)/$(1).out; echo $$? > $(ECO2_HOLD_BAD)/$(1).status; \
	  grep -e '^FAIL' -e '^HOLD' -e 'unused spares' $(ECO2_HOLD_BAD)/$(1).out || tail -5 $(ECO2_HOLD_BAD)/$(1).out
endef

eco2-hold-report-bad:
	$(eco2_hold_walks)
	@rm -rf $(ECO2_HOLD_BAD) && mkdir -p $(ECO2_HOLD_BAD)
	$(call eco2_hold_bad_run,budget)
	@report=$(ECO2_HOLD_BAD)/budget_report.txt; \
	test "$$(cat $(ECO2_HOLD_BAD)/budget.status)" = 1 && grep -q '^HOLD FAIL' $$report \
	  && grep -q '^FAIL $(HOLD_BLOCK): hold cells take' $$report \
	  && ! grep -q -e 'unclassified' -e '^FAIL $(HOLD_TOP):' $$report \
	  && echo "eco2-hold-report failed the spare channel with $(HOLD_BAD_EXTRA) extra hold cells on its budget, as it must" \
	  || { echo "eco2-hold-report did not fail the spare channel's budget alone"; exit 1; }
	$(call eco2_hold_bad_run,loose)
	@report=$(ECO2_HOLD_BAD)/loose_report.txt; \
	test "$$(cat $(ECO2_HOLD_BAD)/loose.status)" = 1 && grep -q '^HOLD FAIL' $$report \
	  && test "$$(grep -c '^FAIL' $$report)" = 1 \
	  && grep -q '^FAIL $(HOLD_BLOCK): unclassified cell hold[0-9]* (no sink)' $$report \
	  && echo "eco2-hold-report failed the hold cell that drives nothing as unclassified, as it must" \
	  || { echo "eco2-hold-report did not fail the loose hold cell alone"; exit 1; }
	$(call eco2_hold_bad_run,spare)
	@report=$(ECO2_HOLD_BAD)/spare_report.txt; \
	spare=$$(sed -n 's/.*moved \(spare_[^ ]*\) input from .*/\1/p' $(ECO2_HOLD_BAD)/spare_copy.log); \
	test -n "$$spare" && test "$$(cat $(ECO2_HOLD_BAD)/spare.status)" = 1 && grep -q '^HOLD FAIL' $$report \
	  && test "$$(grep -c '^FAIL' $$report)" = 1 \
	  && grep -q -F -x "FAIL $(HOLD_BLOCK): unclassified cell $$spare (no sink)" $$report \
	  && echo "eco2-hold-report failed the wired spare delay cell $$spare as a delay cell with no sink, as it must" \
	  || { echo "eco2-hold-report did not fail the wired spare delay cell $$spare alone"; exit 1; }

# Floorplan and scan check of the spare channel's routed DEF, and the scan rules alone at the top
ECO2_FLOORPLAN := $(ECO2_VERIF)/floorplan
ECO2_FLOORPLAN_CHECK = python3 flow/check_floorplan.py --level eom_channel --flow flow/eom_channel

eco2-floorplan-channel:
	$(call eco2_inputs,$@,$(ECO2_CHANNEL_DIR)/final.def)
	@mkdir -p $(ECO2_FLOORPLAN)
	$(ECO2_FLOORPLAN_CHECK) --def $(ECO2_CHANNEL_DIR)/final.def | tee $(ECO2_FLOORPLAN)/eom_channel.txt

eco2-floorplan-top:
	$(call eco2_inputs,$@,$(ECO2_TOP_DIR)/final.def)
	@mkdir -p $(ECO2_FLOORPLAN)
	python3 flow/check_floorplan.py --level shaula_eom --flow flow/shaula_eom --scan-only --block $(ECO2_BLOCK) \
	  --def $(ECO2_TOP_DIR)/final.def | tee $(ECO2_FLOORPLAN)/shaula_eom.txt

# Show the check failing on a copy of the spare channel's DEF with one SRAM turned to face south
eco2-floorplan-bad:
	$(call eco2_inputs,$@,$(ECO2_CHANNEL_DIR)/final.def)
	@mkdir -p $(ECO2_FLOORPLAN)/bad
	sed -E '0,/(RM_IHPSG13_2P_256x32_c2_bm_bist .*\) )FS/s//\1N/' $(ECO2_CHANNEL_DIR)/final.def > $(ECO2_FLOORPLAN)/bad/sram.def
	@$(ECO2_FLOORPLAN_CHECK) --def $(ECO2_FLOORPLAN)/bad/sram.def > $(ECO2_FLOORPLAN)/bad/sram.txt; status=$$?; \
	test $$status != 0 && grep -q -E '^FAIL \S+ faces north \(N\)$$' $(ECO2_FLOORPLAN)/bad/sram.txt \
	  && echo "the floorplan check failed the spare channel with an SRAM facing south, as it must" \
	  || { echo "the floorplan check did not fail the SRAM facing south"; exit 1; }

# Show the check failing on a copy of the spare channel's DEF in which the first spare flop's output
# drives a register's data pin: that flop is no spare, and must be the one scan flop in no chain.
eco2-floorplan-spare-bad:
	$(call eco2_inputs,$@,$(ECO2_CHANNEL_DIR)/final.def)
	@mkdir -p $(ECO2_FLOORPLAN)/bad
	python3 tests/timing/spare_bad.py load --master 'sg13g2_sdfrbpq_' --pin Q --load-pin D \
	  $(ECO2_CHANNEL_DIR)/final.def $(ECO2_FLOORPLAN)/bad/spare.def | tee $(ECO2_FLOORPLAN)/bad/spare_copy.txt
	@$(ECO2_FLOORPLAN_CHECK) --def $(ECO2_FLOORPLAN)/bad/spare.def > $(ECO2_FLOORPLAN)/bad/spare.txt; status=$$?; \
	chained=$$(sed -n 's/^FAIL every scan flop is in a chain (\([0-9]*\) of \([0-9]*\))$$/\1 \2/p' $(ECO2_FLOORPLAN)/bad/spare.txt); \
	set -- $$chained; \
	test $$status != 0 && test "$$(grep -c '^FAIL' $(ECO2_FLOORPLAN)/bad/spare.txt)" = 1 && [ -n "$$2" ] && [ $$2 = $$(( $$1 + 1 )) ] \
	  && echo "the floorplan check failed the loaded spare flop as a scan flop in no chain ($$1 of $$2), as it must" \
	  || { echo "the floorplan check did not fail the loaded spare flop alone"; exit 1; }
