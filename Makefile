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
# tool versions, a grade's settings of that level (FLOW_SETTINGS_slice for slice_*, and so on)
# and the files' content. The files' paths stay out of it, so that a build in another folder
# (BUILD=...) keeps the stamps of the same netlist.
stamp_settings = $(if $(FLOW_SETTINGS_$(firstword $(subst _, ,$(1)))),echo '$(FLOW_SETTINGS_$(firstword $(subst _, ,$(1))))';)
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; echo '$(TOOL_VERSIONS)'; $(call stamp_settings,$(1)) sha256sum $(3) | cut -d ' ' -f 1; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
SYNTH_COMMON := $(SYNTH_SCRIPT) flow/common/kit.tcl $(RTL)

SYNTH_SDC_qu_slice := constraints/qu_slice.sdc
SYNTH_SDC_bobolink_qu := constraints/bobolink_qu.sdc

# A speed grade's constraints set its clock and bounds and then read the release's, which
# GRADE_SDC_SOURCES names, so that the stamps follow them too.
GRADE_SDC_SOURCES :=
$(eval $(call stamp,synth_qu_slice,$(SYNTH_RUN),$(SYNTH_COMMON) $(SYNTH_SDC_qu_slice) $(GRADE_SDC_SOURCES)))
$(eval $(call stamp,synth_bobolink_qu,$(SYNTH_RUN),$(SYNTH_COMMON) $(SYNTH_SDC_bobolink_qu) $(GRADE_SDC_SOURCES)))

# A constraint that synthesis could not apply fails the run and removes the netlist.
define synthesis
$(BUILD)/synth/$(1)/$(1).v: $(STAMPS)/synth_$(1)
	@mkdir -p $$(@D)
	SYNTH_SDC=$$(SYNTH_SDC_$(1)) $(SYNTH_RUN) $(1) $$(@D) $(RTL) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAULT)' $$(@D)/synth.log; then rm -f $$@; exit 1; fi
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

# LATE CHANGE 1
include flow/eco1.mk
include flow/grade.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/lp.mk
-include lp/ports.mk lp/tests.mk lp/power.mk guard.mk
-include lp/markers.mk

# FLOORPLAN CHECK
# Both placed levels must pass, and the bad top floorplan and the all-SLVT slice of tests/cases
# must fail: their logs must name the failed checks, so that a crash does not count as a failure.
CHECK := $(BUILD)/check

# $(call floorplan_faults,SLICE_ODB,SLICE_LEF,STEM): the bad top floorplan, read with the slice
# abstract SLICE_LEF, and an all-SLVT copy of SLICE_ODB must both fail, with logs under STEM.
define floorplan_faults
	@if CHECK_DEF=tests/cases/top_floorplan_bad.def SLICE_LEF=$(2) \
	  $(PNR_RUN) -log $(CHECK)/$(3)_bad.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "the bad floorplan passed"; exit 1; fi
	@grep -E '^bobolink_qu: [1-9][0-9]* failed$$' $(CHECK)/$(3)_bad.log
	FAULT_IN=$(1) FAULT_OUT=$(CHECK)/$(3)_all_slvt.odb $(PNR_RUN) \
	  tests/cases/slice_all_slvt.tcl > $(CHECK)/$(3)_slvt_case.log 2>&1
	@if CHECK_ODB=$(CHECK)/$(3)_all_slvt.odb $(PNR_RUN) -log $(CHECK)/$(3)_slvt.log \
	  scripts/check_floorplan.tcl > /dev/null; then echo "the all-SLVT slice passed"; exit 1; fi
	@grep -E '^FAIL  slvt_share' $(CHECK)/$(3)_slvt.log
endef

.PHONY: check-floorplan
check-floorplan: $(SLICE)/5_place.odb $(TOP)/place.odb
	@mkdir -p $(CHECK)
	CHECK_ODB=$(SLICE)/5_place.odb $(PNR_RUN) -log $(CHECK)/slice.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $(CHECK)/slice.log
	CHECK_ODB=$(TOP)/place.odb $(PNR_RUN) -log $(CHECK)/top.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $(CHECK)/top.log
	$(call floorplan_faults,$(SLICE)/5_place.odb,$(TOP_SLICE_LEF),placed)

# CI FLOW
# Slice synthesis, the slice through global placement with its chains and the proof of that
# netlist, and top synthesis. Detailed placement, the clock tree and the top's layout stay out.
.PHONY: ci-flow
ci-flow: synth-slice slice-global lec-slice-global synth-top

