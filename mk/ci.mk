# ----------------------------------------------------------------------------
# ci.mk : continuous-integration targets
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG := signoff/sukkur_pre.toml

.PHONY: ci ci-function ci-early

# Lock, design, bench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

# Constraints and taps on the stitched global placement
ci-early: build/flow/3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place_gp.odb --out build/ci/early

ci: ci-function refmodel-test checks-selftest ci-flow ci-early ci-floorplan

# ----------------------------------------------------------------------------
# Whole sign-off, outside CI
# ----------------------------------------------------------------------------
.PHONY: signoff

# Every stage to GDS and the hand-off views, the command, then the own checks.
# The run writes its figures to runs/signoff.csv, the record of the layout
# that make built; a trial run elsewhere leaves --record out. The own checks
# run whatever the verdict, and the target fails if either failed.
signoff: gds views
	@status=0; \
	echo "signoff run $(SIGNOFF_CONFIG) --out build/signoff/sukkur_pre --record"; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/sukkur_pre --record || status=$$?; \
	$(MAKE) checks || { [ $$status -ne 0 ] || status=1; }; \
	exit $$status
