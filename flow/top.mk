# TOP FLOW
# Each stage reads the database of the one before and writes its own under build/top. The
# slice enters as its abstract, and the sensor as its own views.
TOP := $(BUILD)/top
TOP_NETLIST := $(BUILD)/synth/bobolink_qu/bobolink_qu.v
TOP_SLICE_LEF ?= $(SLICE)/views/qu_slice.lef
TOP_SLICE_LIB ?= $(SLICE)/views/qu_slice_SS.lib
TOP_SENSOR_VIEWS := views/thermal_droop_sensor.lef views/thermal_droop_sensor_ss.lib
TOP_SDC := constraints/bobolink_qu.sdc
TOP_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/top/load.tcl $(LAYOUT_HOOK) flow/top/outline.tcl $(TOP_SDC) $(TOP_SENSOR_VIEWS) \
  $(GRADE_SDC_SOURCES)
TOP_ENV := TOP_BUILD=$(TOP) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) LAYOUT_HOOK=$(LAYOUT_HOOK)

# As at the slice, the floorplan's stamp holds the netlist's content.
$(eval $(call stamp,top_floorplan,$(PNR_RUN),flow/top/floorplan.tcl $(TOP_NETLIST) $(TOP_COMMON)))
$(STAMPS)/top_floorplan: $(TOP_NETLIST)
$(eval $(call stamp,top_macros,$(PNR_RUN),flow/top/macros.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_keepout,$(PNR_RUN),flow/top/keepout.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_pins,$(PNR_RUN),flow/top/pins.tcl $(TOP_COMMON)))
# TOP_PDN_SLICE_LEF names a slice abstract that the grid is laid against (flow/top/pdn.tcl).
$(eval $(call stamp,top_pdn,$(PNR_RUN),flow/top/pdn.tcl $(TOP_PDN_SLICE_LEF) $(TOP_COMMON)))
$(eval $(call stamp,top_scan,$(PNR_RUN),flow/top/scan.tcl flow/common/scan_swap.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_global_place,$(PNR_RUN),flow/top/global_place.tcl flow/top/stitch.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_place,$(PNR_RUN),flow/top/place.tcl flow/top/spares.tcl flow/common/report_stage.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_global_route,$(PNR_RUN),flow/top/global_route.tcl flow/top/clock_balance.tcl flow/common/report_stage.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_fill,$(PNR_RUN),flow/top/fill.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_route,$(PNR_RUN),flow/top/route.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_extract,$(PNR_RUN),flow/top/extract.tcl $(TOP_COMMON)))
# The stage after detailed route: the hold ECO, or in its place the recovery stage, which reads
# the hold buffers that shift needs from a run in the shift mode (TOP_ECO_INPUTS)
TOP_ECO_SCRIPT ?= flow/top/eco.tcl
TOP_ECO_INPUTS ?=
$(eval $(call stamp,top_eco,$(PNR_RUN),$(TOP_ECO_SCRIPT) $(TOP_COMMON)))
$(eval $(call stamp,top_cts,$(PNR_RUN),flow/top/cts.tcl flow/top/clock_balance.tcl flow/common/scan_reorder.tcl flow/common/report_stage.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_shift_hold,$(PNR_RUN),flow/top/shift_hold.tcl $(TOP_COMMON)))

$(TOP)/floorplan.odb: $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(SLICE_VIEWS) $(STAMPS)/top_floorplan
	@mkdir -p $(TOP)
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/floorplan.log flow/top/floorplan.tcl

$(TOP)/macros.odb: $(TOP)/floorplan.odb $(STAMPS)/top_macros
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/macros.log flow/top/macros.tcl

$(TOP)/keepout.odb: $(TOP)/macros.odb $(STAMPS)/top_keepout
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/keepout.log flow/top/keepout.tcl

$(TOP)/pins.odb: $(TOP)/keepout.odb $(STAMPS)/top_pins
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/pins.log flow/top/pins.tcl

