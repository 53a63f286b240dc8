# Release 1.4 bench runs

.PHONY: eco4-bench eco4-bench-frozen

ECO4_BENCH_BUILD := build/eco4/bench

# Runs and checks added with the checker's repair, each of which must fail on release 1.3's RTL on its
# own checks
ECO4_RUNS := userlock userscan refetchreset
ECO4_FROZEN_FAILS := $(ECO4_RUNS)

# Every run, old and new, on the repaired RTL and bench
eco4-bench:
	$(call eco1_copy,$(ECO4_BENCH_BUILD)/src,eco/rtl.patch eco/tb.patch eco3/rtl.patch eco3/tb.patch eco4/rtl.patch eco4/tb.patch)
	$(call eco1_bench,$(ECO4_BENCH_BUILD)/src,$(ECO4_BENCH_BUILD)/bench,)
	@test "$$(cat $(ECO4_BENCH_BUILD)/bench/status)" = 0 && grep -q ' passed, 0 failed$$' $(ECO4_BENCH_BUILD)/bench/summary.txt \
	  || { echo "eco4-bench: not every run passed"; exit 1; }

# The new runs with the repaired bench on release 1.3's RTL, the record that they were seen failing
eco4-bench-frozen:
	$(call eco1_copy,$(ECO4_BENCH_BUILD)/frozen/src,eco/rtl.patch eco/tb.patch eco3/rtl.patch eco3/tb.patch eco4/tb.patch)
	$(call eco1_bench,$(ECO4_BENCH_BUILD)/frozen/src,$(ECO4_BENCH_BUILD)/frozen/bench,$(addprefix +test=,$(ECO4_RUNS)))
	@for run in $(ECO4_FROZEN_FAILS); do \
	  $(call eco1_failed_checks,$(ECO4_BENCH_BUILD)/frozen/bench,$$run); \
	done
	@echo "every new run fails on release 1.3's RTL, as it must"
