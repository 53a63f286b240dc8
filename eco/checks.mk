# Project checks on the ECO database

.PHONY: eco1-checks eco1-checks-bad eco1-scan-sim eco1-scan-sim-bad eco1-scan-capture eco1-scan-capture-bad \
	eco1-xcheck eco1-xcheck-bad eco1-equiv eco1-equiv-bad eco1-flat-timing eco1-hold-report eco1-hold-report-bad \
	eco1-crossing-report eco1-scan-enable-timing eco1-capture-timing eco1-survivor-proofs eco1-survivor-proofs-bad

# No target here has a prerequisite, because the ECO's layout and patched RTL are only read.
# The ECO adds and removes no flop and keeps the chains, and the top's chain report of release 1.0 stays valid.
ECO1_DB_DIR ?= build/shaula_eom_eco1
ECO1_RTL_DIR ?= build/shaula_eom_eco1/src/rtl
ECO1_CHAINS ?= build/shaula_eom/logs/place.log
ECO1_VERIF ?= build/verif_eco1
ECO1_LABEL = of $(ECO1_DB_DIR) at commit $(shell git rev-parse --short HEAD)

# Stop a check on a missing ECO input: $(call eco1_inputs,CHECK,FILES)
eco1_inputs = @for input in $(2); do test -e $$input || { echo "$(1): missing input $$input"; exit 1; }; done

# Run every check in turn, each to its end, and the runs that must fail
ECO1_CHECKS := scan-sim scan-capture xcheck equiv flat-timing hold-report crossing-report scan-enable-timing \
	capture-timing
ECO1_BAD_CHECKS := scan-sim-bad scan-capture-bad xcheck-bad equiv-bad hold-report-bad

# $(call eco1_all,TITLE,CHECKS)
define eco1_all
	@failed=""; for check in $(2); do \
	  echo "eco1-$$check on $(ECO1_DB_DIR)"; \
	  $(MAKE) --no-print-directory eco1-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) FAIL:$$failed"; exit 1; fi; \
	echo "$(1) PASS: $(words $(2)) runs on $(ECO1_DB_DIR)"
endef

eco1-checks:
	$(call eco1_all,ECO1 CHECKS,$(ECO1_CHECKS))

eco1-checks-bad:
	$(call eco1_all,ECO1 BAD INPUTS,$(ECO1_BAD_CHECKS))

# Scan shift through every chain of the routed ECO top, channels from their placed databases
ECO1_SCAN = LEVEL=top SCAN_DB=$(ECO1_DB_DIR)/final.odb SCAN_CHAINS=$(ECO1_CHAINS) SCAN_BUILD=$(ECO1_VERIF)/scan/shaula_eom

eco1-scan-sim eco1-scan-sim-bad:
	$(call eco1_inputs,$@,$(ECO1_DB_DIR)/final.odb $(ECO1_CHAINS))
	$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_SCAN)

# Capture by enable in the routed ECO top
ECO1_SCAN_CAPTURE = LEVEL=top SCAN_CAP_DB=$(ECO1_DB_DIR)/final.odb SCAN_CAP_CHAINS=$(ECO1_CHAINS) \
	SCAN_CAP_BUILD=$(ECO1_VERIF)/scan_capture/shaula_eom

eco1-scan-capture eco1-scan-capture-bad:
	$(call eco1_inputs,$@,$(ECO1_DB_DIR)/final.odb $(ECO1_CHAINS))
	$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_SCAN_CAPTURE)

# Four-state reset check of the patched RTL, in both reset orders
ECO1_XCHECK := $(ECO1_VERIF)/xcheck

eco1-xcheck:
	$(call eco1_inputs,eco1-xcheck,$(ECO1_RTL_DIR)/shaula_eom.v)
	$(call xcheck_run,$(ECO1_RTL_DIR),$(ECO1_XCHECK)/good,all)
	$(call xcheck_run,$(ECO1_RTL_DIR),$(ECO1_XCHECK)/good,core)
	@for order in $(XCHECK_ORDERS); do \
	  test "$$(cat $(ECO1_XCHECK)/good/$$order.status)" = 0 && grep -q '^XCHECK PASS' $(ECO1_XCHECK)/good/$$order.log \
	    || { echo "eco1-xcheck failed with reset order $$order"; exit 1; }; \
	done