$(TOP)/pdn.odb: $(TOP)/pins.odb $(STAMPS)/top_pdn
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/pdn.log flow/top/pdn.tcl

$(TOP)/scan.odb: $(TOP)/pdn.odb $(STAMPS)/top_scan
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/scan.log flow/top/scan.tcl

$(TOP)/global_place.odb: $(TOP)/scan.odb $(STAMPS)/top_global_place
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/global_place.log flow/top/global_place.tcl

$(TOP)/place.odb: $(TOP)/global_place.odb $(STAMPS)/top_place
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/place.log flow/top/place.tcl

$(TOP)/place.def: $(TOP)/place.odb

$(TOP)/cts.odb: $(TOP)/place.odb $(STAMPS)/top_cts
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/cts.log flow/top/cts.tcl

# Hold of the shift paths, then global route with timing repair at SS and FF, fillers,
# detailed route and extraction
$(TOP)/shift_hold.odb: $(TOP)/cts.odb $(STAMPS)/top_shift_hold
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/shift_hold.log flow/top/shift_hold.tcl

$(TOP)/global_route.odb: $(TOP)/shift_hold.odb $(STAMPS)/top_global_route
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/global_route.log flow/top/global_route.tcl

$(TOP)/fill.odb: $(TOP)/global_route.odb $(STAMPS)/top_fill
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/fill.log flow/top/fill.tcl

$(TOP)/detail.odb: $(TOP)/fill.odb $(STAMPS)/top_route
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/route.log flow/top/route.tcl

$(TOP)/detail.spef: $(TOP)/detail.odb $(STAMPS)/top_extract
	EXTRACT_STAGE=detail $(TOP_ENV) $(PNR_RUN) -log $(TOP)/extract_detail.log flow/top/extract.tcl

# Hold repair on the routed database, with the touched nets routed again
$(TOP)/route.odb: $(TOP)/detail.odb $(TOP)/detail.spef $(STAMPS)/top_eco $(TOP_ECO_INPUTS)
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/eco.log $(TOP_ECO_SCRIPT)

$(TOP)/shift_keep.txt: $(TOP)/detail.odb $(TOP)/detail.spef flow/top/shift_keep.tcl
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/shift_keep.log flow/top/shift_keep.tcl

$(TOP)/route.def $(TOP)/route.v: $(TOP)/route.odb

$(TOP)/route.spef: $(TOP)/route.odb $(STAMPS)/top_extract
	EXTRACT_STAGE=route $(TOP_ENV) $(PNR_RUN) -log $(TOP)/extract.log flow/top/extract.tcl

# Views of the routed top, one corner a run
$(eval $(call stamp,top_views,$(PNR_RUN),flow/top/views.tcl $(TOP_COMMON)))
TOP_VIEWS := $(foreach corner,SS TT FF,$(TOP)/views/bobolink_qu_$(corner).lib)

$(TOP)/views/bobolink_qu_%.lib: $(TOP)/route.odb $(TOP)/route.spef $(STAMPS)/top_views
	VIEW_CORNER=$* $(TOP_ENV) $(PNR_RUN) -log $(TOP)/views_$*.log flow/top/views.tcl

$(TOP)/views/bobolink_qu.lef $(TOP)/views/bobolink_qu_func.sdc: $(TOP)/views/bobolink_qu_SS.lib

# Final timing on the extracted parasitics, each mode at SS and FF
.PHONY: top-final-timing
top-final-timing: $(TOP)/route.spef flow/top/final_timing.tcl
	@for corner in SS FF; do for mode in func scan_shift; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner $(TOP_ENV) \
	    $(PNR_RUN) -log $(TOP)/final_$${mode}_$$corner.log flow/top/final_timing.tcl > /dev/null || exit 1; \
	  grep -H -E '^(worst slack|tns)' $(TOP)/final_$${mode}_$$corner.log; \
	done; done

