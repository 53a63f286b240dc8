# Continuous integration and sign-off targets

SIGNOFF_LEVELS := eom_channel shaula_eom
ECO_LEVELS := shaula_eom_eco1
CI_CHECKS ?= lock,design,bench,coverage,mutants

# Flags of the full sign-off runs
SIGNOFF_FLAGS ?= --record

.PHONY: release ci ci-model ci-function ci-flow ci-layout ci-early ci-floorplan ci-equiv ci-timing signoff bench model

# Reference model self-test
model ci-model:
	python3 model/selftest.py

# Testbench runs in Verilator
bench:
	bash tb/run.sh

# Sign-off's function checks at both levels, each into a folder of its own
# The ECO's bench runs in CI too; its coverage and mutants, which take a quarter of an hour, run in
# make signoff
CI_ECO_CHECKS ?= lock,design,bench
ci-function: eco-rtl eco-bench-src
	for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off checks $(CI_CHECKS) of $$level"; \
	  signoff run signoff/$$level.toml -j 4 --only $(CI_CHECKS) --out build/signoff/ci_$$level || exit 1; \
	done
	for level in $(ECO_LEVELS); do \
	  echo "sign-off checks $(CI_ECO_CHECKS) of $$level"; \
	  signoff run signoff/$$level.toml -j 4 --only $(CI_ECO_CHECKS) --out build/signoff/ci_$$level || exit 1; \
	done

# Both levels at full size to GDS, the channel first since the top is built on its views
ci-flow:
	$(MAKE) LEVEL=channel gds views
	$(MAKE) LEVEL=top gds
	$(MAKE) eco1

# Routed levels: legal placement and macros, supplies, router violations, unrouted nets and slack
LAYOUT_CHECKS ?= placement,grid,routing,slack,constrained,sdc,frozen
ci-layout:
	for level in $(SIGNOFF_LEVELS) $(ECO_LEVELS); do \
	  echo "sign-off checks $(LAYOUT_CHECKS) of $$level"; \
	  signoff run signoff/$$level.toml -j 4 --only $(LAYOUT_CHECKS) --out build/signoff/ci_layout_$$level || exit 1; \
	done

# Constraints and taps of each placed level
ci-early:
	signoff run signoff/eom_channel.toml --early build/eom_channel/place.def --out build/signoff/ci_early_eom_channel
	signoff run signoff/shaula_eom.toml --early build/shaula_eom/place.def --out build/signoff/ci_early_shaula_eom

# Floorplan and scan targets of the placed channel, and the run that must fail
ci-floorplan:
	$(MAKE) LEVEL=channel check check_bad

# Last netlist of each level's flow against its RTL
ci-equiv:
	$(MAKE) LEVEL=channel equiv
	$(MAKE) LEVEL=top equiv
	$(MAKE) eco1-equiv

# Flat timing across the levels, the hold report by cause, the crossing bounds, scan enable timing and
# capture timing by enable, each with its run that must fail
ci-timing:
	$(MAKE) flat-timing flat-timing-bad
	$(MAKE) hold-report hold-report-bad
	$(MAKE) crossing-report crossing-report-bad
	$(MAKE) scan-enable-timing scan-enable-timing-bad
	$(MAKE) capture-timing capture-timing-bad
	$(MAKE) eco1-checks eco1-checks-bad

ci: ci-model ci-function ci-flow ci-layout ci-early ci-floorplan ci-equiv ci-timing
	@echo "ci: model, function checks, flow, layout checks, early sign-off, floorplan check, equivalence and timing checks done"
	@echo "8 passed, 0 failed"

# Every level from a clean build to GDS, the ECO included, then the sign-off command and the project's
# own checks, on release 1.0's top and on the ECO's
signoff:
	$(MAKE) LEVEL=channel gds views
	$(MAKE) LEVEL=top gds
	$(MAKE) eco1 eco-bench-src
	status=0; \
	for level in $(SIGNOFF_LEVELS) $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) LEVEL=channel scan-sim || status=1; \
	$(MAKE) LEVEL=top scan-sim || status=1; \
	for level in channel top; do $(MAKE) LEVEL=$$level scan-capture || status=1; done; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) LEVEL=channel equiv || status=1; \
	$(MAKE) LEVEL=top equiv || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) hold-report || status=1; \
	$(MAKE) crossing-report || status=1; \
	$(MAKE) scan-enable-timing || status=1; \
	$(MAKE) capture-timing || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

# Release bars at both levels, on the build and the figures that make signoff left
release:
	status=0; \
	for level in $(SIGNOFF_LEVELS) $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 --release --out build/signoff/release_$$level || status=1; \
	done; \
	exit $$status
