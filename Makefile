LEVELS := lpm_lane lpm_engine lpm_top
SIGNOFF := signoff
PYTHON ?= python3

.PHONY: ci bench early pytest model

include flow/flow.mk

# FUNCTION
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

pytest:
	$(PYTHON) -m pytest -q model

# Rumur comes from the Debian package of that name. The models run outside CI.
model:
	bash model/murphi/run.sh

# CONTINUOUS INTEGRATION
ci: pytest bench flow-ci check-floorplan-bad
