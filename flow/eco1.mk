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

# ECO STAGES
# Each stage reads the database of the one before. The first reads release 1.0's routed top.
ECO1_ENV := ECO_BUILD=$(ECO1) TOP_BUILD=$(TOP) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) LAYOUT_HOOK=$(LAYOUT_HOOK)
$(eval $(call stamp,eco1_cones,$(PNR_RUN),flow/eco1/cones.tcl flow/common/kit.tcl))
$(eval $(call stamp,eco1_netlist,$(PNR_RUN),flow/eco1/netlist.tcl $(TOP_COMMON)))

$(ECO1)/cones.tcl: $(ECO1)/synth/bobolink_qu.v $(TOP_SLICE_LEF) $(STAMPS)/eco1_cones
	$(ECO1_ENV) $(PNR_RUN) -log $(ECO1)/cones.log flow/eco1/cones.tcl > /dev/null
	@grep '^cones:' $(ECO1)/cones.log

$(ECO1)/netlist.odb: $(TOP)/route.odb $(ECO1)/cones.tcl $(STAMPS)/eco1_netlist
	$(ECO1_ENV) $(PNR_RUN) -log $(ECO1)/netlist.log flow/eco1/netlist.tcl > /dev/null
	@grep '^eco:' $(ECO1)/netlist.log

.PHONY: eco1-netlist
eco1-netlist: $(ECO1)/netlist.odb
$(eval $(call stamp,eco1_place,$(PNR_RUN),flow/eco1/place.tcl flow/eco1/windows.tcl flow/top/spares.tcl $(TOP_COMMON)))

$(ECO1)/place.odb: $(ECO1)/netlist.odb $(STAMPS)/eco1_place
	$(ECO1_ENV) TOP_BUILD=$(ECO1) $(PNR_RUN) -log $(ECO1)/place.log flow/eco1/place.tcl > /dev/null
	@grep '^eco:' $(ECO1)/place.log

.PHONY: eco1-place
eco1-place: $(ECO1)/place.odb
$(eval $(call stamp,eco1_repair,$(PNR_RUN),flow/eco1/repair.tcl flow/eco1/windows.tcl $(TOP_COMMON)))

$(ECO1)/repair.odb: $(ECO1)/place.odb $(STAMPS)/eco1_repair
	REPAIR_STEP=design $(ECO1_ENV) TOP_BUILD=$(ECO1) $(PNR_RUN) -log $(ECO1)/repair.log flow/eco1/repair.tcl > /dev/null
	@grep '^eco:' $(ECO1)/repair.log

$(ECO1)/hold.odb: $(ECO1)/repair.odb $(STAMPS)/eco1_repair
	REPAIR_STEP=hold $(ECO1_ENV) TOP_BUILD=$(ECO1) $(PNR_RUN) -log $(ECO1)/hold.log flow/eco1/repair.tcl > /dev/null
	@grep '^eco:' $(ECO1)/hold.log

.PHONY: eco1-repair
eco1-repair: $(ECO1)/hold.odb
$(eval $(call stamp,eco1_route,$(PNR_RUN),flow/eco1/route.tcl $(TOP_COMMON)))

$(ECO1)/route.odb: $(ECO1)/hold.odb $(STAMPS)/eco1_route
	$(ECO1_ENV) TOP_BUILD=$(ECO1) $(PNR_RUN) -log $(ECO1)/route.log flow/eco1/route.tcl > /dev/null
	@grep '^eco:' $(ECO1)/route.log

$(ECO1)/route.def $(ECO1)/route.v: $(ECO1)/route.odb

.PHONY: eco1-route
eco1-route: $(ECO1)/route.odb

# EXTRACTION, GDS AND TIMING
# The release's own scripts, run on the ECO's database
$(ECO1)/route.spef: $(ECO1)/route.odb $(STAMPS)/top_extract
	EXTRACT_STAGE=route $(ECO1_ENV) TOP_BUILD=$(ECO1) $(PNR_RUN) -log $(ECO1)/extract.log flow/top/extract.tcl > /dev/null

$(ECO1)/bobolink_qu.gds: $(ECO1)/route.odb $(SLICE)/qu_slice.gds flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(ECO1)/route.def \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd blocks=$(SLICE)/qu_slice.gds -rd cells="$(SLICE_GDS_CELLS)" \
	  -rd allow_empty='fakeregfile_.*|thermal_droop_sensor' \
	  -rd out=$@ > $(ECO1)/gds.log 2>&1 || { tail -5 $(ECO1)/gds.log; rm -f $@; exit 1; }
	@grep '^merge:' $(ECO1)/gds.log

# Timing models, one corner a run, and the abstract with the SS model
ECO1_VIEWS := $(foreach corner,SS TT FF,$(ECO1)/views/bobolink_qu_$(corner).lib)

$(ECO1)/views/bobolink_qu_%.lib: $(ECO1)/route.odb $(ECO1)/route.spef $(STAMPS)/top_views
	VIEW_CORNER=$* $(ECO1_ENV) TOP_BUILD=$(ECO1) $(PNR_RUN) -log $(ECO1)/views_$*.log flow/top/views.tcl > /dev/null

$(ECO1)/views/bobolink_qu.lef $(ECO1)/views/bobolink_qu_func.sdc: $(ECO1)/views/bobolink_qu_SS.lib

.PHONY: eco1-gds eco1-views eco1-final-timing
eco1-gds: $(ECO1)/bobolink_qu.gds
eco1-views: $(ECO1_VIEWS)
eco1-final-timing: $(ECO1)/route.spef flow/top/final_timing.tcl
	@for corner in SS FF; do for mode in func scan_shift; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner $(ECO1_ENV) TOP_BUILD=$(ECO1) \
	    $(PNR_RUN) -log $(ECO1)/final_$${mode}_$$corner.log flow/top/final_timing.tcl > /dev/null || exit 1; \
	  grep -H -E '^(worst slack|tns)' $(ECO1)/final_$${mode}_$$corner.log; \
	done; done

# FROZEN TABLE
# The committed except list must equal the one written from this build; UPDATE=1 replaces it.
.PHONY: eco1-frozen-list
eco1-frozen-list: $(ECO1)/route.odb scripts/frozen_except.py
	python3 scripts/frozen_except.py $(ECO1)/removed.txt $(ECO1)/cones.tcl $(ECO1)/frozen.toml
	@if [ -n "$(UPDATE)" ]; then cp $(ECO1)/frozen.toml signoff/bobolink_qu_eco1.frozen.toml; fi
	@cmp -s $(ECO1)/frozen.toml signoff/bobolink_qu_eco1.frozen.toml || \
	  { echo "signoff/bobolink_qu_eco1.frozen.toml differs from the ECO of this build"; exit 1; }

# PROJECT CHECKS OF THE ECO TOP
# The release's checks, pointed at the ECO's database and netlists
ECO1_FLAT_ENV := FLAT_SDC=$(TOP_SDC) FLAT_TOP_NETLIST=$(ECO1)/route.v FLAT_TOP_SPEF=$(ECO1)/route.spef \
  FLAT_SLICE_NETLIST=$(SLICE)/9_route.v FLAT_SLICE_SPEF=$(SLICE)/9_route.spef
ECO1_CHECKS := CHECK_TOP_NETLIST=$(ECO1)/route.v CHECKS=$(ECO1)/checks FLAT=$(ECO1)/flat \
  FLAT_INPUTS="$(ECO1)/route.v $(ECO1)/route.spef $(SLICE)/9_route.v $(SLICE)/9_route.spef" \
  FLAT_ENV="$(ECO1_FLAT_ENV)"

.PHONY: eco1-checks eco1-check-route eco1-scan-shift eco1-four-state eco1-flat-timing
eco1-checks: eco1-check-route eco1-scan-shift eco1-four-state eco1-flat-timing eco1-frozen-list

eco1-check-route: $(ECO1)/route.odb scripts/check_floorplan.tcl
	CHECK_ODB=$(ECO1)/route.odb $(PNR_RUN) -log $(ECO1)/check_route.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $(ECO1)/check_route.log

eco1-scan-shift eco1-four-state eco1-flat-timing: eco1-%: $(ECO1)/route.spef
	$(MAKE) --no-print-directory $(ECO1_CHECKS) $(subst scan-shift,scan-shift-top,$(subst four-state,four-state-top,$*))

# Pictures of the ECO top and of its patch area
$(ECO1)/patch.png $(ECO1)/route.png: $(ECO1)/route.def flow/eco1/picture.tcl
	QT_QPA_PLATFORM=offscreen ECO_BUILD=$(ECO1) SLICE_LEF=$(TOP_SLICE_LEF) \
	  openroad -no_init -exit flow/eco1/picture.tcl > $(ECO1)/picture.log 2>&1
	@grep '^patch area' $(ECO1)/picture.log

.PHONY: eco1-picture
eco1-picture: $(ECO1)/patch.png
