# Verification and sign-off targets of Ophiuroid-XTC

SIGNOFF_CONFIG := signoff/xtc.toml
CI_CHECKS := lock,design,bench,coverage,mutants

# Extra options of the whole sign-off, for example --record after a change that moves its figures
SIGNOFF_OPTIONS :=

.PHONY: test bench signoff signoff-timing signoff-layout

# Function checks of the sources, with their own output folder
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci

# Continuous integration: sources, the flow through placement, equivalence, early sign-off and the floorplan check
test:
	@passed=0; failed=0; \
	for step in bench ci-flow equivalence early; do \
	    echo "test: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "test: $$step passed"; \
	    else failed=$$((failed + 1)); echo "test: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every level from a clean checkout to GDS and views, then the whole sign-off and the project's own checks on the
# final database. Both parts run, and the target fails if either does.
signoff: layout views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=6_final CHECK_LAYOUT_STAGE=6_final \
	    CHECK_SPEF=$(BUILD)/6_final.spef || status=1; \
	exit $$status
