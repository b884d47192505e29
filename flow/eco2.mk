# LATE CHANGE 2
# NET_CONTROL on release 2.0's routed top, in metal only. The patches of eco2/ go onto release
# 1.1's patched copy, and the ECO stages start from release 2.0's routed top in build/g1000.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))

$(eval $(call stamp,eco2_src,cp rtl tb doc,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO1_COPIED)))

$(ECO2_SRC)/applied: $(ECO1_SRC)/applied $(STAMPS)/eco2_src
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/doc $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO2_SRC) -i $(CURDIR)/$$patch > /dev/null \
	    || { echo "$$patch does not apply"; rm -rf $(ECO2_SRC); exit 1; }; done
	@echo $(ECO2_PATCHES) > $@

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

# SYNTHESIS AND PROOF
# The patched top at the grade's clock, with the release's script. This netlist is the
# sign-off's synthesized design, and the ECO's netlist is proved equal to the patched RTL.
ECO2_RTL = $(RTL:rtl/%=$(ECO2_SRC)/rtl/%)
ECO2_SYNTH_SDC := constraints/bobolink_qu_1000.sdc
$(eval $(call stamp,eco2_synth,$(SYNTH_RUN),$(SYNTH_COMMON) $(ECO2_SYNTH_SDC) constraints/bobolink_qu.sdc eco/rtl.patch eco2/rtl.patch))

$(ECO2)/synth/bobolink_qu.v: $(STAMPS)/eco2_synth | $(ECO2_SRC)/applied
	@mkdir -p $(@D)
	SYNTH_SDC=$(ECO2_SYNTH_SDC) $(SYNTH_RUN) bobolink_qu $(@D) $(ECO2_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAULT)' $(@D)/synth.log; then rm -f $@; exit 1; fi
	@grep -E '^(cells|registers|area|worst slack) ' $(@D)/synth.log

.PHONY: eco2-synth lec-eco2-synth
eco2-synth: $(ECO2)/synth/bobolink_qu.v
lec-eco2-synth: $(ECO2)/synth/bobolink_qu.v
	$(LEC_RUN) bobolink_qu $(ECO2)/synth $< $(BUILD)/lec/eco2_synth

# RELEASE 2.0
# The ECO starts from release 2.0's routed top and binds release 2.0's slice, both rebuilt by
# the grade's own sub-make.
ECO2_GRADE_FILES := $(GRADE)/top/route.odb $(GRADE)/top/route.def $(GRADE)/top/bobolink_qu.gds \
  $(GRADE)/slice/9_route.v $(GRADE)/slice/9_route.spef $(GRADE)/slice/qu_slice.gds $(GRADE)/slice/views/qu_slice.lef \
  $(foreach corner,SS TT FF,$(GRADE)/slice/views/qu_slice_$(corner).lib)

.PHONY: eco2-grade
eco2-grade: $(ECO1_SRC)/applied
	$(GRADE_MAKE) $(ECO2_GRADE_FILES)

# ECO STAGES
# Each stage reads the one before. The first reads release 2.0's routed top, and its stamp holds
# that database's DEF, so a change of release 2.0 redoes the ECO.
ECO2_SDC := constraints/bobolink_qu_1000.sdc
ECO2_ENV := ECO_BUILD=$(ECO2) TOP_BUILD=$(ECO2) TOP_SDC=$(ECO2_SDC) SLICE_LEF=$(GRADE)/slice/views/qu_slice.lef \
  SLICE_LIB=$(GRADE)/slice/views/qu_slice_SS.lib LAYOUT_HOOK=$(LAYOUT_HOOK)
ECO2_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/top/load.tcl $(LAYOUT_HOOK) $(ECO2_SDC) constraints/bobolink_qu.sdc \
  $(TOP_SENSOR_VIEWS)

$(eval $(call stamp,eco2_connect,$(PNR_RUN),flow/eco2/connect.tcl flow/eco2/edits.tcl $(ECO2_COMMON) $(GRADE)/top/route.def))
$(STAMPS)/eco2_connect: eco2-grade

$(ECO2)/connect.odb: $(STAMPS)/eco2_connect
	@mkdir -p $(ECO2)
	$(ECO2_ENV) TOP_BUILD=$(GRADE)/top ECO_EDITS=flow/eco2/edits.tcl $(PNR_RUN) -log $(ECO2)/connect.log flow/eco2/connect.tcl > /dev/null
	@grep '^eco2:' $(ECO2)/connect.log

$(ECO2)/touched.txt $(ECO2)/connect.v: $(ECO2)/connect.odb

$(eval $(call stamp,eco2_route,$(PNR_RUN),flow/eco2/route.tcl $(ECO2_COMMON)))

$(ECO2)/route_touched.def: $(ECO2)/connect.odb $(STAMPS)/eco2_route
	$(ECO2_ENV) $(PNR_RUN) -log $(ECO2)/route.log flow/eco2/route.tcl > /dev/null
	@grep '^eco2:' $(ECO2)/route.log

