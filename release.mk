# RELEASE DIGESTS
# Shared scripts and constraints must leave both releases as they were built. Their routed
# DEFs must equal the digests of runs/release.sha256, which names each file under the build
# folder.
RELEASE_DIGESTS := runs/release.sha256
RELEASE_ROUTED := slice/9_route.def top/route.def eco1/route.def
RELEASE_CHECKS := $(BUILD)/release

# $(call release_digests,FOLDER,FILES,LIST): FILES under FOLDER against their lines of the
# digest list, which go to LIST first
define release_digests
( for file in $(2); do \
    grep -E "^[0-9a-f]{64}  $$file$$" $(RELEASE_DIGESTS) || { echo "$$file: no digest in $(RELEASE_DIGESTS)" >&2; exit 1; }; \
  done > $(3) && cd $(1) && sha256sum --strict -c $(abspath $(3)) )
endef

.PHONY: release-digests release-digests-fault

release-digests: $(SLICE)/9_route.def $(TOP)/route.def $(ECO1)/route.def $(RELEASE_DIGESTS)
	@mkdir -p $(RELEASE_CHECKS)
	@$(call release_digests,$(BUILD),$(RELEASE_ROUTED),$(RELEASE_CHECKS)/routed.sha256)

# Release 1.0's top in the place of release 1.1's must fail, naming the ECO's DEF.
RELEASE_FAULT := $(FAULTS)/release
release-digests-fault: $(SLICE)/9_route.def $(TOP)/route.def $(RELEASE_DIGESTS)
	@rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)/slice $(RELEASE_FAULT)/top $(RELEASE_FAULT)/eco1
	@ln -s $(abspath $(SLICE)/9_route.def) $(RELEASE_FAULT)/slice/9_route.def
	@ln -s $(abspath $(TOP)/route.def) $(RELEASE_FAULT)/top/route.def
	@ln -s $(abspath $(TOP)/route.def) $(RELEASE_FAULT)/eco1/route.def
	@if $(call release_digests,$(RELEASE_FAULT),$(RELEASE_ROUTED),$(RELEASE_FAULT)/routed.sha256) > $(RELEASE_FAULT)/check.log 2>&1; then \
	  echo "release digests: passed release 1.0's top as release 1.1's"; exit 1; fi
	@grep -m1 -x 'eco1/route.def: FAILED' $(RELEASE_FAULT)/check.log | sed 's/^/release digests: caught: /' | grep . \
	  || { echo "release digests: failed for another reason"; tail -5 $(RELEASE_FAULT)/check.log; exit 1; }
