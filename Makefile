include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/ldpc_decoder.toml
SIGNOFF_BUILD := build/signoff

.PHONY: all bench function coverage model-check early ci ci-flow signoff own-checks own-faults

all: layout

# FUNCTION

# Sign-off reads the aged library, the SRAM corner views and the flow's SRAM LEF copies in every run.
SIGNOFF_INPUTS := $(SLOW_LIB) $(SRAM_CORNER_LIBS) $(MACRO_LEFS)

bench: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_BUILD)/bench

function: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_BUILD)/function

model-check:
	python3 model/selfcheck.py

# EARLY SIGN-OFF ON THE PLACED DATABASE

early: $(PLACE_ODB) $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB)

# CONTINUOUS INTEGRATION

# The function checks and the flow run side by side; the flow's own checks and the early
# sign-off then judge the placed database.
ci-flow: place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

ci:
	$(MAKE) -j2 function ci-flow
	$(MAKE) model-check
	$(MAKE) four-state
	$(MAKE) four-state-fault
	$(MAKE) mutant-proofs
	$(MAKE) mutant-proofs-fault

# SIGN-OFF

# Every own check runs, whatever the others give; the target fails if any of them fails and
# names those that did.
OWN_CHECKS := check-floorplan check-clock-trunks check-trunk-spacing check-clock-tree check-wire-stubs scan-shift four-state peer-reset-paths \
    check-abstract

own-checks: layout
	@failed=; for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	    if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Each own check is seen to fail on a damaged input.
OWN_FAULTS := check-floorplan-fault check-clock-fault check-trunk-spacing-fault check-wire-stubs-fault scan-shift-fault four-state-fault \
    peer-reset-paths-fault check-abstract-fault

own-faults: layout
	@failed=; for check in $(OWN_FAULTS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	    if [ -n "$$failed" ]; then echo "fault tests failed:$$failed"; exit 1; fi; echo "fault tests passed"

# The own checks run whatever the command's verdict, and either failure fails the target.
# SIGNOFF_ARGS passes options to the command, for example --record or -j.
SIGNOFF_ARGS ?=
signoff: layout
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); verdict=$$?; $(MAKE) own-checks || exit 1; exit $$verdict
