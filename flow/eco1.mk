# LATE CHANGE 1
# Release 1.0 stays as it is. The patches of eco/ go onto a copy of the RTL, the interface and the
# bench, and the ECO stages start from release 1.0's routed top.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := $(RTL) $(wildcard tb/*) doc/interface.rst

$(eval $(call stamp,eco1_src,cp rtl tb doc,$(ECO1_PATCHES) $(ECO1_COPIED)))

$(ECO1_SRC)/applied: $(STAMPS)/eco1_src
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb doc $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SRC) -i $(CURDIR)/$$patch > /dev/null \
	    || { echo "$$patch does not apply"; rm -rf $(ECO1_SRC); exit 1; }; done
	@echo $(ECO1_PATCHES) > $@

.PHONY: eco1-src bench-eco1
eco1-src: $(ECO1_SRC)/applied

# The sign-off's design, bench and coverage checks on the patched RTL
bench-eco1: eco1-src
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu_eco1.toml --only lock,design,bench,coverage --out $(BUILD)/bench/bobolink_qu_eco1

# SYNTHESIS AND PROOF
# The patched top is synthesized afresh with the release's script and constraints. Its netlist
# gives the cones that the ECO copies into the routed top.
ECO1_RTL = $(RTL:rtl/%=$(ECO1_SRC)/rtl/%)
$(eval $(call stamp,eco1_synth,$(SYNTH_RUN),$(SYNTH_COMMON) $(SYNTH_SDC_bobolink_qu) $(ECO1_PATCHES)))

$(ECO1)/synth/bobolink_qu.v: $(ECO1_SRC)/applied $(STAMPS)/eco1_synth
	@mkdir -p $(@D)
	SYNTH_SDC=$(SYNTH_SDC_bobolink_qu) $(SYNTH_RUN) bobolink_qu $(@D) $(ECO1_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAULT)' $(@D)/synth.log; then rm -f $@; exit 1; fi
	@grep -E '^(cells|registers|area|worst slack) ' $(@D)/synth.log

.PHONY: eco1-synth lec-eco1-synth
eco1-synth: $(ECO1)/synth/bobolink_qu.v
lec-eco1-synth: $(ECO1)/synth/bobolink_qu.v
	$(LEC_RUN) bobolink_qu $(ECO1)/synth $< $(BUILD)/lec/eco1_synth