# Floorplan check of the routed top: keep-out, pins, outline and chains
$(TOP)/check_route.log: $(TOP)/route.odb scripts/check_floorplan.tcl
	CHECK_ODB=$(TOP)/route.odb $(PNR_RUN) -log $@ scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $@

# The routed top with the scan enable of one scan output gate inverted must fail the chain check.
.PHONY: top-check-route-fault
top-check-route-fault: $(TOP)/route.odb scripts/check_floorplan.tcl tests/cases/top_scan_enable_inverted.tcl
	@mkdir -p $(FAULTS)/check_route
	FAULT_IN=$(TOP)/route.odb FAULT_OUT=$(FAULTS)/check_route/route.odb $(PNR_RUN) \
	  tests/cases/top_scan_enable_inverted.tcl > $(FAULTS)/check_route/case.log 2>&1
	@if CHECK_ODB=$(FAULTS)/check_route/route.odb $(PNR_RUN) -log $(FAULTS)/check_route/check.log \
	  scripts/check_floorplan.tcl > /dev/null; then echo "an inverted scan enable passed"; exit 1; fi
	@grep -E '^FAIL  scan_chains .*chain 0 ends' $(FAULTS)/check_route/check.log

# GDS
# The slices' GDS goes in with the cells'. The sensor and the register file have no layout
# and stay empty cells.
TOP_GDS_LEFS = $(SLICE_GDS_LEFS) $(TOP_SLICE_LEF) views/thermal_droop_sensor.lef

$(TOP)/bobolink_qu.gds: $(TOP)/route.odb $(SLICE)/qu_slice.gds flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(TOP)/route.def \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd blocks=$(SLICE)/qu_slice.gds -rd cells="$(SLICE_GDS_CELLS)" \
	  -rd allow_empty='fakeregfile_.*|thermal_droop_sensor' \
	  -rd out=$@ > $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; rm -f $@; exit 1; }
	@grep '^merge:' $(TOP)/gds.log

# Global route of the placed top for the congestion at the sensor, and the pictures
$(TOP)/congestion.rpt: $(TOP)/place.odb flow/top/congestion.tcl
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/congestion.log flow/top/congestion.tcl

$(TOP)/place.png $(TOP)/route.png: $(TOP)/%.png: $(TOP)/%.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP) SLICE_LEF=$(TOP_SLICE_LEF) PICTURE_STAGE=$* \
	  openroad -no_init -exit flow/top/picture.tcl > $(TOP)/picture_$*.log 2>&1

# Timing of the placed top in each sign-off mode at SS
.PHONY: top-timing
top-timing: $(TOP)/place.odb flow/top/report_timing.tcl
	REPORT_MODE=func $(TOP_ENV) $(PNR_RUN) -log $(TOP)/timing_func_SS.log flow/top/report_timing.tcl > /dev/null
	REPORT_MODE=scan_shift $(TOP_ENV) $(PNR_RUN) -log $(TOP)/timing_scan_shift_SS.log flow/top/report_timing.tcl > /dev/null
	@grep -H -E '^(worst slack|tns)' $(TOP)/timing_func_SS.log $(TOP)/timing_scan_shift_SS.log

# Floorplan and scan targets, on the placed top
$(TOP)/check_floorplan.log: $(TOP)/place.def scripts/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_DEF=$(TOP)/place.def SLICE_LEF=$(TOP_SLICE_LEF) \
	  $(PNR_RUN) -log $@ scripts/check_floorplan.tcl

.PHONY: top-floorplan top-pdn top-place top-cts top-global-route top-route top-extract top-gds top-views
.PHONY: top-check-route
.PHONY: top-congestion top-picture top-check
top-floorplan: $(TOP)/pins.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-extract: $(TOP)/route.spef
top-gds: $(TOP)/bobolink_qu.gds
top-views: $(TOP_VIEWS)
top-check-route: $(TOP)/check_route.log
top-congestion: $(TOP)/congestion.rpt
top-picture: $(TOP)/place.png $(TOP)/route.png
top-check: $(TOP)/check_floorplan.log