# CI FAULTS
# Each case of tests/cases breaks one thing that the flow must refuse: synthesis, or the
# slice's global placement run on a copy of the good grid stage. The run must fail, and its
# log must name the fault, so that a crash does not count as a catch.
FAULTS := $(BUILD)/faults
FAULT_CASES := sdc-unmatched sdc-unconstrained macro-outside macro-off-grid macro-overlap macro-rotated supply-open
FAULT_sdc-unmatched := objects match nothing
FAULT_sdc-unconstrained := check_setup is not clean
FAULT_macro-outside := lies outside the core
FAULT_macro-off-grid := is off the placement grid
FAULT_macro-overlap := overlaps
FAULT_macro-rotated := is turned to R90
FAULT_supply-open := supply pins are not connected

.PHONY: ci-flow-faults fault-synthesis $(addprefix fault-,$(FAULT_CASES))
ci-flow-faults: fault-synthesis $(addprefix fault-,$(FAULT_CASES))

fault-synthesis:
	@rm -rf $(FAULTS)/synthesis && mkdir -p $(FAULTS)/synthesis
	@if $(MAKE) --no-print-directory BUILD=$(FAULTS)/synthesis SYNTH_SDC_qu_slice=tests/cases/qu_slice_unmatched.sdc \
	  synth-slice > $(FAULTS)/synthesis/make.log 2>&1; then echo "synthesis: not caught"; exit 1; fi
	@grep -m1 -E '$(SYNTH_SDC_FAULT)' $(FAULTS)/synthesis/make.log | sed 's/^/synthesis: caught: /' | grep . \
	  || { echo "synthesis: failed for another reason"; tail -5 $(FAULTS)/synthesis/make.log; exit 1; }

# $(call fault_stage,CASE,SDC): global placement on the case's folder, which must fail on the fault
define fault_stage
	@if SLICE_BUILD=$(FAULTS)/$(1) SLICE_SDC=$(2) $(PNR_RUN) -log $(FAULTS)/$(1)/4_global.log \
	  flow/slice/global_place.tcl > /dev/null 2>&1; then echo "$(1): not caught"; exit 1; fi
	@grep -m1 -E '$(FAULT_$(1))' $(FAULTS)/$(1)/4_global.log | sed 's/^/$(1): caught: /' | grep . \
	  || { echo "$(1): failed for another reason"; tail -5 $(FAULTS)/$(1)/4_global.log; exit 1; }
endef

# The constraint cases read a faulty SDC on a copy of the grid stage.
define fault_constraints
fault-sdc-$(1): $$(SLICE)/3_pdn.odb
	@rm -rf $$(FAULTS)/sdc-$(1) && mkdir -p $$(FAULTS)/sdc-$(1)
	@cp $$< $$(FAULTS)/sdc-$(1)/3_pdn.odb
	$$(call fault_stage,sdc-$(1),tests/cases/qu_slice_$(1).sdc)
endef
$(foreach case,$(filter sdc-%,$(FAULT_CASES)),$(eval $(call fault_constraints,$(case:sdc-%=%))))

# The database cases break a copy of the grid stage by a script of their own.
define fault_database
fault-$(1): $$(SLICE)/3_pdn.odb
	@rm -rf $$(FAULTS)/$(1) && mkdir -p $$(FAULTS)/$(1)
	@FAULT_IN=$$< FAULT_OUT=$$(FAULTS)/$(1)/3_pdn.odb $$(PNR_RUN) tests/cases/slice_$(subst -,_,$(1)).tcl \
	  > $$(FAULTS)/$(1)/fault.log 2>&1 || { tail -5 $$(FAULTS)/$(1)/fault.log; exit 1; }
	$$(call fault_stage,$(1),$$(SLICE_SDC))
endef
$(foreach case,$(filter macro-% supply-%,$(FAULT_CASES)),$(eval $(call fault_database,$(case))))

# PROTOCOL MODELS
-include model/model.mk

# OWN CHECKS AND CONTINUOUS INTEGRATION
include checks.mk
include ci.mk

# BENCH
# The sign-off's design, bench and coverage checks on the RTL, each level in its own folder. Coverage
# reads the bench's own runs, so it adds about a minute.
bench: bench-slice bench-top
bench-slice:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/qu_slice.toml --only lock,design,bench,coverage --out $(BUILD)/bench/qu_slice
bench-top:
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu.toml --only lock,design,bench,coverage --out $(BUILD)/bench/bobolink_qu

# EARLY CONSTRAINT CHECKS
early: $(SLICE)/5_place.def $(BUILD)/synth/bobolink_qu/bobolink_qu.v
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/qu_slice.toml --early $(SLICE)/5_place.def --out $(BUILD)/early/qu_slice
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu.toml --early $(BUILD)/synth/bobolink_qu/bobolink_qu.v --out $(BUILD)/early/bobolink_qu

