# Continuous integration and sign-off targets

SIGNOFF_LEVELS := eom_channel shaula_eom
ECO_LEVELS := shaula_eom_eco1
ECO2_LEVELS := eom_channel_eco2 shaula_eom_eco2
ECO3_LEVELS := eom_channel_eco3 shaula_eom_eco3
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
ci-function: eco-rtl eco-bench-src eco3-src
	for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off checks $(CI_CHECKS) of $$level"; \
	  signoff run signoff/$$level.toml -j 4 --only $(CI_CHECKS) --out build/signoff/ci_$$level || exit 1; \
	done
	for level in $(ECO_LEVELS) $(ECO3_LEVELS); do \
	  echo "sign-off checks $(CI_ECO_CHECKS) of $$level"; \
	  signoff run signoff/$$level.toml -j 4 --only $(CI_ECO_CHECKS) --out build/signoff/ci_$$level || exit 1; \
	done

# Both levels at full size to GDS, the channel first since the top is built on its views, then the ECO
# of release 1.1, the spare cells of release 1.2 and the ECO of release 1.3
ci-flow:
	$(MAKE) LEVEL=channel gds views
	$(MAKE) LEVEL=top gds
	$(MAKE) eco1
	$(MAKE) eco2
	$(MAKE) eco3

# Routed levels: legal placement and macros, supplies, router violations, unrouted nets and slack
LAYOUT_CHECKS ?= placement,grid,routing,slack,constrained,sdc,frozen
ci-layout:
	for level in $(SIGNOFF_LEVELS) $(ECO_LEVELS) $(ECO2_LEVELS) $(ECO3_LEVELS); do \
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
	$(MAKE) eco3-equiv-patch eco3-equiv-channel eco3-equiv-top

# Flat timing across the levels, the hold report by cause, the crossing bounds, scan enable timing and
# capture timing by enable, each with its run that must fail. Release 1.3's checks run in make signoff
# alone, because their flat timing misses a listed target (runs/eco3.rst).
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

# Every level from a clean build to GDS, then the sign-off command at all seven levels and the project's
# own checks on every routed database. Release 1.0's top and the ECOs build beside release 1.2's
# channel, and release 1.3's ECO after release 1.2's top. The sign-off runs go two at a time: the three
# channels first, then the four tops one after another, each after its channel's run, which its levels
# check reads; the project's checks, which read no sign-off output, take the second slot beside them. The tops were put one at a time
# before their memory was measured: in the clean build of commit 54d0550 the machine held at most
# 21 GB in use, also while one top's sign-off ran beside another top's release run, so two tops side
# by side would likely fit, but that order has not been run whole.
SIGNOFF_JOBS ?= 2
SIGNOFF_ORDER := eom_channel eom_channel_eco2 eom_channel_eco3 shaula_eom shaula_eom_eco2 shaula_eom_eco1 shaula_eom_eco3

.PHONY: signoff-build signoff-build-top signoff-runs signoff-checks

signoff-build:
	$(MAKE) LEVEL=channel gds views
	$(MAKE) -j 2 signoff-build-top eco2-channel
	$(MAKE) eco2-top
	$(MAKE) eco3

signoff-build-top:
	$(MAKE) LEVEL=top gds
	$(MAKE) eco1 eco-bench-src

# One level's run, its log beside the folder that the run empties and its exit status kept
signoff-run-%:
	@mkdir -p build/signoff
	@echo "sign-off of $*, log in build/signoff/$*.log"
	@signoff run signoff/$*.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	echo $$? > build/signoff/$*.status; tail -1 build/signoff/$*.log

signoff-run-shaula_eom signoff-run-shaula_eom_eco1: signoff-run-eom_channel
signoff-run-shaula_eom_eco2: signoff-run-eom_channel_eco2 signoff-run-shaula_eom
signoff-run-shaula_eom_eco1: signoff-run-shaula_eom_eco2
signoff-run-shaula_eom_eco3: signoff-run-eom_channel_eco3 signoff-run-shaula_eom_eco1

# The project's checks on every routed database, one after another, the status of each kept
SIGNOFF_CHECKS := channel-scan-sim top-scan-sim channel-scan-capture top-scan-capture xcheck \
  channel-equiv top-equiv flat-timing hold-report crossing-report scan-enable-timing capture-timing \
  eco1-checks eco2-checks eco3-checks

signoff-checks:
	@mkdir -p build/signoff
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	  case $$check in \
	    channel-*|top-*) target="LEVEL=$${check%%-*} $${check#*-}" ;; \
	    *) target=$$check ;; \
	  esac; \
	  echo "project check $$check, log in build/signoff/check_$$check.log"; \
	  $(MAKE) -j 1 $$target > build/signoff/check_$$check.log 2>&1; rc=$$?; \
	  tail -3 build/signoff/check_$$check.log; \
	  test $$rc = 0 || { echo "project check $$check exited $$rc"; status=1; }; \
	done; echo $$status > build/signoff/checks.status; exit $$status

signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_ORDER))
	@status=0; for level in $(SIGNOFF_ORDER); do \
	  test "$$(cat build/signoff/$$level.status)" = 0 || { echo "sign-off of $$level exited $$(cat build/signoff/$$level.status)"; status=1; }; \
	done; exit $$status

signoff:
	$(MAKE) signoff-build
	$(MAKE) -j $(SIGNOFF_JOBS) -k signoff-runs signoff-checks

# Release bars at every level, on the build and the figures that make signoff left
release:
	status=0; \
	for level in $(SIGNOFF_ORDER); do \
	  signoff run signoff/$$level.toml -j 4 --release --out build/signoff/release_$$level || status=1; \
	done; \
	exit $$status