# Show the check failing on a copy of the patched RTL whose APB port leaves pready and pslverr out of reset
eco1-xcheck-bad:
	$(call eco1_inputs,eco1-xcheck-bad,$(ECO1_RTL_DIR)/shaula_eom.v)
	rm -rf $(ECO1_XCHECK)/bad && mkdir -p $(ECO1_XCHECK)/bad
	cp -r $(ECO1_RTL_DIR) $(ECO1_XCHECK)/bad/rtl
	patch -s -p1 -d $(ECO1_XCHECK)/bad < tests/xcheck/apb_ready_no_reset.patch
	$(call xcheck_run,$(ECO1_XCHECK)/bad/rtl,$(ECO1_XCHECK)/bad,all)
	@log=$(ECO1_XCHECK)/bad/all.log; \
	test "$$(cat $(ECO1_XCHECK)/bad/all.status)" != 0 && grep -q '^XCHECK FAIL: 2 outputs' $$log \
	  && grep -q 'ERROR.* pready is unknown' $$log && grep -q 'ERROR.* pslverr is unknown' $$log \
	  && echo "eco1-xcheck failed the patched RTL without the pready and pslverr reset, as it must" \
	  || { echo "eco1-xcheck did not fail the missing reset alone"; exit 1; }

# Equivalence of the ECO netlist with the patched RTL, guided by the patched synthesis's stages
# The proof macro reads the level from DESIGN, BUILD and RTL, which are set here for these targets alone.
# The channel's timing view joins the libraries whatever LEVEL this make was started with.
ECO1_EQUIV = $(shell mkdir -p $(ECO1_VERIF) && readlink -f $(ECO1_VERIF))

eco1-equiv eco1-equiv-bad: private DESIGN := shaula_eom
eco1-equiv eco1-equiv-bad: private BUILD := $(ECO1_DB_DIR)
eco1-equiv eco1-equiv-bad: private RTL = $(ECO1_RTL_DIR)/shaula_eom.v \
	$(sort $(wildcard $(ECO1_RTL_DIR)/eom_top_*.v)) $(patsubst rtl/%,$(ECO1_RTL_DIR)/%,$(WRAPPERS))
eco1-equiv eco1-equiv-bad: private EQUIV_LIBS := $(filter-out $(BLOCK_LIBS),$(EQUIV_LIBS)) $(BLOCK_LIBS_shaula_eom)

eco1-equiv:
	$(call eco1_inputs,eco1-equiv,$(ECO1_DB_DIR)/final.v $(ECO1_DB_DIR)/synth_stages $(RTL) $(EQUIV_LIBS))
	$(call equiv_check,$(ECO1_EQUIV)/equiv,$(ECO1_DB_DIR)/final.v)
	@test "$$(cat $(ECO1_EQUIV)/equiv/status)" = $(EQUIV_PASS) && echo "EQUIV PASS: $(ECO1_DB_DIR)/final.v" \
	  || { echo "EQUIV FAIL: $(ECO1_DB_DIR)/final.v is not proven equal to $(ECO1_RTL_DIR)"; exit 1; }

# Show the proof finding a difference between release 1.0's routed netlist, which lacks the change, and the
# patched RTL
ECO1_EQUIV_BAD_NETLIST := build/shaula_eom/final.v

eco1-equiv-bad:
	$(call eco1_inputs,eco1-equiv-bad,$(ECO1_EQUIV_BAD_NETLIST) $(ECO1_DB_DIR)/synth_stages $(RTL) $(EQUIV_LIBS))
	$(call equiv_check,$(ECO1_EQUIV)/equiv_bad,$(ECO1_EQUIV_BAD_NETLIST))
	@status=$$(cat $(ECO1_EQUIV)/equiv_bad/status); \
	if [ $$status = $(EQUIV_DIFFERS) ]; then echo "equivalence found a difference in release 1.0's netlist against the patched RTL, as it must"; \
	else echo "equivalence did not find release 1.0's netlist different from the patched RTL (status $$status)"; exit 1; fi

