# POWER RECOVERY AT 1.0 GHZ (RELEASE 2.2)
# Release 2.1's function built afresh for power, in build/lp. The patches of lp/ go onto release
# 2.1's patched copy with late change 3, and both levels run the release flow from synthesis with the grade's
# constraints and the settings below. Every target of the release flow runs as lp-TARGET.
LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))

$(eval $(call stamp,lp_src,cp rtl tb doc,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(LP_PATCHES) $(ECO1_COPIED)))

$(LP_SRC)/applied: $(ECO3_SRC)/applied $(STAMPS)/lp_src
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/doc $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) -i $(CURDIR)/$$patch > /dev/null \
	    || { echo "$$patch does not apply"; rm -rf $(LP_SRC); exit 1; }; done
	@echo $(LP_PATCHES) > $@

.PHONY: lp-src
lp-src: $(LP_SRC)/applied

LP_RTL = $(RTL:rtl/%=$(LP_SRC)/rtl/%)

# SETTINGS
# The grade's top settings, and a recovery stage after route at both levels: at the top in the
# place of the hold ECO.
# The top's grid is laid against release 2.0's slice abstract, copied under a name of its own,
# so that the top's supply shapes stay release 2.1's where the new slice's obstructions differ.
LP_GRID_SLICE_LEF := $(LP)/grid/qu_slice_release_2_0.lef
LP_TOP_SETTINGS := TOP_SPARE_CLUSTERS=16 TOP_M8_PITCH=12.25 TOP_M9_PITCH=10.2 TOP_M9_SHIFT=0.8 \
  TOP_SLICE_CLEARANCE=0.2 SCAN_REORDER_CLOCKS=each TOP_ECO_SCRIPT=flow/top/recover.tcl \
  TOP_PDN_SLICE_LEF=$(LP_GRID_SLICE_LEF) TOP_SCAN_OUT_FREE=1
# The slice keeps release 2.0's pins, each in its place, so that their order and the top's wiring
# near them stay as released.
LP_SLICE_SETTINGS := SLICE_PIN_DEF=$(GRADE)/slice/9_route.def

LP_SETTINGS := SLICE_FINAL=10_recover TOP_ECO_INPUTS=$(LP)/top/shift_keep.txt SLICE_SDC=constraints/qu_slice_1000.sdc TOP_SDC=constraints/bobolink_qu_1000_eco3.sdc \
  SYNTH_SDC_qu_slice=constraints/qu_slice_1000.sdc SYNTH_SDC_bobolink_qu=constraints/bobolink_qu_1000_eco3.sdc \
  GRADE_SDC_SOURCES="constraints/qu_slice.sdc constraints/bobolink_qu.sdc constraints/bobolink_qu_1000.sdc" \
  BUMPS_FILE=signoff/bobolink_qu_1000.bumps.toml \
  FLOW_SETTINGS_top="$(LP_TOP_SETTINGS)" FLOW_SETTINGS_slice="$(LP_SLICE_SETTINGS)" \
  $(LP_TOP_SETTINGS) $(LP_SLICE_SETTINGS)
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) RTL="$(LP_RTL)" $(LP_SETTINGS)

$(LP_GRID_SLICE_LEF): $(GRADE)/slice/views/qu_slice.lef
	@mkdir -p $(@D) && cp $< $@

lp-%: $(LP_SRC)/applied $(LP_GRID_SLICE_LEF) FORCE
	$(LP_MAKE) $*
