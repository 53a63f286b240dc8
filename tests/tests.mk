# Scan shift and reset checks

.PHONY: scan-sim scan-sim-bad scan-capture scan-capture-bad xcheck xcheck-bad equiv equiv-bad

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS := $(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# Scan shift through every chain of a placed level
SCAN_BUILD := build/verif/scan/$(DESIGN)
SCAN_DB ?= $(BUILD)/place.odb
SCAN_CHAINS ?= $(BUILD)/logs/place.log
CHANNEL_DB ?= build/eom_channel/place.odb
CHANNEL_CHAINS ?= build/eom_channel/logs/place.log

# The top's chains 0 to 39 run through its four channels
SCAN_ARGS_eom_channel = --sclk-ports cclk
SCAN_ARGS_shaula_eom = --block-chains $(CHANNEL_CHAINS) --blocks 4
SCAN_BLOCKS_shaula_eom := $(SCAN_BUILD)/eom_channel.v

# $(call write_netlist,DATABASE,NETLIST)
define write_netlist
	@test -f $(1) || { echo "no database $(1) to write a netlist from"; exit 1; }
	@echo "writing $(2) from $(1)"
	INPUT_DB=$(1) OUTPUT_V=$(2) $(call pnr_run,tests/scan/write_netlist.tcl,$(2:.v=.log))
endef

# Build and run the testbench, and keep the simulator's exit status for the verdict
# $(call scan_shift,NETLIST,CHAIN_REPORT,RUN_DIR)
define scan_shift
	@mkdir -p $(3)
	python3 tests/scan/make_bench.py --netlist $(1) --top $(DESIGN) --chains $(2) $(SCAN_ARGS_$(DESIGN)) \
	  --out $(3)/scan_level.svh
	@printf '%s\n' tests/scan/scan_tb.sv $(1) $(SCAN_BLOCKS_$(DESIGN)) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  > $(3)/files.f
	@echo "shifting through every chain of $(DESIGN), log in $(3)/sim.log"
	@$(call netsim_run,$(3)/files.f,scan_tb,1,$(3)/sim.log,$(3)); echo $$? > $(3)/status; \
	grep -e '^pass' -e 'ERROR' -e '^SCAN' $(3)/sim.log || tail -5 $(3)/sim.log
endef

scan-sim:
	@mkdir -p $(SCAN_BUILD)
	$(call write_netlist,$(SCAN_DB),$(SCAN_BUILD)/netlist.v)
	$(if $(SCAN_BLOCKS_$(DESIGN)),$(call write_netlist,$(CHANNEL_DB),$(SCAN_BUILD)/eom_channel.v))
	$(call scan_shift,$(SCAN_BUILD)/netlist.v,$(SCAN_CHAINS),$(SCAN_BUILD)/good)
	@test "$$(cat $(SCAN_BUILD)/good/status)" = 0 && grep -q '^SCAN PASS' $(SCAN_BUILD)/good/sim.log

# Show the check failing on a netlist with one chain cut, and on a report one flop short
# Each must fail on exactly one chain in both passes, so that a crash does not count.
scan_failed_one = test "$$(cat $(1)/status)" != 0 && grep -q '^SCAN FAIL' $(1)/sim.log \
	&& test "$$(grep -c 'ERROR.*reported with' $(1)/sim.log)" = 2

scan-sim-bad: scan-sim
	python3 tests/scan/bad_inputs.py cut $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/cut.v
	$(call scan_shift,$(SCAN_BUILD)/cut.v,$(SCAN_CHAINS),$(SCAN_BUILD)/cut)
	@$(call scan_failed_one,$(SCAN_BUILD)/cut) && echo "scan-sim failed the netlist with a cut chain, as it must" \
	  || { echo "scan-sim did not fail the cut chain alone"; exit 1; }
	python3 tests/scan/bad_inputs.py short $(SCAN_CHAINS) $(SCAN_BUILD)/short_chains.txt
	$(call scan_shift,$(SCAN_BUILD)/netlist.v,$(SCAN_BUILD)/short_chains.txt,$(SCAN_BUILD)/short)
	@$(call scan_failed_one,$(SCAN_BUILD)/short) && echo "scan-sim failed the report one flop short, as it must" \
	  || { echo "scan-sim did not fail the short chain alone"; exit 1; }

# Capture one domain at a time in the routed level, and compare every chain with its load
SCAN_CAP_BUILD := build/verif/scan_capture/$(DESIGN)
SCAN_CAP_DB ?= $(BUILD)/final.odb
SCAN_CAP_CHAINS ?= $(BUILD)/logs/place.log
SCAN_CAP_CHANNEL_DB ?= build/eom_channel/final.odb
SCAN_CAP_CHANNEL_CHAINS ?= build/eom_channel/logs/place.log
SCAN_CAP_TIMEOUT ?= 1800
SCAN_CAP_SEED ?= 1
SCAN_CAP_ARGS_eom_channel = --sclk-ports cclk
SCAN_CAP_ARGS_shaula_eom = --block-chains $(SCAN_CAP_CHANNEL_CHAINS) --blocks 4
SCAN_CAP_BLOCKS_shaula_eom := $(SCAN_CAP_BUILD)/eom_channel.v
SCAN_CAP_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_SRAM_MODELS)