# Flat timing runs: release 1.0's channels with the ECO top's netlist and parasitics
ECO1_FLAT_INPUTS = FLAT_TOP_NETLIST=$(ECO1_DB_DIR)/final.v FLAT_TOP_SPEF=$(ECO1_DB_DIR)/final_CORNER.spef \
	FLAT_LABEL="$(ECO1_LABEL)"

eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO1_VERIF)/flat $(ECO1_FLAT_INPUTS)

eco1-scan-enable-timing:
	$(MAKE) --no-print-directory scan-enable-timing SCAN_ENABLE_BUILD=$(ECO1_VERIF)/scan_enable $(ECO1_FLAT_INPUTS)

eco1-capture-timing:
	$(MAKE) --no-print-directory capture-timing CAPTURE_BUILD=$(ECO1_VERIF)/capture $(ECO1_FLAT_INPUTS)

# Crossing bounds of the channel and of the ECO top, each on its own routed database
ECO1_CROSSING := $(ECO1_VERIF)/crossings
eco1_level_dir = $(if $(filter $(HOLD_TOP),$(1)),$(ECO1_DB_DIR),build/$(1))

# $(call eco1_crossing_run,LEVEL,MODE,CORNER)
define eco1_crossing_run
	CORNER=$(3) DESIGN=$(1) BUILD=$(ECO1_CROSSING) FLOW_DIR=flow CROSSING_MODE=$(2) \
	  CROSSING_DB=$(call eco1_level_dir,$(1))/final.odb CROSSING_SPEF=$(call eco1_level_dir,$(1))/final_$(3).spef \
	  CROSSING_SDC=constraints/$(1)_$(2).sdc CROSSING_REPORT=$(ECO1_CROSSING)/$(1)_$(2)_$(3).txt \
	  $(call pnr_run,tests/timing/crossing_bounds.tcl,$(ECO1_CROSSING)/$(1)_$(2)_$(3).log) \
	  || { echo "eco1-crossing-report: the session of $(1) $(2) $(3) failed"; tail -5 $(ECO1_CROSSING)/$(1)_$(2)_$(3).log; }
endef

ECO1_CROSSING_INPUTS = $(foreach level,$(CROSSING_LEVELS),\
	$(addprefix $(call eco1_level_dir,$(level))/,final.odb final_slow.spef final_fast.spef))

