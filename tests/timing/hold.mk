# Hold report by cause

.PHONY: hold-report hold-report-bad

HOLD_BUILD := build/verif/hold
HOLD_WALKS := $(HOLD_BUILD)/walk
HOLD_TOP := shaula_eom
HOLD_BLOCK := eom_channel
HOLD_LEVELS := $(HOLD_BLOCK) $(HOLD_TOP)
HOLD_STAGES := taps repair shift_hold route final
HOLD_INPUTS := $(foreach level,$(HOLD_LEVELS),$(foreach stage,$(HOLD_STAGES),build/$(level)/$(stage).odb))
HOLD_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- tests/timing/hold*),-modified)

# $(call hold_session,SCRIPT,LEVEL,DATABASE,MODE,OUTPUT,LOG)
hold_session = DESIGN=$(2) BUILD=build/$(2) SDC_FUNC=constraints/$(2)_func.sdc HOLD_DB=$(3) HOLD_MODE=$(4) \
	HOLD_OUT=$(5) $(call pnr_run,$(1),$(6)) || { tail -5 $(6); exit 1; }

# List the buffers and delay cells of every stage from the trees on, and walk both final databases
define hold_walks
	@for input in $(HOLD_INPUTS); do test -f $$input || { echo "hold-report: missing input $$input"; exit 1; }; done
	@mkdir -p $(HOLD_WALKS)
	@for level in $(HOLD_LEVELS); do \
	  echo "listing the buffers and delay cells of each stage of $$level"; \
	  for stage in $(HOLD_STAGES); do \
	    $(call hold_session,tests/timing/hold_walk.tcl,$${level},build/$${level}/$${stage}.odb,list,$(HOLD_WALKS)/$${level}_$${stage}.tsv,$(HOLD_WALKS)/$${level}_$${stage}.log); \
	  done; \
	  echo "walking the hold cells of $$level"; \
	  $(call hold_session,tests/timing/hold_walk.tcl,$${level},build/$${level}/final.odb,walk,$(HOLD_WALKS)/$${level}_walk.tsv,$(HOLD_WALKS)/$${level}_walk.log); \
	done
endef

HOLD_STAGE_ARGS := $(foreach level,$(HOLD_LEVELS),$(foreach stage,$(HOLD_STAGES),\
	--stage $(level) $(stage) $(HOLD_WALKS)/$(level)_$(stage).tsv))

# $(call hold_tables,BLOCK_WALK,REPORT,CSV)
hold_tables = python3 tests/timing/hold_report.py --walk $(HOLD_BLOCK) $(1) --walk $(HOLD_TOP) \
	$(HOLD_WALKS)/$(HOLD_TOP)_walk.tsv $(HOLD_STAGE_ARGS) --top $(HOLD_TOP) --block $(HOLD_BLOCK) --placements 4 \
	--commit $(HOLD_COMMIT) --report $(2) --csv $(3)

hold-report:
	@rm -f $(HOLD_BUILD)/hold_report.txt $(HOLD_BUILD)/hold_cells.csv
	$(hold_walks)
	$(call hold_tables,$(HOLD_WALKS)/$(HOLD_BLOCK)_walk.tsv,$(HOLD_BUILD)/hold_report.txt,$(HOLD_BUILD)/hold_cells.csv)

# Show the report failing on two copies of the channel's database
# One gains 500 delay cells named as hold cells, which must break the channel's 2% with no other
# fault. The other gains one hold-named buffer that drives nothing, which must be unclassified and
# break nothing else.
HOLD_BAD := $(HOLD_BUILD)/bad
HOLD_BAD_EXTRA := 500

# $(call hold_bad_run,KIND)
define hold_bad_run
	@echo "writing the $(1) copy of the $(HOLD_BLOCK) database"
	@HOLD_BAD=$(1) HOLD_EXTRA=$(HOLD_BAD_EXTRA) HOLD_BAD_DB=$(HOLD_BAD)/$(1).odb $(call hold_session,tests/timing/hold_bad.tcl,$(HOLD_BLOCK),build/$(HOLD_BLOCK)/final.odb,bad,-,$(HOLD_BAD)/$(1)_copy.log)
	@echo "walking the hold cells of the $(1) copy"
	@$(call hold_session,tests/timing/hold_walk.tcl,$(HOLD_BLOCK),$(HOLD_BAD)/$(1).odb,walk,$(HOLD_BAD)/$(1)_walk.tsv,$(HOLD_BAD)/$(1)_walk.log)
	@$(call hold_tables,$(HOLD_BAD)/$(1)_walk.tsv,$(HOLD_BAD)/$(1)_report.txt,$(HOLD_BAD)/$(1)_cells.csv) \
	  > $(HOLD_BAD)/$(1).out; echo $$? > $(HOLD_BAD)/$(1).status; \
	  grep -e '^FAIL' -e '^HOLD' -e 'all ' $(HOLD_BAD)/$(1).out || tail -5 $(HOLD_BAD)/$(1).out
endef

hold-report-bad:
	$(hold_walks)
	@rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)
	$(call hold_bad_run,budget)
	@report=$(HOLD_BAD)/budget_report.txt; \
	test "$$(cat $(HOLD_BAD)/budget.status)" = 1 && grep -q '^HOLD FAIL' $$report \
	  && grep -q '^FAIL $(HOLD_BLOCK): hold cells take' $$report \
	  && ! grep -q -e 'unclassified' -e '^FAIL $(HOLD_TOP):' $$report \
	  && echo "hold-report failed the channel with $(HOLD_BAD_EXTRA) extra hold cells on its budget, as it must" \
	  || { echo "hold-report did not fail the channel's budget alone"; exit 1; }
	$(call hold_bad_run,loose)
	@report=$(HOLD_BAD)/loose_report.txt; \
	test "$$(cat $(HOLD_BAD)/loose.status)" = 1 && grep -q '^HOLD FAIL' $$report \
	  && test "$$(grep -c '^FAIL' $$report)" = 1 \
	  && grep -q '^FAIL $(HOLD_BLOCK): unclassified cell hold[0-9]* (no sink)' $$report \
	  && echo "hold-report failed the hold cell that drives nothing as unclassified, as it must" \
	  || { echo "hold-report did not fail the loose hold cell alone"; exit 1; }