# Gate whose enable the bad netlist ties high, and the enable that names its domain
SCAN_CAP_TIED_eom_channel := u_rxclk_scan_gate.u_cell
SCAN_CAP_TIED_ENABLE_eom_channel := scan_cap_en
SCAN_CAP_TIED_shaula_eom := u_pclk_scan_gate.u_cell
SCAN_CAP_TIED_ENABLE_shaula_eom := scan_cap_en[1]

# Map every chain to its capture enable by tracing its flops' clocks in the netlist
# $(call scan_cap_map,NETLIST,RUN_DIR)
define scan_cap_map
	@mkdir -p $(2)
	python3 tests/scan/capture_map.py $(addprefix --netlist ,$(1) $(SCAN_CAP_BLOCKS_$(DESIGN))) --top $(DESIGN) \
	  $(addprefix --cells ,$(SCAN_CAP_MODELS)) --chains $(SCAN_CAP_CHAINS) $(SCAN_CAP_ARGS_$(DESIGN)) \
	  --out $(2)/capture_level.svh --table $(2)/chains.txt --order $(2)/flops.txt
endef

# Build and run the capture testbench with the map in RUN_DIR, showing its progress, and keep its exit status
# $(call scan_cap_run,NETLIST,RUN_DIR)
define scan_cap_run
	python3 tests/scan/make_bench.py --netlist $(1) --top $(DESIGN) --chains $(SCAN_CAP_CHAINS) $(SCAN_CAP_ARGS_$(DESIGN)) \
	  --out $(2)/scan_level.svh
	@printf '%s\n' tests/scan/capture_tb.sv $(1) $(SCAN_CAP_BLOCKS_$(DESIGN)) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  > $(2)/files.f
	@echo "capturing each domain of $(DESIGN) in turn, log in $(2)/sim.log"
	@rm -f $(2)/status && : > $(2)/sim.log; \
	( timeout $(SCAN_CAP_TIMEOUT) $(call netsim_run,$(2)/files.f,capture_tb,$(SCAN_CAP_SEED),$(2)/sim.log,$(2)); echo $$? > $(2)/status ) & \
	tail -n +1 -f --pid=$$! $(2)/sim.log | grep --line-buffered -e 'scan capture of' -e ': pattern' -e '^pattern' \
	  -e '^shift' -e 'ERROR' -e '^CAPTURE' || true; \
	test -f $(2)/status || echo 1 > $(2)/status; \
	if [ "$$(cat $(2)/status)" = 124 ]; then echo "capture run of $(DESIGN) stopped after $(SCAN_CAP_TIMEOUT) s"; fi; \
	grep -q '^CAPTURE' $(2)/sim.log || tail -5 $(2)/sim.log
endef

