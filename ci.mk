# Continuous integration and sign-off targets

SIGNOFF_LEVELS := eom_channel shaula_eom
CI_LOG := build/ci

.PHONY: ci ci-function ci-model ci-flow-channel ci-flow-top ci-early ci-equiv bench model

# Reference model self-test
model:
	python3 model/selftest.py

# Testbench runs in Verilator
bench:
	bash tb/run.sh

# Sign-off's function checks at both levels, each into a folder of its own
ci-function:
	@mkdir -p $(CI_LOG)
	for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off function checks of $$level"; \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out build/signoff/ci_$$level || exit 1; \
	done

ci-model:
	python3 model/selftest.py

# Full-size flow as far as it goes this far
ci-flow-channel:
	$(MAKE) LEVEL=channel place grt check check_bad

ci-flow-top:
	$(MAKE) LEVEL=top place

# Constraints and taps of each placed level
ci-early:
	signoff run signoff/eom_channel.toml --early build/eom_channel/place.def
	signoff run signoff/shaula_eom.toml --early build/shaula_eom/place.def

# Last netlist of each level's flow against its RTL
ci-equiv:
	$(MAKE) LEVEL=channel equiv
	$(MAKE) LEVEL=top equiv

CI_CHECKS ?= lock,design,bench

ci: ci-model ci-function ci-flow-channel ci-flow-top ci-early ci-equiv
	@echo "ci: every step passed"