$(SLICE)/5_place.def: $(SLICE)/5_place.odb

# SIGN-OFF
# Every level of every release from synthesis to GDS, with the project's own checks of each:
# release 1.0's slice and top, late change 1 as an ECO on that top (release 1.1), and the speed
# grade's slice and top (release 2.0), late change 2 as a metal-only ECO on the grade's top
# (release 2.1), late change 3 as a metal-only ECO on release 2.1's top, and release 2.2 built
# afresh for power. The released DEFs must equal their digests. The three slices are signed off
# first, since the tops' levels checks read their runs, then the tops two at a time, since three
# top runs side by side need more memory than the machine's 47 GB. The configurations read the
# default build folder.
ECO1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
RELEASE_SIGNOFF_INPUTS := slice-gds slice-views slice-final-timing top-gds top-final-timing bump-sources \
  bump-sources-fault flat-timing flat-timing-fault check-floorplan slice-check-route top-check-route \
  scan-shift-slice scan-shift-top four-state-slice four-state-top checks-faults eco1-gds eco1-final-timing \
  eco1-checks lec-eco1-synth
ECO2_SIGNOFF_INPUTS := eco2-gds eco2-final-timing eco2-views eco2-checks eco2-masks eco2-masks-fault lec-eco2-synth \
  release-digests release-digests-fault
ECO3_SIGNOFF_INPUTS := eco3-gds eco3-final-timing eco3-views eco3-checks eco3-masks eco3-abstract lec-eco3-synth
# Release 2.2 in its own sub-make, after the released levels, since it reads release 2.0's slice pins
LP_SIGNOFF_TARGETS := slice-gds slice-views slice-final-timing top-gds top-final-timing bump-sources \
  flat-timing flat-timing-fault check-floorplan slice-check-route top-check-route scan-shift-slice \
  scan-shift-top four-state-slice four-state-top
LP_SIGNOFF_INPUTS := lp-signoff-inputs lp-marker-drc lp-marker-drc-fault compare-ports-lp compare-ports-lp-fault

# $(call signoff_start,FLAGS,CONFIGURATION,OUT): one sign-off in the background, its log beside OUT.
# A finished report already in OUT is first copied to build/reports (scripts/keep_report.sh),
# since a run empties its folder; if that copy fails, nothing starts.
signoff_start = scripts/keep_report.sh $(BUILD)/$(3) || exit 1; \
  $(SIGNOFF) run $(1) signoff/$(2).toml --out $(BUILD)/$(3) > $(BUILD)/$(3).log 2>&1 &