eco1-crossing-report:
	$(call eco1_inputs,eco1-crossing-report,$(ECO1_CROSSING_INPUTS))
	@mkdir -p $(ECO1_CROSSING)
	@rm -f $(ECO1_CROSSING)/*.txt
	@$(foreach level,$(CROSSING_LEVELS),$(foreach mode,$(CROSSING_MODES),$(foreach corner,$(CROSSING_CORNERS),\
	  echo "crossing bounds of $(level) in $(mode) mode at the $(corner) corner, from $(call eco1_level_dir,$(level))"; \
	  $(call eco1_crossing_run,$(level),$(mode),$(corner));)))
	python3 tests/timing/crossing_judge.py --summary $(ECO1_CROSSING)/summary.txt \
	  $(foreach level,$(CROSSING_LEVELS),$(foreach mode,$(CROSSING_MODES),$(foreach corner,$(CROSSING_CORNERS),$(ECO1_CROSSING)/$(level)_$(mode)_$(corner).txt)))

# Hold report with the ECO's stages after the top's own
# The top's hold cells are those of release 1.0 that the ECO kept and the ECO's own. These are placed at
# the outputs for the hand-off constraints and count under port, even at a scan output.
ECO1_HOLD := $(ECO1_VERIF)/hold
ECO1_HOLD_WALKS := $(ECO1_HOLD)/walk
ECO1_HOLD_STAGES ?= logic setup outputs route final
ECO1_HOLD_CELLS := eco1_hold_\w+
ECO1_HOLD_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- tests/timing/hold* eco/checks.mk \
	eco/hold_bad.tcl),-modified)
ECO1_HOLD_INPUTS := $(foreach level,$(HOLD_LEVELS),$(foreach stage,$(HOLD_STAGES),build/$(level)/$(stage).odb)) \
	$(foreach stage,$(ECO1_HOLD_STAGES),$(ECO1_DB_DIR)/$(stage).odb)

# $(call eco1_hold_session,SCRIPT,DATABASE,MODE,OUTPUT,LOG)
eco1_hold_session = HOLD_EXTRA_NAMES='^$(ECO1_HOLD_CELLS)$$' \
	$(call hold_session,$(1),$(HOLD_TOP),$(2),$(3),$(4),$(5))

# List the buffers and delay cells of every stage of release 1.0 and of the ECO, and walk both final databases
define eco1_hold_walks
	$(call eco1_inputs,eco1-hold-report,$(ECO1_HOLD_INPUTS))
	@mkdir -p $(ECO1_HOLD_WALKS)
	@for level in $(HOLD_LEVELS); do \
	  echo "listing the buffers and delay cells of each stage of $$level"; \
	  for stage in $(HOLD_STAGES); do \
	    $(call hold_session,tests/timing/hold_walk.tcl,$${level},build/$${level}/$${stage}.odb,list,$(ECO1_HOLD_WALKS)/$${level}_$${stage}.tsv,$(ECO1_HOLD_WALKS)/$${level}_$${stage}.log); \
	  done; \
	done
	@echo "listing the buffers and delay cells of each ECO stage in $(ECO1_DB_DIR)"
	@for stage in $(ECO1_HOLD_STAGES); do \
	  $(call eco1_hold_session,tests/timing/hold_walk.tcl,$(ECO1_DB_DIR)/$${stage}.odb,list,$(ECO1_HOLD_WALKS)/eco1_$${stage}.tsv,$(ECO1_HOLD_WALKS)/eco1_$${stage}.log); \
	done
	@echo "walking the hold cells of $(HOLD_BLOCK)"
	@$(call hold_session,tests/timing/hold_walk.tcl,$(HOLD_BLOCK),build/$(HOLD_BLOCK)/final.odb,walk,$(ECO1_HOLD_WALKS)/$(HOLD_BLOCK)_walk.tsv,$(ECO1_HOLD_WALKS)/$(HOLD_BLOCK)_walk.log)
	@echo "walking the hold cells of the ECO top"
	@$(call eco1_hold_session,tests/timing/hold_walk.tcl,$(ECO1_DB_DIR)/final.odb,walk,$(ECO1_HOLD_WALKS)/$(HOLD_TOP)_walk.tsv,$(ECO1_HOLD_WALKS)/$(HOLD_TOP)_walk.log)
endef

# $(call eco1_hold_tables,TOP_WALK,REPORT,CSV)
eco1_hold_tables = python3 tests/timing/hold_report.py --walk $(HOLD_BLOCK) $(ECO1_HOLD_WALKS)/$(HOLD_BLOCK)_walk.tsv \
	--walk $(HOLD_TOP) $(1) \
	$(foreach level,$(HOLD_LEVELS),$(foreach stage,$(HOLD_STAGES),--stage $(level) $(stage) $(ECO1_HOLD_WALKS)/$(level)_$(stage).tsv)) \
	$(foreach stage,$(ECO1_HOLD_STAGES),--eco-stage $(HOLD_TOP) eco1_$(stage) $(ECO1_HOLD_WALKS)/eco1_$(stage).tsv) \
	--hold-names 'hold\d+|$(ECO1_HOLD_CELLS)' --port-cells '$(ECO1_HOLD_CELLS)' \
	--top $(HOLD_TOP) --block $(HOLD_BLOCK) --placements 4 --commit $(ECO1_HOLD_COMMIT) --report $(2) --csv $(3)

eco1-hold-report:
	@rm -f $(ECO1_HOLD)/hold_report.txt $(ECO1_HOLD)/hold_cells.csv
	$(eco1_hold_walks)
	$(call eco1_hold_tables,$(ECO1_HOLD_WALKS)/$(HOLD_TOP)_walk.tsv,$(ECO1_HOLD)/hold_report.txt,$(ECO1_HOLD)/hold_cells.csv)

# Show the ECO's hold rules on three copies of the ECO top, each with one buffer named as an ECO hold cell
# At scan_out[0] it must count under port and pass. Hanging on a register with no load, or in front of a
# register's data pin, it must be the one unclassified cell and the one failure.
ECO1_HOLD_BAD := $(ECO1_HOLD)/bad

# $(call eco1_hold_bad_run,KIND)
define eco1_hold_bad_run
	@echo "writing the $(1) copy of $(ECO1_DB_DIR)/final.odb"
	@HOLD_BAD=$(1) HOLD_BAD_DB=$(ECO1_HOLD_BAD)/$(1).odb \
	  $(call hold_session,eco/hold_bad.tcl,$(HOLD_TOP),$(ECO1_DB_DIR)/final.odb,bad,-,$(ECO1_HOLD_BAD)/$(1)_copy.log)
	@echo "walking the hold cells of the $(1) copy"
	@$(call eco1_hold_session,tests/timing/hold_walk.tcl,$(ECO1_HOLD_BAD)/$(1).odb,walk,$(ECO1_HOLD_BAD)/$(1)_walk.tsv,$(ECO1_HOLD_BAD)/$(1)_walk.log)
	@$(call eco1_hold_tables,$(ECO1_HOLD_BAD)/$(1)_walk.tsv,$(ECO1_HOLD_BAD)/$(1)_report.txt,$(ECO1_HOLD_BAD)/$(1)_cells.csv) \
	  > $(ECO1_HOLD_BAD)/$(1).out; echo $$? > $(ECO1_HOLD_BAD)/$(1).status; \
	  grep -e '^FAIL' -e '^HOLD' $(ECO1_HOLD_BAD)/$(1).out || tail -5 $(ECO1_HOLD_BAD)/$(1).out
endef

eco1-hold-report-bad:
	$(eco1_hold_walks)
	@rm -rf $(ECO1_HOLD_BAD) && mkdir -p $(ECO1_HOLD_BAD)
	$(call eco1_hold_bad_run,port)
	@test "$$(cat $(ECO1_HOLD_BAD)/port.status)" = 0 && grep -q '^HOLD PASS' $(ECO1_HOLD_BAD)/port_report.txt \
	  && grep -q '^$(HOLD_TOP),eco1_hold_port,sg13g2_buf_1,[0-9.]*,hold repair,after final,port,output scan_out,' \
	    $(ECO1_HOLD_BAD)/port_cells.csv \
	  && echo "eco1-hold-report counted the ECO hold cell at scan_out[0] under port, as it must" \
	  || { echo "eco1-hold-report did not count the ECO hold cell at scan_out[0] under port"; exit 1; }
	$(call eco1_hold_bad_run,loose)
	@report=$(ECO1_HOLD_BAD)/loose_report.txt; \
	test "$$(cat $(ECO1_HOLD_BAD)/loose.status)" = 1 && test "$$(grep -c '^FAIL' $$report)" = 1 \
	  && grep -q '^FAIL $(HOLD_TOP): unclassified cell eco1_hold_loose (no sink)$$' $$report \
	  && echo "eco1-hold-report failed the ECO hold cell that drives nothing as unclassified, as it must" \
	  || { echo "eco1-hold-report did not fail the loose ECO hold cell alone"; exit 1; }
	$(call eco1_hold_bad_run,inner)
	@report=$(ECO1_HOLD_BAD)/inner_report.txt; \
	test "$$(cat $(ECO1_HOLD_BAD)/inner.status)" = 1 && test "$$(grep -c '^FAIL' $$report)" = 1 \
	  && grep -q '^FAIL $(HOLD_TOP): unclassified cell eco1_hold_inner (.*not at an output)$$' $$report \
	  && echo "eco1-hold-report failed the ECO hold cell at a register's data pin, as it must" \
	  || { echo "eco1-hold-report did not fail the inner ECO hold cell alone"; exit 1; }

# Proofs that the mutants which the bench leaves change no output (runs/eco1_mutants.rst)
# They take about an hour, so neither the checks above nor CI run them.
eco1-survivor-proofs:
	$(call eco1_inputs,$@,$(ECO1_RTL_DIR)/eom_top_port.v)
	python3 tests/mutants/survivors.py --src $(ECO1_RTL_DIR) --work $(ECO1_VERIF)/survivors

eco1-survivor-proofs-bad:
	$(call eco1_inputs,$@,$(ECO1_RTL_DIR)/eom_top_port.v)
	python3 tests/mutants/survivors.py --src $(ECO1_RTL_DIR) --work $(ECO1_VERIF)/survivors_bad --bad