$(ECO2)/route.def: $(ECO2)/route_touched.def scripts/eco2_splice.py
	python3 scripts/eco2_splice.py $(GRADE)/top/route.def $< $(ECO2)/touched.txt $@

$(eval $(call stamp,eco2_finish,$(PNR_RUN),flow/eco2/finish.tcl $(ECO2_COMMON)))

$(ECO2)/route.odb: $(ECO2)/route.def $(STAMPS)/eco2_finish
	$(ECO2_ENV) $(PNR_RUN) -log $(ECO2)/finish.log flow/eco2/finish.tcl > /dev/null
	@grep '^eco2:' $(ECO2)/finish.log

$(ECO2)/route.v: $(ECO2)/route.odb

.PHONY: eco2-connect eco2-route lec-eco2-route
eco2-connect: $(ECO2)/connect.odb
eco2-route: $(ECO2)/route.odb

# The routed ECO netlist, chains and all, against the patched RTL
lec-eco2-route: $(ECO2)/route.v $(ECO2)/synth/bobolink_qu.v
	$(LEC_RUN) bobolink_qu $(ECO2)/synth $< $(BUILD)/lec/eco2_route scan

# EXTRACTION, GDS, VIEWS AND TIMING
# The release's own scripts, run on the ECO's database
$(ECO2)/route.spef: $(ECO2)/route.odb $(STAMPS)/top_extract
	EXTRACT_STAGE=route $(ECO2_ENV) $(PNR_RUN) -log $(ECO2)/extract.log flow/top/extract.tcl > /dev/null

$(ECO2)/bobolink_qu.gds: $(ECO2)/route.def $(GRADE)/slice/qu_slice.gds flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(ECO2)/route.def \
	  -rd lefs="$(SLICE_GDS_LEFS) $(GRADE)/slice/views/qu_slice.lef views/thermal_droop_sensor.lef" \
	  -rd blocks=$(GRADE)/slice/qu_slice.gds -rd cells="$(SLICE_GDS_CELLS)" \
	  -rd allow_empty='fakeregfile_.*|thermal_droop_sensor' \
	  -rd out=$@ > $(ECO2)/gds.log 2>&1 || { tail -5 $(ECO2)/gds.log; rm -f $@; exit 1; }
	@grep '^merge:' $(ECO2)/gds.log

ECO2_VIEWS := $(foreach corner,SS TT FF,$(ECO2)/views/bobolink_qu_$(corner).lib)

$(ECO2)/views/bobolink_qu_%.lib: $(ECO2)/route.odb $(ECO2)/route.spef $(STAMPS)/top_views
	VIEW_CORNER=$* $(ECO2_ENV) $(PNR_RUN) -log $(ECO2)/views_$*.log flow/top/views.tcl > /dev/null

$(ECO2)/views/bobolink_qu.lef $(ECO2)/views/bobolink_qu_func.sdc: $(ECO2)/views/bobolink_qu_SS.lib

.PHONY: eco2-gds eco2-views eco2-final-timing
eco2-gds: $(ECO2)/bobolink_qu.gds
eco2-views: $(ECO2_VIEWS)
eco2-final-timing: $(ECO2)/route.spef flow/top/final_timing.tcl
	@for corner in SS FF; do for mode in func scan_shift; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner $(ECO2_ENV) \
	    $(PNR_RUN) -log $(ECO2)/final_$${mode}_$$corner.log flow/top/final_timing.tcl > /dev/null || exit 1; \
	  grep -H -E '^(worst slack|tns)' $(ECO2)/final_$${mode}_$$corner.log; \
	done; done

# The two crossings and every sink of the touched clock leaf, at SS and FF, beside the same leaf
# of release 2.0
.PHONY: eco2-paths
eco2-paths: $(ECO2)/route.spef flow/eco2/paths.tcl
	@for corner in SS FF; do \
	  REPORT_CORNER=$$corner $(ECO2_ENV) $(PNR_RUN) -log $(ECO2)/paths_$$corner.log flow/eco2/paths.tcl > /dev/null || exit 1; \
	  REPORT_CORNER=$$corner $(ECO2_ENV) TOP_BUILD=$(GRADE)/top $(PNR_RUN) -log $(ECO2)/paths_released_$$corner.log \
	    flow/eco2/paths.tcl > /dev/null || exit 1; \
	  grep -H -E '^(crossing|leaf sink)' $(ECO2)/paths_$$corner.log $(ECO2)/paths_released_$$corner.log; \
	done

# Spares used and left in each cluster
.PHONY: eco2-spares
eco2-spares: $(ECO2)/route.odb flow/eco2/spares.tcl
	ECO_BUILD=$(ECO2) $(PNR_RUN) -log $(ECO2)/spares.log flow/eco2/spares.tcl > /dev/null
	@grep '^spares:' $(ECO2)/spares.log

