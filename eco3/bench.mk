# Release 1.3 bench runs

.PHONY: eco3-bench eco3-bench-frozen

ECO3_BENCH_BUILD := build/eco3/bench

# Runs added with the four repairs, each of which must fail on release 1.2's RTL on its own checks
ECO3_RUNS := ringclear userlength userreset heldrequest sramreset
ECO3_FROZEN_FAILS := $(ECO3_RUNS)

# Every run, old and new, on the patched RTL and bench
eco3-bench:
	$(call eco1_copy,$(ECO3_BENCH_BUILD)/src,eco/rtl.patch eco/tb.patch eco3/rtl.patch eco3/tb.patch)
	$(call eco1_bench,$(ECO3_BENCH_BUILD)/src,$(ECO3_BENCH_BUILD)/bench,)
	@test "$$(cat $(ECO3_BENCH_BUILD)/bench/status)" = 0 && grep -q ' passed, 0 failed$$' $(ECO3_BENCH_BUILD)/bench/summary.txt \
	  || { echo "eco3-bench: not every run passed"; exit 1; }

# The new runs with the patched bench on release 1.2's RTL, the record that they were seen failing
eco3-bench-frozen:
	$(call eco1_copy,$(ECO3_BENCH_BUILD)/frozen/src,eco/rtl.patch eco/tb.patch eco3/tb.patch)
	$(call eco1_bench,$(ECO3_BENCH_BUILD)/frozen/src,$(ECO3_BENCH_BUILD)/frozen/bench,$(addprefix +test=,$(ECO3_RUNS)))
	@for run in $(ECO3_FROZEN_FAILS); do \
	  $(call eco1_failed_checks,$(ECO3_BENCH_BUILD)/frozen/bench,$$run); \
	done
	@echo "every new run fails on release 1.2's RTL, as it must"
