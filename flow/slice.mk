# SLICE FLOW
# Each stage reads the database of the one before and writes its own under build/slice.
SLICE := $(BUILD)/slice
SLICE_STAGES := floorplan scan pdn global_place place
SLICE_NETLIST := $(BUILD)/synth/qu_slice/qu_slice.v
SLICE_COMMON := flow/common/kit.tcl flow/common/open.tcl constraints/qu_slice.sdc
SLICE_RUN = SLICE_BUILD=$(SLICE) SLICE_NETLIST=$(SLICE_NETLIST) $(PNR_RUN)

$(eval $(call stamp,slice_floorplan,$(PNR_RUN),flow/slice/floorplan.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_scan,$(PNR_RUN),flow/slice/scan.tcl flow/common/scan_swap.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_pdn,$(PNR_RUN),flow/slice/pdn.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_global_place,$(PNR_RUN),flow/slice/global_place.tcl flow/common/scan_stitch.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_place,$(PNR_RUN),flow/slice/place.tcl flow/common/report_stage.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_cts,$(PNR_RUN),flow/slice/cts.tcl flow/common/report_stage.tcl $(SLICE_COMMON)))
$(eval $(call stamp,slice_views,$(PNR_RUN),flow/slice/views.tcl $(SLICE_COMMON)))

$(SLICE)/1_floorplan.odb: $(SLICE_NETLIST) $(STAMPS)/slice_floorplan
	@mkdir -p $(SLICE)
	$(SLICE_RUN) -log $(SLICE)/1_floorplan.log flow/slice/floorplan.tcl

$(SLICE)/2_scan.odb: $(SLICE)/1_floorplan.odb $(STAMPS)/slice_scan
	$(SLICE_RUN) -log $(SLICE)/2_scan.log flow/slice/scan.tcl

$(SLICE)/3_pdn.odb: $(SLICE)/2_scan.odb $(STAMPS)/slice_pdn
	$(SLICE_RUN) -log $(SLICE)/3_pdn.log flow/slice/pdn.tcl

$(SLICE)/4_global.odb: $(SLICE)/3_pdn.odb $(STAMPS)/slice_global_place
	$(SLICE_RUN) -log $(SLICE)/4_global.log flow/slice/global_place.tcl

$(SLICE)/5_place.odb: $(SLICE)/4_global.odb $(STAMPS)/slice_place
	$(SLICE_RUN) -log $(SLICE)/5_place.log flow/slice/place.tcl

$(SLICE)/6_cts.odb: $(SLICE)/5_place.odb $(STAMPS)/slice_cts
	$(SLICE_RUN) -log $(SLICE)/6_cts.log flow/slice/cts.tcl

# Views for the top, one corner a run
SLICE_VIEW_STAGE := 6_cts
SLICE_VIEWS := $(foreach corner,SS TT FF,$(SLICE)/views/qu_slice_$(corner).lib)

$(SLICE)/views/qu_slice_%.lib: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(STAMPS)/slice_views
	VIEW_CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) $(SLICE_RUN) -log $(SLICE)/views_$*.log flow/slice/views.tcl

.PHONY: slice-floorplan slice-scan slice-pdn slice-global slice-place slice-cts slice-views
slice-floorplan: $(SLICE)/1_floorplan.odb
slice-scan: $(SLICE)/2_scan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-global: $(SLICE)/4_global.odb
slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb
slice-views: $(SLICE_VIEWS)

# Picture of the placed slice
$(SLICE)/place.png: $(SLICE)/5_place.odb flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen SLICE_BUILD=$(SLICE) openroad -no_init -exit flow/slice/picture.tcl > $(SLICE)/picture.log 2>&1

.PHONY: slice-picture
slice-picture: $(SLICE)/place.png

# Timing of a saved stage in each sign-off mode at SS
SLICE_REPORT_STAGE := 6_cts
.PHONY: slice-timing
slice-timing: $(SLICE)/$(SLICE_REPORT_STAGE).odb
	REPORT_STAGE=$(SLICE_REPORT_STAGE) REPORT_MODE=func REPORT_CORNER=SS \
	  $(SLICE_RUN) -log $(SLICE)/timing_func_SS.log flow/slice/report_timing.tcl > /dev/null
	REPORT_STAGE=$(SLICE_REPORT_STAGE) REPORT_MODE=scan_shift REPORT_CORNER=SS \
	  $(SLICE_RUN) -log $(SLICE)/timing_scan_shift_SS.log flow/slice/report_timing.tcl > /dev/null
	@grep -H -E '^(worst slack|tns|cells )' $(SLICE)/timing_func_SS.log $(SLICE)/timing_scan_shift_SS.log
