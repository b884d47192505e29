# SLICE FLOW
# Each stage reads the database of the one before and writes its own under build/slice.
SLICE := $(BUILD)/slice
SLICE_NETLIST := $(BUILD)/synth/qu_slice/qu_slice.v
SLICE_SDC := constraints/qu_slice.sdc
SLICE_COMMON := flow/common/kit.tcl flow/common/open.tcl flow/common/checks.tcl $(LAYOUT_HOOK) $(SLICE_SDC) $(GRADE_SDC_SOURCES)
SLICE_RUN = SLICE_BUILD=$(SLICE) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) $(PNR_RUN)
# The stage that the GDS, the views and the checks read: the route, or the recovery after it
SLICE_FINAL ?= 9_route

# The floorplan's stamp holds the netlist's content, so that a synthesis that writes the same
# netlist again redoes nothing.
$(eval $(call stamp,slice_floorplan,$(PNR_RUN),flow/slice/floorplan.tcl $(SLICE_NETLIST) $(SLICE_COMMON)))
$(STAMPS)/slice_floorplan: $(SLICE_NETLIST)
$(eval $(call stamp,slice_scan,$(PNR_RUN),flow/slice/scan.tcl flow/common/scan_swap.tcl $(SLICE_COMMON)))
# SLICE_PIN_DEF names a released slice whose pins the grid stage takes over, in a script of its own.
$(eval $(call stamp,slice_pdn,$(PNR_RUN),flow/slice/pdn.tcl $(if $(SLICE_PIN_DEF),flow/slice/pins.tcl $(SLICE_PIN_DEF)) $(SLICE_COMMON)))
$(eval $(call stamp,slice_global_place,$(PNR_RUN),flow/slice/global_place.tcl flow/common/scan_stitch.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_place,$(PNR_RUN),flow/slice/place.tcl flow/common/report_stage.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_cts,$(PNR_RUN),flow/slice/cts.tcl flow/common/scan_reorder.tcl flow/common/report_stage.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_global_route,$(PNR_RUN),flow/slice/global_route.tcl flow/common/report_stage.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_fill,$(PNR_RUN),flow/slice/fill.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_route,$(PNR_RUN),flow/slice/route.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_extract,$(PNR_RUN),flow/slice/extract.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_views,$(PNR_RUN),flow/slice/views.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_recover,$(PNR_RUN),flow/slice/recover.tcl $(SLICE_COMMON)))

$(SLICE)/1_floorplan.odb: $(STAMPS)/slice_floorplan
	@mkdir -p $(SLICE)
	$(SLICE_RUN) -log $(SLICE)/1_floorplan.log flow/slice/floorplan.tcl

$(SLICE)/2_scan.odb: $(SLICE)/1_floorplan.odb $(STAMPS)/slice_scan
	$(SLICE_RUN) -log $(SLICE)/2_scan.log flow/slice/scan.tcl

$(SLICE)/3_pdn.odb: $(SLICE)/2_scan.odb $(STAMPS)/slice_pdn
	$(SLICE_RUN) -log $(SLICE)/3_pdn.log flow/slice/pdn.tcl
	$(if $(SLICE_PIN_DEF),$(SLICE_RUN) -log $(SLICE)/3_pins.log flow/slice/pins.tcl)

$(SLICE)/4_global.odb: $(SLICE)/3_pdn.odb $(STAMPS)/slice_global_place
	$(SLICE_RUN) -log $(SLICE)/4_global.log flow/slice/global_place.tcl

$(SLICE)/5_place.odb: $(SLICE)/4_global.odb $(STAMPS)/slice_place
	$(SLICE_RUN) -log $(SLICE)/5_place.log flow/slice/place.tcl

$(SLICE)/6_cts.odb: $(SLICE)/5_place.odb $(STAMPS)/slice_cts
	$(SLICE_RUN) -log $(SLICE)/6_cts.log flow/slice/cts.tcl

# Global route with timing repair, fillers, detailed route and extraction
$(SLICE)/7_global_route.odb: $(SLICE)/6_cts.odb $(STAMPS)/slice_global_route
	$(SLICE_RUN) -log $(SLICE)/7_global_route.log flow/slice/global_route.tcl

$(SLICE)/8_fill.odb: $(SLICE)/7_global_route.odb $(STAMPS)/slice_fill
	$(SLICE_RUN) -log $(SLICE)/8_fill.log flow/slice/fill.tcl

$(SLICE)/9_route.odb: $(SLICE)/8_fill.odb $(STAMPS)/slice_route
	$(SLICE_RUN) -log $(SLICE)/9_route.log flow/slice/route.tcl

$(SLICE)/9_route.def $(SLICE)/9_route.v: $(SLICE)/9_route.odb

$(SLICE)/9_route.spef: $(SLICE)/9_route.odb $(STAMPS)/slice_extract
	$(SLICE_RUN) -log $(SLICE)/9_extract.log flow/slice/extract.tcl

