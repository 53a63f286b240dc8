# Release 1.1 bench runs

.PHONY: eco-bench eco-bench-frozen eco-bench-fault eco-bench-gates eco-bench-gates-frozen

ECO1_BUILD := build/eco1

# Runs added with the APB bridge change. midreset covers presetn, whose outcomes release 1.0 already
# has, so it must pass on release 1.0 and fail on the planted fault instead.
ECO1_RUNS := corepulse answerreset resetedge midreset abandon
ECO1_FROZEN_FAILS := corepulse answerreset resetedge abandon
ECO1_FROZEN_PASSES := midreset
ECO1_FAULT_FAILS := midreset

# Copy the sources that the bench needs and apply the patches in order
# $(call eco1_copy,DIR,PATCHES)
define eco1_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl tb $(1)/
	cp -r tests/cases $(1)/tests/
	for patch in $(2); do echo "applying $$patch to $(1)"; patch -s -p1 -d $(1) < $$patch || exit 1; done
endef

# Run the bench of a copy, keeping the summary; the copy has no design description, so run.sh takes
# tb/runs.txt unless runs are given
# $(call eco1_bench,SOURCE_DIR,BENCH_DIR,RUNS)
define eco1_bench
	rm -rf $(2) && mkdir -p $(2)
	cd $(1) && BENCH_BUILD=$(abspath $(2)) bash tb/run.sh $(3) > $(abspath $(2))/summary.txt 2>&1; \
	  echo $$? > $(abspath $(2))/status
	cat $(2)/summary.txt
endef

# A run failed on its own checks when it ends with its count of errors or holds an assertion of the bench.
# A failed build, a crash or the watchdog does not count. Print the checks that it missed.
# $(call eco1_failed_checks,BENCH_DIR,RUN)
define eco1_failed_checks
	log=$(1)/test=$(2).log; \
	if grep -q "^FAIL test=$(2) " $(1)/summary.txt && test -f $$log \
	  && { grep -q '^BENCH FAIL with' $$log || grep -q -e 'Assertion failed in shaula_eom_tb' -e '%Error: .*eom_tb_port_checks' $$log; }; then \
	  echo "$(2) fails on its own checks:"; \
	  grep -e '^check .* missed' -e 'Assertion failed' $$log | sed 's/^/  /'; \
	  for check in $$(sed -n 's/^check \([^ ]*\) missed.*/\1/p' $$log); do \
	    grep -m 1 "MISS $$check:" $$log | sed 's/^/    first: /'; \
	  done; \
	else \
	  echo "$(2) did not fail on its own checks"; exit 1; \
	fi
endef

# Every run, old and new, on the patched RTL and bench
eco-bench:
	$(call eco1_copy,$(ECO1_BUILD)/src,eco/rtl.patch eco/tb.patch)
	$(call eco1_bench,$(ECO1_BUILD)/src,$(ECO1_BUILD)/bench,)
	@test "$$(cat $(ECO1_BUILD)/bench/status)" = 0 && grep -q ' passed, 0 failed$$' $(ECO1_BUILD)/bench/summary.txt \
	  || { echo "eco-bench: not every run passed"; exit 1; }

# The new runs with the patched bench on the release 1.0 RTL, the record that they were seen failing
eco-bench-frozen:
	$(call eco1_copy,$(ECO1_BUILD)/frozen/src,eco/tb.patch)
	$(call eco1_bench,$(ECO1_BUILD)/frozen/src,$(ECO1_BUILD)/frozen/bench,$(addprefix +test=,$(ECO1_RUNS)))
	@for run in $(ECO1_FROZEN_FAILS); do \
	  $(call eco1_failed_checks,$(ECO1_BUILD)/frozen/bench,$$run); \
	done
	@for run in $(ECO1_FROZEN_PASSES); do \
	  grep -q "^PASS test=$$run " $(ECO1_BUILD)/frozen/bench/summary.txt \
	    && echo "$$run passes on release 1.0, which has its outcomes" \
	    || { echo "$$run fails on release 1.0, whose presetn outcomes it should share"; exit 1; }; \
	done
	@echo "every new run that tests a changed outcome fails on release 1.0, as it must"