# PROJECT CHECKS OF THE ECO TOP
# The release's checks, pointed at the ECO's database and netlists and at release 2.0's slice
ECO2_FLAT_ENV := FLAT_SDC=$(ECO2_SDC) FLAT_TOP_NETLIST=$(ECO2)/route.v FLAT_TOP_SPEF=$(ECO2)/route.spef \
  FLAT_SLICE_NETLIST=$(GRADE)/slice/9_route.v FLAT_SLICE_SPEF=$(GRADE)/slice/9_route.spef
ECO2_CHECKS := TOP_SDC=$(ECO2_SDC) CHECK_TOP_NETLIST=$(ECO2)/route.v CHECK_SLICE_NETLIST=$(GRADE)/slice/9_route.v \
  CHECKS=$(ECO2)/checks FLAT=$(ECO2)/flat \
  FLAT_INPUTS="$(ECO2)/route.v $(ECO2)/route.spef $(GRADE)/slice/9_route.v $(GRADE)/slice/9_route.spef" \
  FLAT_ENV="$(ECO2_FLAT_ENV)"

.PHONY: eco2-checks eco2-check-route eco2-scan-shift eco2-four-state eco2-flat-timing
eco2-checks: eco2-check-route eco2-scan-shift eco2-four-state eco2-four-state-fault eco2-flat-timing lec-eco2-route eco2-paths \
  eco2-spares

eco2-check-route: $(ECO2)/route.odb scripts/check_floorplan.tcl
	CHECK_ODB=$(ECO2)/route.odb $(PNR_RUN) -log $(ECO2)/check_route.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $(ECO2)/check_route.log

# The four-state run also reads the EVENT_HOLD flop: set by reset (QN low) at the end of reset
# and still set after the idle run. Its fault case expects the opposite and must fail.
ECO2_HOLD_SET := spare_2_38/QN=0
eco2-scan-shift eco2-four-state eco2-flat-timing: eco2-%: $(ECO2)/route.spef
	FOUR_STATE_FLAGS="--register $(ECO2_HOLD_SET)" $(MAKE) --no-print-directory $(ECO2_CHECKS) \
	  $(subst scan-shift,scan-shift-top,$(subst four-state,four-state-top,$*))

.PHONY: eco2-four-state-fault
eco2-four-state-fault: $(ECO2)/route.v $(CHECK_SCRIPTS)
	@mkdir -p $(ECO2)/faults
	@if FOUR_STATE_FLAGS="--register spare_2_38/QN=1" $(CHECK_FOUR_STATE_RUN) $(ECO2)/faults/four_state $(ECO2)/route.v \
	  $(GRADE)/slice/9_route.v > $(ECO2)/faults/four_state.log 2>&1; then \
	  echo "the four-state run passed a hold flop that reset cleared"; exit 1; fi
	@grep -m1 '^register spare_2_38/QN: 0 at cycle .*, 1 expected' $(ECO2)/faults/four_state.log

# MASKS
# Release 2.1's GDS against release 2.0's, layer by layer. Only the metals and vias from M1 to M6
# may change. The fault case moves one flop and must fail naming frozen layers.
.PHONY: eco2-masks eco2-masks-fault
eco2-masks: $(ECO2)/bobolink_qu.gds scripts/compare_gds.py
	python3 scripts/compare_gds.py $(GRADE)/top/bobolink_qu.gds $< \
	  --names $(KIT_DIR)/KLayout/asap7.lyp > $(ECO2)/masks.log || { cat $(ECO2)/masks.log; exit 1; }
	@grep -E 'changed|FROZEN' $(ECO2)/masks.log

eco2-masks-fault: $(ECO2)/bobolink_qu.gds scripts/compare_gds.py tests/cases/eco2_gds_cell_moved.py
	@mkdir -p $(ECO2)/faults
	python3 tests/cases/eco2_gds_cell_moved.py $< $(ECO2)/faults/cell_moved.gds
	@if python3 scripts/compare_gds.py $(GRADE)/top/bobolink_qu.gds $(ECO2)/faults/cell_moved.gds \
	  > $(ECO2)/faults/masks.log 2>&1; then echo "the mask comparison passed a moved cell"; exit 1; fi
	@grep -m1 '^compare_gds: [0-9]* frozen layers changed' $(ECO2)/faults/masks.log

# Picture of the patch area: the spares that took the change and the new nets
$(ECO2)/patch.png: $(ECO2)/route.def flow/eco2/picture.tcl flow/eco2/edits.tcl
	QT_QPA_PLATFORM=offscreen ECO_BUILD=$(ECO2) SLICE_LEF=$(GRADE)/slice/views/qu_slice.lef \
	  openroad -gui -no_init -exit flow/eco2/picture.tcl > $(ECO2)/picture.log 2>&1
	@grep '^patch area' $(ECO2)/picture.log

.PHONY: eco2-picture
eco2-picture: $(ECO2)/patch.png
