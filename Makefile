# ILTX build targets

.PHONY: all
all: place

include flow/flow.mk
include formal/Makefile.model

SIGNOFF_CONFIG = signoff/iltx.toml

# The testbench on the RTL
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Constraints and taps on the database that CI placed
.PHONY: ci-early
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb

# Sign-off from a clean checkout: the flow to GDS, every check of the
# sign-off command in both modes, then the project's own checks
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory finish || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full || status=1; \
	scripts/project_checks.sh || status=1; \
	exit $$status