# Power recovery on the routed slice, routed and extracted again
$(SLICE)/10_recover.odb: $(SLICE)/9_route.spef $(STAMPS)/slice_recover
	$(SLICE_RUN) -log $(SLICE)/10_recover.log flow/slice/recover.tcl

$(SLICE)/10_recover.def $(SLICE)/10_recover.v $(SLICE)/10_recover.spef: $(SLICE)/10_recover.odb

# GDS
# The cells' layouts are merged into the routed DEF, which the route stage writes with its
# database. The register file ships no layout and
# stays an empty cell, a black box to the checks.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
SLICE_GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeregfile_128x64.lef
SLICE_GDS_CELLS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/qu_slice.gds: $(SLICE)/$(SLICE_FINAL).odb flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(SLICE)/$(SLICE_FINAL).def \
	  -rd lefs="$(SLICE_GDS_LEFS)" -rd cells="$(SLICE_GDS_CELLS)" -rd allow_empty='fakeregfile_.*' \
	  -rd out=$@ > $(SLICE)/gds.log 2>&1 || { tail -5 $(SLICE)/gds.log; rm -f $@; exit 1; }
	@grep '^merge:' $(SLICE)/gds.log

# Views for the top, one corner a run
SLICE_VIEW_STAGE := $(SLICE_FINAL)
SLICE_VIEWS := $(foreach corner,SS TT FF,$(SLICE)/views/qu_slice_$(corner).lib)

$(SLICE)/views/qu_slice_%.lib: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(SLICE)/$(SLICE_VIEW_STAGE).spef $(STAMPS)/slice_views
	VIEW_CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) $(SLICE_RUN) -log $(SLICE)/views_$*.log flow/slice/views.tcl

.PHONY: slice-floorplan slice-scan slice-pdn slice-global slice-place slice-cts slice-global-route slice-fill
.PHONY: slice-route slice-extract slice-recover slice-gds slice-views
slice-floorplan: $(SLICE)/1_floorplan.odb
slice-scan: $(SLICE)/2_scan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-global: $(SLICE)/4_global.odb
slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb
slice-global-route: $(SLICE)/7_global_route.odb
slice-fill: $(SLICE)/8_fill.odb
slice-route: $(SLICE)/9_route.odb
slice-extract: $(SLICE)/9_route.spef
slice-recover: $(SLICE)/10_recover.spef
slice-gds: $(SLICE)/qu_slice.gds
slice-views: $(SLICE_VIEWS)

# Floorplan check of the routed slice
$(SLICE)/check_route.log: $(SLICE)/$(SLICE_FINAL).odb scripts/check_floorplan.tcl
	CHECK_ODB=$(SLICE)/$(SLICE_FINAL).odb $(PNR_RUN) -log $@ scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $@

.PHONY: slice-check-route
slice-check-route: $(SLICE)/check_route.log

# Pictures of the placed and the routed slice
$(SLICE)/5_place.png $(SLICE)/9_route.png $(SLICE)/10_recover.png: $(SLICE)/%.png: $(SLICE)/%.def flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen SLICE_BUILD=$(SLICE) PICTURE_STAGE=$* \
	  openroad -no_init -exit flow/slice/picture.tcl > $(SLICE)/picture_$*.log 2>&1

.PHONY: slice-picture
slice-picture: $(SLICE)/5_place.png $(SLICE)/$(SLICE_FINAL).png

# Timing of a saved stage in each sign-off mode at SS
SLICE_REPORT_STAGE := 6_cts
.PHONY: slice-timing
slice-timing: $(SLICE)/$(SLICE_REPORT_STAGE).odb
	REPORT_STAGE=$(SLICE_REPORT_STAGE) REPORT_MODE=func REPORT_CORNER=SS \
	  $(SLICE_RUN) -log $(SLICE)/timing_func_SS.log flow/slice/report_timing.tcl > /dev/null
	REPORT_STAGE=$(SLICE_REPORT_STAGE) REPORT_MODE=scan_shift REPORT_CORNER=SS \
	  $(SLICE_RUN) -log $(SLICE)/timing_scan_shift_SS.log flow/slice/report_timing.tcl > /dev/null
	@grep -H -E '^(worst slack|tns|cells )' $(SLICE)/timing_func_SS.log $(SLICE)/timing_scan_shift_SS.log

# Final timing of the routed slice on its extracted parasitics, each mode at SS and FF
.PHONY: slice-final-timing
slice-final-timing: $(SLICE)/$(SLICE_FINAL).spef
	@for corner in SS FF; do for mode in func scan_shift; do \
	  REPORT_STAGE=$(SLICE_FINAL) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    $(SLICE_RUN) -log $(SLICE)/final_$${mode}_$$corner.log flow/slice/report_timing.tcl > /dev/null || exit 1; \
	  grep -H -E '^(worst slack|tns)' $(SLICE)/final_$${mode}_$$corner.log; \
	done; done

$(SLICE)/views/qu_slice.lef: $(SLICE)/views/qu_slice_SS.lib
