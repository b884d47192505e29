# RELEASE 2.2 FUNCTION
# Lock, design, bench, coverage, mutants and fault cases of both configurations of release 2.2 on
# build/lp/src, side by side on two threads each. Every run empties its folder first, so these
# folders belong to this target alone.
VERIFY_LP := $(BUILD)/verify_lp
VERIFY_LP_CHECKS := lock,design,bench,coverage,mutants,faults

.PHONY: verify-lp
verify-lp: $(LP_SRC)/applied
	@mkdir -p $(VERIFY_LP); status=0; \
	  $(SIGNOFF) run -j 2 signoff/qu_slice_lp.toml --only $(VERIFY_LP_CHECKS) --out $(VERIFY_LP)/slice \
	    > $(VERIFY_LP)/slice.log 2>&1 & slice=$$!; \
	  $(SIGNOFF) run -j 2 signoff/bobolink_qu_lp.toml --only $(VERIFY_LP_CHECKS) --out $(VERIFY_LP)/top \
	    > $(VERIFY_LP)/top.log 2>&1 & top=$$!; \
	  wait $$slice || status=1; wait $$top || status=1; \
	  tail -n 1 $(VERIFY_LP)/slice.log $(VERIFY_LP)/top.log; exit $$status
