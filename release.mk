# RELEASE DIGESTS
# Shared scripts and constraints must leave the releases as they were built. Their routed DEFs
# (releases 1.0, 1.1, 2.0 and 2.1), and the slice's placed DEF that
# CI builds, must equal the digests of runs/release.sha256, which names each file under the build
# folder.
RELEASE_DIGESTS := runs/release.sha256
RELEASE_ROUTED := slice/9_route.def top/route.def eco1/route.def g1000/slice/9_route.def g1000/top/route.def eco2/route.def
RELEASE_PLACED := slice/4_global.def
RELEASE_CHECKS := $(BUILD)/release

# $(call release_digests,FOLDER,FILES,LIST): FILES under FOLDER against their lines of the
# digest list, which go to LIST first
define release_digests
( for file in $(2); do \
    grep -E "^[0-9a-f]{64}  $$file$$" $(RELEASE_DIGESTS) || { echo "$$file: no digest in $(RELEASE_DIGESTS)" >&2; exit 1; }; \
  done > $(3) && cd $(1) && sha256sum --strict -c $(abspath $(3)) )
endef

.PHONY: release-digests release-digests-fault released-slice-global released-slice-global-fault

release-digests: $(SLICE)/9_route.def $(TOP)/route.def $(ECO1)/route.def $(GRADE)/slice/9_route.def $(GRADE)/top/route.def \
  $(ECO2)/route.def \
  $(RELEASE_DIGESTS)
	@mkdir -p $(RELEASE_CHECKS)
	@$(call release_digests,$(BUILD),$(RELEASE_ROUTED),$(RELEASE_CHECKS)/routed.sha256)

# Release 1.0's top in the place of release 1.1's must fail, naming the ECO's DEF.
RELEASE_FAULT := $(FAULTS)/release
release-digests-fault: $(SLICE)/9_route.def $(TOP)/route.def $(RELEASE_DIGESTS)
	@rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)/slice $(RELEASE_FAULT)/top $(RELEASE_FAULT)/eco1 $(RELEASE_FAULT)/g1000
	@ln -s $(abspath $(GRADE)/slice) $(RELEASE_FAULT)/g1000/slice
	@ln -s $(abspath $(GRADE)/top) $(RELEASE_FAULT)/g1000/top
	@ln -s $(abspath $(ECO2)) $(RELEASE_FAULT)/eco2
	@ln -s $(abspath $(SLICE)/9_route.def) $(RELEASE_FAULT)/slice/9_route.def
	@ln -s $(abspath $(TOP)/route.def) $(RELEASE_FAULT)/top/route.def
	@ln -s $(abspath $(TOP)/route.def) $(RELEASE_FAULT)/eco1/route.def
	@if $(call release_digests,$(RELEASE_FAULT),$(RELEASE_ROUTED),$(RELEASE_FAULT)/routed.sha256) > $(RELEASE_FAULT)/check.log 2>&1; then \
	  echo "release digests: passed release 1.0's top as release 1.1's"; exit 1; fi
	@grep -m1 -x 'eco1/route.def: FAILED' $(RELEASE_FAULT)/check.log | sed 's/^/release digests: caught: /' | grep . \
	  || { echo "release digests: failed for another reason"; tail -5 $(RELEASE_FAULT)/check.log; exit 1; }

# PLACED SLICE
# CI takes the slice only through global placement, so its placed DEF stands in for the routed ones.
released-slice-global: $(SLICE)/4_global.def $(RELEASE_DIGESTS)
	@mkdir -p $(RELEASE_CHECKS)
	@$(call release_digests,$(BUILD),$(RELEASE_PLACED),$(RELEASE_CHECKS)/placed.sha256)

# $(call released_slice_place,FOLDER,SDC): global placement and its DEF in FOLDER/slice, from a
# copy of the grid stage, read with SDC
define released_slice_place
	@rm -rf $(1) && mkdir -p $(1)/slice
	@cp $(SLICE)/3_pdn.odb $(1)/slice/3_pdn.odb
	SLICE_BUILD=$(1)/slice SLICE_SDC=$(2) LAYOUT_HOOK=$(LAYOUT_HOOK) $(PNR_RUN) -log $(1)/slice/4_global.log \
	  flow/slice/global_place.tcl > /dev/null
	CHECK_ODB=$(1)/slice/4_global.odb DEF_OUT=$(1)/slice/4_global.def $(PNR_RUN) -log $(1)/slice/4_global_def.log \
	  flow/common/write_def.tcl > /dev/null
endef

# The release's constraints with the default core period moved to 1.0 ns must fail, naming the
# placed DEF. The same copy with the release's own constraints must pass first, so that nothing
# but the moved period can make the check fail.
RELEASED_SLICE_FAULT := $(FAULTS)/released_slice
released-slice-global-fault: $(SLICE)/3_pdn.odb tests/cases/qu_slice_period_moved.sdc $(RELEASE_DIGESTS)
	$(call released_slice_place,$(RELEASED_SLICE_FAULT)/same,$(SLICE_SDC))
	@$(call release_digests,$(RELEASED_SLICE_FAULT)/same,$(RELEASE_PLACED),$(RELEASED_SLICE_FAULT)/same/placed.sha256)
	$(call released_slice_place,$(RELEASED_SLICE_FAULT)/moved,tests/cases/qu_slice_period_moved.sdc)
	@if $(call release_digests,$(RELEASED_SLICE_FAULT)/moved,$(RELEASE_PLACED),$(RELEASED_SLICE_FAULT)/moved/placed.sha256) \
	  > $(RELEASED_SLICE_FAULT)/moved/check.log 2>&1; then \
	  echo "released slice: passed a placement with the core period moved"; exit 1; fi
	@grep -m1 -x 'slice/4_global.def: FAILED' $(RELEASED_SLICE_FAULT)/moved/check.log | sed 's/^/released slice: caught: /' | grep . \
	  || { echo "released slice: failed for another reason"; tail -5 $(RELEASED_SLICE_FAULT)/moved/check.log; exit 1; }