# The presetn run on the patched RTL with a planted fault in the handshake
eco-bench-fault:
	$(call eco1_copy,$(ECO1_BUILD)/fault/src,eco/rtl.patch eco/tb.patch eco/bench_fault.patch)
	$(call eco1_bench,$(ECO1_BUILD)/fault/src,$(ECO1_BUILD)/fault/bench,$(addprefix +test=,$(ECO1_FAULT_FAILS)))
	@for run in $(ECO1_FAULT_FAILS); do \
	  $(call eco1_failed_checks,$(ECO1_BUILD)/fault/bench,$$run); \
	done
	@echo "the presetn run fails on the planted fault, as it must"

# Kit models and the channel's sources for the four-state runs on a routed top
ECO1_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO1_CELL_MODELS := $(ECO1_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ECO1_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ECO1_SRAM_MODELS := $(addprefix $(ECO1_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
ECO1_CHANNEL_RTL := eom_channel.v eom_ch_capture.v eom_ch_classify.v eom_ch_control.v eom_ch_correlator.v \
	eom_ch_counters.v eom_ch_dwell.v eom_ch_errors.v eom_ch_link.v eom_ch_pattern.v eom_ch_pointer.v eom_ch_recover.v \
	eom_sync.v eom_reset_sync.v eom_clock_gate.v eom_clock_mux.v eom_ram_sp256x32.v eom_ram_sp256x16.v eom_ram_tp256x32.v
ECO1_BENCH_FILES := eom_tb_front_end.sv eom_tb_result_sink.sv eom_tb_port_checks.sv shaula_eom_tb.sv
ECO1_FROZEN_NETLIST := build/shaula_eom/final.v

# Run the new runs on a routed top netlist with the channels from their RTL, one simulation each, and
# write a summary in the form that run.sh gives
# $(call eco1_gates,SOURCE_DIR,NETLIST,RUN_DIR)
define eco1_gates
	@test -f $(2) && grep -q -E '^module shaula_eom[ (]' $(2) || { echo "$(2) is not a netlist of shaula_eom"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)
	@printf '%s\n' $(addprefix $(1)/tb/,$(ECO1_BENCH_FILES)) $(2) $(addprefix $(1)/rtl/,$(ECO1_CHANNEL_RTL)) \
	  $(ECO1_CELL_MODELS) $(ECO1_SRAM_MODELS) > $(3)/files.f
	@for run in $(ECO1_RUNS); do \
	  echo "four-state run $$run on $(2), log in $(3)/test=$$run.log"; \
	  $(call sim_run,$(3)/files.f,shaula_eom_tb,1,$(3)/test=$$run.log,+test=$$run +period_ns=6.4); status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3)/test=$$run.log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict test=$$run " | tee -a $(3)/summary.txt; \
	done
endef

# The new runs on the routed netlist of the ECO: make eco-bench-gates NETLIST=...
eco-bench-gates:
	$(call eco1_copy,$(ECO1_BUILD)/gates/src,eco/tb.patch)
	$(call eco1_gates,$(ECO1_BUILD)/gates/src,$(NETLIST),$(ECO1_BUILD)/gates/run)
	@! grep -q '^FAIL' $(ECO1_BUILD)/gates/run/summary.txt || { echo "eco-bench-gates: not every run passed"; exit 1; }

# The new runs on the release 1.0 routed top, which must fail as the release 1.0 RTL does
eco-bench-gates-frozen:
	$(call eco1_copy,$(ECO1_BUILD)/gates_frozen/src,eco/tb.patch)
	$(call eco1_gates,$(ECO1_BUILD)/gates_frozen/src,$(ECO1_FROZEN_NETLIST),$(ECO1_BUILD)/gates_frozen/run)
	@for run in $(ECO1_FROZEN_FAILS); do \
	  $(call eco1_failed_checks,$(ECO1_BUILD)/gates_frozen/run,$$run); \
	done
	@for run in $(ECO1_FROZEN_PASSES); do \
	  grep -q "^PASS test=$$run " $(ECO1_BUILD)/gates_frozen/run/summary.txt \
	    && echo "$$run passes on the release 1.0 netlist, which has its outcomes" \
	    || { echo "$$run fails on the release 1.0 netlist, whose presetn outcomes it should share"; exit 1; }; \
	done
	@echo "every new run that tests a changed outcome fails on the release 1.0 netlist, as it must"
