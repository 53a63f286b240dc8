# Scan shift and reset checks

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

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
	@test -f $(1) || { echo "scan-sim: no placed database $(1)"; exit 1; }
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