.PHONY: handoff signoff-inputs
# Release 2.1 and the digests follow in a make of their own, once release 2.0 is built, because the
# grade's sub-make must not run twice side by side.
signoff-inputs:
	$(MAKE) --no-print-directory $(RELEASE_SIGNOFF_INPUTS) grade-signoff-inputs
	$(MAKE) --no-print-directory $(ECO2_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory $(ECO3_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory $(LP_SIGNOFF_INPUTS)

.PHONY: lp-signoff-inputs
lp-signoff-inputs: $(LP_SRC)/applied $(LP_GRID_SLICE_LEF)
	$(LP_MAKE) $(LP_SIGNOFF_TARGETS)

signoff: signoff-inputs
	@status=0; \
	  $(call signoff_start,$(SIGNOFF_FLAGS),qu_slice,signoff_slice) slice=$$!; \
	  $(call signoff_start,$(GRADE_SIGNOFF_FLAGS),qu_slice_1000,signoff_slice_1000) grade_slice=$$!; \
	  $(call signoff_start,$(SIGNOFF_FLAGS),qu_slice_lp,signoff_slice_lp) lp_slice=$$!; \
	  wait $$slice || status=1; wait $$grade_slice || status=1; wait $$lp_slice || status=1; \
	  tail -n 1 $(BUILD)/signoff_slice.log $(BUILD)/signoff_slice_1000.log $(BUILD)/signoff_slice_lp.log; \
	  $(call signoff_start,$(SIGNOFF_FLAGS),bobolink_qu,signoff_top) top=$$!; \
	  $(call signoff_start,$(ECO1_SIGNOFF_FLAGS),bobolink_qu_eco1,signoff_eco1) eco=$$!; \
	  wait $$top || status=1; wait $$eco || status=1; \
	  tail -n 1 $(BUILD)/signoff_top.log $(BUILD)/signoff_eco1.log; \
	  $(call signoff_start,$(GRADE_SIGNOFF_FLAGS),bobolink_qu_1000,signoff_top_1000) grade_top=$$!; \
	  $(call signoff_start,$(GRADE_SIGNOFF_FLAGS),bobolink_qu_1000_eco2,signoff_eco2) eco2=$$!; \
	  wait $$grade_top || status=1; wait $$eco2 || status=1; \
	  tail -n 1 $(BUILD)/signoff_top_1000.log $(BUILD)/signoff_eco2.log; \
	  $(call signoff_start,$(GRADE_SIGNOFF_FLAGS),bobolink_qu_1000_eco3,signoff_eco3) eco3=$$!; \
	  $(call signoff_start,$(SIGNOFF_FLAGS),bobolink_qu_lp,signoff_top_lp) lp_top=$$!; \
	  wait $$eco3 || status=1; wait $$lp_top || status=1; \
	  tail -n 1 $(BUILD)/signoff_eco3.log $(BUILD)/signoff_top_lp.log; exit $$status

# The speed grade's slice, then its two tops side by side (releases 2.0 and 2.1), then late change
# 3's top, from a build whose inputs are made: a group of the release run that can run on its own
# from a kept build.
.PHONY: signoff-grade
signoff-grade:
	@status=0; \
	  $(call signoff_start,$(GRADE_SIGNOFF_FLAGS),qu_slice_1000,signoff_slice_1000) grade_slice=$$!; \
	  wait $$grade_slice || status=1; tail -n 1 $(BUILD)/signoff_slice_1000.log; \
	  $(call signoff_start,$(GRADE_SIGNOFF_FLAGS),bobolink_qu_1000,signoff_top_1000) grade_top=$$!; \
	  $(call signoff_start,$(GRADE_SIGNOFF_FLAGS),bobolink_qu_1000_eco2,signoff_eco2) eco2=$$!; \
	  wait $$grade_top || status=1; wait $$eco2 || status=1; \
	  tail -n 1 $(BUILD)/signoff_top_1000.log $(BUILD)/signoff_eco2.log; \
	  $(call signoff_start,$(GRADE_SIGNOFF_FLAGS),bobolink_qu_1000_eco3,signoff_eco3) eco3=$$!; \
	  wait $$eco3 || status=1; tail -n 1 $(BUILD)/signoff_eco3.log; exit $$status

# BUMP FEED POINTS
# The sign-off's supply sources follow the top's power grid. The committed list must equal
# the one written from the grid of this build; UPDATE=1 replaces it.
.PHONY: bump-sources
BUMPS_FILE := signoff/bobolink_qu.bumps.toml
bump-sources: $(TOP)/pdn.odb scripts/bump_sources.tcl
	BUMP_ODB=$(TOP)/pdn.odb BUMP_OUT=$(TOP)/bumps.toml $(PNR_RUN) -log $(TOP)/bumps.log scripts/bump_sources.tcl > /dev/null
	@grep '^bump sources:' $(TOP)/bumps.log
	@if [ -n "$(UPDATE)" ]; then cp $(TOP)/bumps.toml $(BUMPS_FILE); fi
	@cmp -s $(TOP)/bumps.toml $(BUMPS_FILE) || \
	  { echo "$(BUMPS_FILE) differs from the grid of this build"; exit 1; }

# The grid without its VDDA straps must fail, naming a VDDA bump.
.PHONY: bump-sources-fault
bump-sources-fault: $(TOP)/pdn.odb scripts/bump_sources.tcl tests/cases/top_vdda_straps_lost.tcl
	@mkdir -p $(FAULTS)/bumps
	FAULT_IN=$(TOP)/pdn.odb FAULT_OUT=$(FAULTS)/bumps/pdn.odb $(PNR_RUN) tests/cases/top_vdda_straps_lost.tcl > $(FAULTS)/bumps/case.log 2>&1
	@if BUMP_ODB=$(FAULTS)/bumps/pdn.odb BUMP_OUT=$(FAULTS)/bumps/bumps.toml \
	  $(PNR_RUN) -log $(FAULTS)/bumps/bumps.log scripts/bump_sources.tcl > /dev/null; then \
	  echo "bump sources passed a grid without VDDA straps"; exit 1; fi
	@grep -m1 -E '^bump VDDA at .*: no M9 strap' $(FAULTS)/bumps/bumps.log

# HAND-OFF VIEWS
include handoff.mk
include release.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/slice $(BUILD)/top $(BUILD)/lec $(BUILD)/check $(BUILD)/faults $(STAMPS)

FORCE:
