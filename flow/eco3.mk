# LATE CHANGE 3
# The event flit mend on release 2.1's routed top, in metal only, with the raw resets' bound
# counted without the capturing clock's insertion. The patches of eco3/ go onto release 2.1's
# patched copy, and the ECO stages start from release 2.1's routed top in build/eco2.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))

$(eval $(call stamp,eco3_src,cp rtl tb doc,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO1_COPIED)))

$(ECO3_SRC)/applied: $(ECO2_SRC)/applied $(STAMPS)/eco3_src
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/doc $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO3_SRC) -i $(CURDIR)/$$patch > /dev/null \
	    || { echo "$$patch does not apply"; rm -rf $(ECO3_SRC); exit 1; }; done
	@echo $(ECO3_PATCHES) > $@

.PHONY: eco3-src
eco3-src: $(ECO3_SRC)/applied

# SYNTHESIS AND PROOF
# The patched top at the grade's clock, with the release's script: the sign-off's synthesized
# design, and the reference of the ECO's proof.
ECO3_RTL = $(RTL:rtl/%=$(ECO3_SRC)/rtl/%)
ECO3_SDC := constraints/bobolink_qu_1000_eco3.sdc
$(eval $(call stamp,eco3_synth,$(SYNTH_RUN),$(SYNTH_COMMON) $(ECO3_SDC) constraints/bobolink_qu_1000.sdc constraints/bobolink_qu.sdc \
  eco/rtl.patch eco2/rtl.patch eco3/rtl.patch))

$(ECO3)/synth/bobolink_qu.v: $(STAMPS)/eco3_synth | $(ECO3_SRC)/applied
	@mkdir -p $(@D)
	SYNTH_SDC=$(ECO3_SDC) $(SYNTH_RUN) bobolink_qu $(@D) $(ECO3_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAULT)' $(@D)/synth.log; then rm -f $@; exit 1; fi
	@grep -E '^(cells|registers|area|worst slack) ' $(@D)/synth.log

.PHONY: eco3-synth lec-eco3-synth lec-eco3-route
eco3-synth: $(ECO3)/synth/bobolink_qu.v
lec-eco3-synth: $(ECO3)/synth/bobolink_qu.v
	$(LEC_RUN) bobolink_qu $(ECO3)/synth $< $(BUILD)/lec/eco3_synth

# ECO STAGES
# Late change 2's stages, with this change's edits, on release 2.1's routed top. The first stage's
# stamp holds that top's DEF, so a change of release 2.1 redoes the ECO.
ECO3_ENV := ECO_BUILD=$(ECO3) TOP_BUILD=$(ECO3) TOP_SDC=$(ECO3_SDC) SLICE_LEF=$(GRADE)/slice/views/qu_slice.lef \
  SLICE_LIB=$(GRADE)/slice/views/qu_slice_SS.lib LAYOUT_HOOK=$(LAYOUT_HOOK)
ECO3_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/top/load.tcl $(LAYOUT_HOOK) $(ECO3_SDC) \
  constraints/bobolink_qu_1000.sdc constraints/bobolink_qu.sdc $(TOP_SENSOR_VIEWS)

$(eval $(call stamp,eco3_connect,$(PNR_RUN),flow/eco2/connect.tcl flow/eco3/edits.tcl $(ECO3_COMMON) $(ECO2)/route.def))

$(ECO3)/connect.odb: $(ECO2)/route.odb $(STAMPS)/eco3_connect
	@mkdir -p $(ECO3)
	$(ECO3_ENV) TOP_BUILD=$(ECO2) ECO_EDITS=flow/eco3/edits.tcl $(PNR_RUN) -log $(ECO3)/connect.log flow/eco2/connect.tcl > /dev/null
	@grep '^eco3:' $(ECO3)/connect.log

$(ECO3)/touched.txt $(ECO3)/connect.v: $(ECO3)/connect.odb

$(eval $(call stamp,eco3_route,$(PNR_RUN),flow/eco2/route.tcl $(ECO3_COMMON)))

$(ECO3)/route_touched.def: $(ECO3)/connect.odb $(STAMPS)/eco3_route
	$(ECO3_ENV) $(PNR_RUN) -log $(ECO3)/route.log flow/eco2/route.tcl > /dev/null
	@grep '^eco3:' $(ECO3)/route.log

$(ECO3)/route.def: $(ECO3)/route_touched.def scripts/eco2_splice.py
	python3 scripts/eco2_splice.py $(ECO2)/route.def $< $(ECO3)/touched.txt $@

$(eval $(call stamp,eco3_finish,$(PNR_RUN),flow/eco2/finish.tcl $(ECO3_COMMON)))

$(ECO3)/route.odb: $(ECO3)/route.def $(STAMPS)/eco3_finish
	$(ECO3_ENV) $(PNR_RUN) -log $(ECO3)/finish.log flow/eco2/finish.tcl > /dev/null
	@grep '^eco3:' $(ECO3)/finish.log

$(ECO3)/route.v: $(ECO3)/route.odb

.PHONY: eco3-connect eco3-route
eco3-connect: $(ECO3)/connect.odb
eco3-route: $(ECO3)/route.odb

# The routed ECO netlist, chains and all, against the patched RTL
lec-eco3-route: $(ECO3)/route.v $(ECO3)/synth/bobolink_qu.v
	$(LEC_RUN) bobolink_qu $(ECO3)/synth $< $(BUILD)/lec/eco3_route scan

# EXTRACTION, GDS, VIEWS AND TIMING
$(ECO3)/route.spef: $(ECO3)/route.odb $(STAMPS)/top_extract
	EXTRACT_STAGE=route $(ECO3_ENV) $(PNR_RUN) -log $(ECO3)/extract.log flow/top/extract.tcl > /dev/null

$(ECO3)/bobolink_qu.gds: $(ECO3)/route.def $(GRADE)/slice/qu_slice.gds flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(ECO3)/route.def \
	  -rd lefs="$(SLICE_GDS_LEFS) $(GRADE)/slice/views/qu_slice.lef views/thermal_droop_sensor.lef" \
	  -rd blocks=$(GRADE)/slice/qu_slice.gds -rd cells="$(SLICE_GDS_CELLS)" \
	  -rd allow_empty='fakeregfile_.*|thermal_droop_sensor' \
	  -rd out=$@ > $(ECO3)/gds.log 2>&1 || { tail -5 $(ECO3)/gds.log; rm -f $@; exit 1; }
	@grep '^merge:' $(ECO3)/gds.log

ECO3_VIEWS := $(foreach corner,SS TT FF,$(ECO3)/views/bobolink_qu_$(corner).lib)

$(ECO3)/views/bobolink_qu_%.lib: $(ECO3)/route.odb $(ECO3)/route.spef $(STAMPS)/top_views
	VIEW_CORNER=$* $(ECO3_ENV) $(PNR_RUN) -log $(ECO3)/views_$*.log flow/top/views.tcl > /dev/null

$(ECO3)/views/bobolink_qu.lef $(ECO3)/views/bobolink_qu_func.sdc: $(ECO3)/views/bobolink_qu_SS.lib

.PHONY: eco3-gds eco3-views eco3-final-timing
eco3-gds: $(ECO3)/bobolink_qu.gds
eco3-views: $(ECO3_VIEWS)
eco3-final-timing: $(ECO3)/route.spef flow/top/final_timing.tcl
	@for corner in SS FF; do for mode in func scan_shift; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner $(ECO3_ENV) \
	    $(PNR_RUN) -log $(ECO3)/final_$${mode}_$$corner.log flow/top/final_timing.tcl > /dev/null || exit 1; \
	  grep -H -E '^(worst slack|tns)' $(ECO3)/final_$${mode}_$$corner.log; \
	done; done

# PROJECT CHECKS OF THE ECO TOP
# The release's checks, pointed at the ECO's database and netlists and at release 2.0's slice. The
# EVENT_HOLD flop of late change 2 is still set by reset.
ECO3_FLAT_ENV := FLAT_SDC=$(ECO3_SDC) FLAT_TOP_NETLIST=$(ECO3)/route.v FLAT_TOP_SPEF=$(ECO3)/route.spef \
  FLAT_SLICE_NETLIST=$(GRADE)/slice/9_route.v FLAT_SLICE_SPEF=$(GRADE)/slice/9_route.spef
ECO3_CHECKS := TOP_SDC=$(ECO3_SDC) CHECK_TOP_NETLIST=$(ECO3)/route.v CHECK_SLICE_NETLIST=$(GRADE)/slice/9_route.v \
  CHECKS=$(ECO3)/checks FLAT=$(ECO3)/flat \
  FLAT_INPUTS="$(ECO3)/route.v $(ECO3)/route.spef $(GRADE)/slice/9_route.v $(GRADE)/slice/9_route.spef" \
  FLAT_ENV="$(ECO3_FLAT_ENV)"

.PHONY: eco3-checks eco3-check-route eco3-scan-shift eco3-four-state eco3-flat-timing
eco3-checks: eco3-check-route eco3-scan-shift eco3-four-state eco3-flat-timing lec-eco3-route eco3-resets eco3-spares

eco3-check-route: $(ECO3)/route.odb scripts/check_floorplan.tcl
	CHECK_ODB=$(ECO3)/route.odb $(PNR_RUN) -log $(ECO3)/check_route.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $(ECO3)/check_route.log

eco3-scan-shift eco3-four-state eco3-flat-timing: eco3-%: $(ECO3)/route.spef
	FOUR_STATE_FLAGS="--register $(ECO2_HOLD_SET)" $(MAKE) --no-print-directory $(ECO3_CHECKS) \
	  $(subst scan-shift,scan-shift-top,$(subst four-state,four-state-top,$*))

# MASKS
# Late change 3's GDS against release 2.1's, layer by layer: only the metals and vias from M1 to
# M6 may change.
.PHONY: eco3-masks
eco3-masks: $(ECO3)/bobolink_qu.gds $(ECO2)/bobolink_qu.gds scripts/compare_gds.py
	python3 scripts/compare_gds.py $(ECO2)/bobolink_qu.gds $< \
	  --names $(KIT_DIR)/KLayout/asap7.lyp > $(ECO3)/masks.log || { cat $(ECO3)/masks.log; exit 1; }
	@grep -E 'changed|FROZEN' $(ECO3)/masks.log

# RESET BOUND
# The raw resets into the top's registers: on late change 3 with its own constraints, and on
# release 2.1 with release 2.1's, whose bound adds the capturing clock's insertion.
.PHONY: eco3-resets
eco3-resets: $(ECO3)/route.spef $(ECO2)/route.spef flow/eco3/resets.tcl
	$(ECO3_ENV) $(PNR_RUN) -log $(ECO3)/resets.log flow/eco3/resets.tcl > /dev/null
	$(ECO2_ENV) TOP_BUILD=$(ECO2) $(PNR_RUN) -log $(ECO3)/resets_released.log flow/eco3/resets.tcl > /dev/null
	@grep -H '^reset ' $(ECO3)/resets.log $(ECO3)/resets_released.log

# ABSTRACT AND MODELS
# Late change 3's abstract against release 2.1's, supply shapes included, and its timing models
# arc by arc within 2 ps at each corner.
.PHONY: eco3-abstract
eco3-abstract: $(ECO3_VIEWS) $(ECO2_VIEWS) $(ECO3)/views/bobolink_qu.lef $(ECO2)/views/bobolink_qu.lef
	python3 scripts/compare_lef.py $(ECO2)/views/bobolink_qu.lef $(ECO3)/views/bobolink_qu.lef --supply-shapes \
	  > $(ECO3)/abstract.txt || { cat $(ECO3)/abstract.txt; exit 1; }
	@tail -n 1 $(ECO3)/abstract.txt
	@for corner in SS TT FF; do \
	  python3 scripts/compare_liberty.py $(ECO2)/views/bobolink_qu_$$corner.lib $(ECO3)/views/bobolink_qu_$$corner.lib 2 \
	    > $(ECO3)/arcs_$$corner.txt || { tail -20 $(ECO3)/arcs_$$corner.txt; exit 1; }; \
	  tail -n 1 $(ECO3)/arcs_$$corner.txt; done

# Spares used and left in each cluster
.PHONY: eco3-spares
eco3-spares: $(ECO3)/route.odb flow/eco2/spares.tcl
	ECO_BUILD=$(ECO3) $(PNR_RUN) -log $(ECO3)/spares.log flow/eco2/spares.tcl > /dev/null
	@grep '^spares:' $(ECO3)/spares.log

# Picture of the patch area: the spares that took the change and the new nets
$(ECO3)/edits.txt: $(ECO3)/connect.odb

$(ECO3)/patch.png: $(ECO3)/route.def $(ECO3)/edits.txt flow/eco2/picture.tcl
	QT_QPA_PLATFORM=offscreen ECO_BUILD=$(ECO3) ECO_EDIT_LIST=$(ECO3)/edits.txt SLICE_LEF=$(GRADE)/slice/views/qu_slice.lef \
	  openroad -gui -no_init -exit flow/eco2/picture.tcl > $(ECO3)/picture.log 2>&1
	@grep '^patch area' $(ECO3)/picture.log

.PHONY: eco3-picture
eco3-picture: $(ECO3)/patch.png