scan-capture:
	@mkdir -p $(SCAN_CAP_BUILD)
	$(call write_netlist,$(SCAN_CAP_DB),$(SCAN_CAP_BUILD)/netlist.v)
	$(if $(SCAN_CAP_BLOCKS_$(DESIGN)),$(call write_netlist,$(SCAN_CAP_CHANNEL_DB),$(SCAN_CAP_BUILD)/eom_channel.v))
	$(call scan_cap_map,$(SCAN_CAP_BUILD)/netlist.v,$(SCAN_CAP_BUILD)/good)
	$(call scan_cap_run,$(SCAN_CAP_BUILD)/netlist.v,$(SCAN_CAP_BUILD)/good)
	@test "$$(cat $(SCAN_CAP_BUILD)/good/status)" = 0 && grep -q '^CAPTURE PASS' $(SCAN_CAP_BUILD)/good/sim.log \
	  || { echo "scan-capture failed on $(DESIGN)"; exit 1; }

# Show the check failing on a copy of the netlist with one capture gate's enable tied high.
# The run keeps the map of the good netlist, and every error must name a chain of the tied gate's domain.
scan-capture-bad: scan-capture
	@mkdir -p $(SCAN_CAP_BUILD)/tied
	python3 tests/scan/bad_inputs.py tie $(SCAN_CAP_BUILD)/netlist.v $(SCAN_CAP_BUILD)/tied.v \
	  --instance $(SCAN_CAP_TIED_$(DESIGN)) --pin GATE
	cp $(SCAN_CAP_BUILD)/good/capture_level.svh $(SCAN_CAP_BUILD)/tied/
	$(call scan_cap_run,$(SCAN_CAP_BUILD)/tied.v,$(SCAN_CAP_BUILD)/tied)
	@log=$(SCAN_CAP_BUILD)/tied/sim.log; errors=$$(grep -c 'ERROR' $$log); \
	tied=$$(grep 'ERROR' $$log | grep -c -F -e '($(SCAN_CAP_TIED_ENABLE_$(DESIGN)) (' ); \
	test "$$(cat $(SCAN_CAP_BUILD)/tied/status)" != 0 && grep -q '^CAPTURE FAIL' $$log \
	  && [ "$$tied" -gt 0 ] && [ "$$tied" = "$$errors" ] && [ "$$(grep -c 'differ from the load' $$log)" = "$$errors" ] \
	  && echo "scan-capture failed the netlist with $(SCAN_CAP_TIED_$(DESIGN)) always enabled, on its own domain alone ($$tied errors), as it must" \
	  || { echo "scan-capture did not fail the tied gate's domain alone ($$tied of $$errors errors)"; exit 1; }

# Control outputs known after reset, in four-state simulation of the RTL
# Run with every reset asserted at power-up, and with the front-end resets left high
XCHECK_BUILD := build/verif/xcheck
XCHECK_ORDERS := all core

