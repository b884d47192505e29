# Bobolink-QU build. Stages are redone when the content of their inputs changes: each stage
# depends on a stamp that holds a hash of its inputs and is rewritten only when that changes.
BUILD := build
STAMPS := $(BUILD)/stamps
SIGNOFF := signoff
SIGNOFF_FLAGS := -j 4

include tools/tools.mk

RTL := rtl/qu_pkg.sv $(sort $(filter-out rtl/qu_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: all synth synth-slice synth-top bench bench-slice bench-top early signoff clean FORCE
all: slice-place

# STAMPS
# $(call stamp,NAME,COMMAND,FILES): build/stamps/NAME holds the hash of the command line, the
# tool versions and the files' content.
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; echo '$(TOOL_VERSIONS)'; sha256sum $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
SYNTH_COMMON := $(SYNTH_SCRIPT) flow/common/kit.tcl $(RTL)

$(eval $(call stamp,synth_qu_slice,$(SYNTH_RUN),$(SYNTH_COMMON) constraints/qu_slice.sdc))
$(eval $(call stamp,synth_bobolink_qu,$(SYNTH_RUN),$(SYNTH_COMMON) constraints/bobolink_qu.sdc))

define synthesis
$(BUILD)/synth/$(1)/$(1).v: $(STAMPS)/synth_$(1)
	@mkdir -p $$(@D)
	$(SYNTH_RUN) $(1) $$(@D) $(RTL) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $$(@D)/synth.log
endef
$(eval $(call synthesis,qu_slice))
$(eval $(call synthesis,bobolink_qu))

synth: synth-slice synth-top
synth-slice: $(BUILD)/synth/qu_slice/qu_slice.v
synth-top: $(BUILD)/synth/bobolink_qu/bobolink_qu.v

# EQUIVALENCE
# The slice netlist against its RTL, after synthesis, after global placement with its chains
# and after placement.
.PHONY: lec-slice lec-slice-global lec-slice-place
lec-slice: $(BUILD)/synth/qu_slice/qu_slice.v
	$(LEC_RUN) qu_slice $(BUILD)/synth/qu_slice $< $(BUILD)/lec/qu_slice_synth
lec-slice-global: $(BUILD)/slice/4_global.odb
	$(LEC_RUN) qu_slice $(BUILD)/synth/qu_slice $(BUILD)/slice/4_global.v $(BUILD)/lec/qu_slice_global scan
lec-slice-place: $(BUILD)/slice/5_place.odb
	$(LEC_RUN) qu_slice $(BUILD)/synth/qu_slice $(BUILD)/slice/5_place.v $(BUILD)/lec/qu_slice_place scan

# SLICE LAYOUT
include flow/slice.mk

# TOP LAYOUT
-include flow/top.mk

# FLOORPLAN CHECK
# Both placed levels must pass, and the bad top floorplan of tests/cases must fail: its log
# must end with a count of failed checks, so that a crash does not count as a failure.
CHECK := $(BUILD)/check
.PHONY: check-floorplan
check-floorplan: $(SLICE)/5_place.odb $(TOP)/place.odb
	@mkdir -p $(CHECK)
	CHECK_ODB=$(SLICE)/5_place.odb $(PNR_RUN) -log $(CHECK)/slice.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $(CHECK)/slice.log
	CHECK_ODB=$(TOP)/place.odb $(PNR_RUN) -log $(CHECK)/top.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $(CHECK)/top.log
	@if CHECK_DEF=tests/cases/top_floorplan_bad.def SLICE_LEF=$(TOP_SLICE_LEF) \
	  $(PNR_RUN) -log $(CHECK)/bad.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "the bad floorplan passed"; exit 1; fi
	@grep -E '^bobolink_qu: [1-9][0-9]* failed$$' $(CHECK)/bad.log

# CI FLOW
# Slice synthesis, the slice through global placement with its chains and the proof of that
# netlist, and top synthesis. Detailed placement, the clock tree and the top's layout stay out.
.PHONY: ci-flow
ci-flow: synth-slice slice-global lec-slice-global synth-top

# PROTOCOL MODELS
-include model/model.mk

# BENCH
# The sign-off's design and bench checks on the RTL, each level in its own folder.
bench: bench-slice bench-top
bench-slice:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/qu_slice.toml --only lock,design,bench --out $(BUILD)/bench/qu_slice
bench-top:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu.toml --only lock,design,bench --out $(BUILD)/bench/bobolink_qu

# EARLY CONSTRAINT CHECKS
early: $(SLICE)/5_place.def $(BUILD)/synth/bobolink_qu/bobolink_qu.v
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/qu_slice.toml --early $(SLICE)/5_place.def --out $(BUILD)/early/qu_slice
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu.toml --early $(BUILD)/synth/bobolink_qu/bobolink_qu.v --out $(BUILD)/early/bobolink_qu

$(SLICE)/5_place.def: $(SLICE)/5_place.odb

# LATER STAGES
# Clock tree, routing and GDS of each level, then the whole sign-off, slice first.
.PHONY: slice-route slice-gds top-gds
slice-route: $(SLICE)/7_route.odb
slice-gds: $(SLICE)/qu_slice.gds

$(SLICE)/7_route.odb: $(SLICE)/6_cts.odb flow/slice/route.tcl
	$(SLICE_RUN) -log $(SLICE)/7_route.log flow/slice/route.tcl

signoff: slice-gds top-gds
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/qu_slice.toml
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu.toml

clean:
	rm -rf $(BUILD)/synth $(BUILD)/slice $(BUILD)/top $(BUILD)/lec $(BUILD)/check $(STAMPS)

FORCE:
