# Hold report by cause

.PHONY: hold-report

HOLD_BUILD := build/verif/hold
HOLD_WALKS := $(HOLD_BUILD)/walk
HOLD_TOP := shaula_eom
HOLD_BLOCK := eom_channel
HOLD_LEVELS := $(HOLD_BLOCK) $(HOLD_TOP)
HOLD_STAGES := taps repair shift_hold route final
HOLD_INPUTS := $(foreach level,$(HOLD_LEVELS),$(foreach stage,$(HOLD_STAGES),build/$(level)/$(stage).odb))
HOLD_COMMIT = $(shell git describe --always --dirty)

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