# $(call xcheck_run,RTL_DIR,RUN_DIR,ORDER)
define xcheck_run
	@mkdir -p $(2)
	@{ echo tests/xcheck/xcheck_tb.sv; ls $(1)/*.v; printf '%s\n' tb/kit_cells.v $(KIT_SRAM_MODELS); } > $(2)/files.f
	@echo "four-state run with reset order $(3), log in $(2)/$(3).log"
	@$(call sim_run,$(2)/files.f,xcheck_tb,1,$(2)/$(3).log,+order=$(3)); echo $$? > $(2)/$(3).status; \
	grep -e 'checked from' -e 'alone' -e 'ERROR' -e '^XCHECK' $(2)/$(3).log || tail -5 $(2)/$(3).log
endef

xcheck:
	$(call xcheck_run,rtl,$(XCHECK_BUILD)/good,all)
	$(call xcheck_run,rtl,$(XCHECK_BUILD)/good,core)
	@for order in $(XCHECK_ORDERS); do \
	  test "$$(cat $(XCHECK_BUILD)/good/$$order.status)" = 0 && grep -q '^XCHECK PASS' $(XCHECK_BUILD)/good/$$order.log \
	    || { echo "xcheck failed with reset order $$order"; exit 1; }; \
	done

# Show the check failing on a copy of the RTL whose APB port leaves pready and pslverr out of reset
xcheck-bad:
	rm -rf $(XCHECK_BUILD)/bad && mkdir -p $(XCHECK_BUILD)/bad
	cp -r rtl $(XCHECK_BUILD)/bad/rtl
	patch -s -p1 -d $(XCHECK_BUILD)/bad < tests/xcheck/apb_ready_no_reset.patch
	$(call xcheck_run,$(XCHECK_BUILD)/bad/rtl,$(XCHECK_BUILD)/bad,all)
	@log=$(XCHECK_BUILD)/bad/all.log; \
	test "$$(cat $(XCHECK_BUILD)/bad/all.status)" != 0 && grep -q '^XCHECK FAIL: 2 outputs' $$log \
	  && grep -q 'ERROR.* pready is unknown' $$log && grep -q 'ERROR.* pslverr is unknown' $$log \
	  && echo "xcheck failed the RTL without the pready and pslverr reset, as it must" \
	  || { echo "xcheck did not fail the missing reset alone"; exit 1; }

# Equivalence of the last netlist of a level with its RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder behind build, with every input one folder below.
EQUIV_STAGE ?= final
EQUIV_BUDGET ?= 1800
EQUIV_ROOT = $(shell readlink -f build)/$(DESIGN)
EQUIV_LIBS := $(KIT_VERILOG)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(addprefix $(KIT_VERILOG)/sg13g2_sram/lib/,RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib) \
	$(BLOCK_LIBS)

# Clocks of each level, and the scan settings of both
EQUIV_CLOCKS_eom_channel := rxclk cclk sclk
EQUIV_CLOCKS_shaula_eom := rxclk0 rxclk1 rxclk2 rxclk3 cclk pclk sclk
EQUIV_HELD := scan_en=0
EQUIV_SCAN_OUTPUTS := scan_out

# Take the netlist of the final stage, or write one from an earlier stage
EQUIV_NETLIST := $(BUILD)/$(EQUIV_STAGE).v
ifeq ($(EQUIV_STAGE),final)
$(EQUIV_NETLIST): $(BUILD)/final.odb ;
else
$(EQUIV_NETLIST): $(BUILD)/$(EQUIV_STAGE).odb
	$(call write_netlist,$<,$@)
endif

# $(call equiv_check,RUN_DIR,NETLIST,COPY_OPTIONS)
define equiv_check
	@rm -rf $(1) && mkdir -p $(1)/in
	@printf '%s\n' $(RTL) > $(1)/in/rtl.f
	@echo "writing the reference of $(DESIGN) from its RTL, without $(EQUIV_SCAN_OUTPUTS)"
	$(call equiv_ref,$(DESIGN),$(EQUIV_LIBS),$(EQUIV_SCAN_OUTPUTS),$(1)/in/reference.v,$(1)/in/rtl.f,$(1)/reference.log) \
	  || { tail -5 $(1)/reference.log; exit 1; }
	@echo "copying $(2) without $(EQUIV_SCAN_OUTPUTS)"
	python3 tests/equiv/netlist_copy.py --top $(DESIGN) $(addprefix --drop-port ,$(EQUIV_SCAN_OUTPUTS)) $(3) \
	  $(2) $(1)/in/netlist.v
	@# Copy the stages of synthesis, which guide the search and prove nothing by themselves
	@test -d $(BUILD)/synth_stages || { echo "no synthesis stages in $(BUILD), rerun synthesis"; exit 1; }
	cp -r $(BUILD)/synth_stages $(1)/in/stages
	python3 tests/equiv/make_job.py --template $(EQUIV_TEMPLATE) --top $(DESIGN) \
	  --reference in/reference.v --netlist in/netlist.v --hints in/stages $(addprefix --library ,$(EQUIV_LIBS)) \
	  $(addprefix --clock ,$(EQUIV_CLOCKS_$(DESIGN))) $(addprefix --hold ,$(EQUIV_HELD)) \
	  --threads $(THREADS) --budget $(EQUIV_BUDGET) --report report.json --log detail.log $(1)/job.yaml
	@echo "proving $(notdir $(2)) of $(DESIGN) equal to its RTL, log in $(1)/equiv.log"
	@start=$$(date +%s); ( $(call equiv_run,$(1)/job.yaml,$(1)/equiv.log) ); status=$$?; \
	echo $$status > $(1)/status; echo "equivalence of $(DESIGN): status $$status after $$(( $$(date +%s) - start )) s" \
	  | tee $(1)/result.txt
endef

equiv: $(EQUIV_NETLIST)
	$(call equiv_check,$(EQUIV_ROOT)/equiv,$(EQUIV_NETLIST))
	@test "$$(cat $(EQUIV_ROOT)/equiv/status)" = $(EQUIV_PASS) && echo "EQUIV PASS: $(DESIGN)" \
	  || { echo "EQUIV FAIL: $(DESIGN) is not proven equal to its RTL"; exit 1; }

# Show the check failing on a copy of the netlist with one NAND gate turned into a NOR
# A difference passes this test, and so does a run without an answer that blames the changed gate,
# because the free power-up state can keep the checker from building a trace. A crash does not.
EQUIV_BAD := $(EQUIV_ROOT)/equiv_bad

equiv-bad: $(EQUIV_NETLIST)
	$(call equiv_check,$(EQUIV_BAD),$(EQUIV_NETLIST),--change-gate sg13g2_nand2_1 sg13g2_nor2_1 --record $(EQUIV_BAD)/changed)
	@status=$$(cat $(EQUIV_BAD)/status); instance=$$(cat $(EQUIV_BAD)/changed); \
	if [ $$status = $(EQUIV_DIFFERS) ]; then echo "equivalence found a difference in the netlist with $$instance changed, as it must"; \
	elif [ $$status != $(EQUIV_PASS) ] && $(call equiv_suspect,$(EQUIV_BAD)/equiv.log,$$instance); then \
	  echo "equivalence failed the netlist with $$instance changed and blamed that gate, as it must"; \
	else echo "equivalence did not find the changed gate $$instance (status $$status)"; exit 1; fi

# Flat timing across the levels and the hold report by cause
include $(wildcard tests/timing/*.mk)

# Stricter antenna deck on a merged GDS, and on a copy without diodes, which must show markers
ANTENNA_GDS ?= build/shaula_eom/final.gds
ANTENNA_TOP ?= shaula_eom
ANTENNA_BUILD ?= build/verif/antenna/$(notdir $(patsubst %/,%,$(dir $(ANTENNA_GDS))))
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

.PHONY: antenna-strict antenna-strict-bad

# $(call antenna_run,GDS,REPORT)
define antenna_run
	@mkdir -p $(ANTENNA_BUILD)
	python3 tests/antenna/strict_deck.py --kit-deck $(ANTENNA_KIT_DECK) --out $(ANTENNA_BUILD)/strict.drc
	@echo "stricter antenna deck on $(1), log in $(2:.lyrdb=.log)"
	@rm -f $(2)
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(2)) > $(2:.lyrdb=.log) 2>&1
endef

antenna-strict:
	@test -e $(ANTENNA_GDS) || { echo "antenna-strict: missing $(ANTENNA_GDS)"; exit 1; }
	$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_BUILD)/strict.lyrdb)
	python3 tests/antenna/report.py $(ANTENNA_BUILD)/strict.lyrdb

antenna-strict-bad:
	@test -e $(ANTENNA_GDS) || { echo "antenna-strict-bad: missing $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_BUILD)
	klayout -b -r tests/antenna/no_diodes.py -rd src=$(ANTENNA_GDS) -rd dst=$(ANTENNA_BUILD)/no_diodes.gds
	$(call antenna_run,$(ANTENNA_BUILD)/no_diodes.gds,$(ANTENNA_BUILD)/no_diodes.lyrdb)
	python3 tests/antenna/report.py $(ANTENNA_BUILD)/no_diodes.lyrdb --expect markers
