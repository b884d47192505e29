# TOP FLOW
# Each stage reads the database of the one before and writes its own under build/top. The
# slice enters as its abstract, and the sensor as its own views.
TOP := $(BUILD)/top
TOP_NETLIST := $(BUILD)/synth/bobolink_qu/bobolink_qu.v
TOP_SLICE_LEF ?= $(SLICE)/views/qu_slice.lef
TOP_SLICE_LIB ?= $(SLICE)/views/qu_slice_SS.lib
TOP_SENSOR_VIEWS := views/thermal_droop_sensor.lef views/thermal_droop_sensor_ss.lib
TOP_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/top/load.tcl constraints/bobolink_qu.sdc $(TOP_SENSOR_VIEWS)
TOP_ENV := TOP_BUILD=$(TOP) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=constraints/bobolink_qu.sdc \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB)

$(eval $(call stamp,top_floorplan,$(PNR_RUN),flow/top/floorplan.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_macros,$(PNR_RUN),flow/top/macros.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_keepout,$(PNR_RUN),flow/top/keepout.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_pins,$(PNR_RUN),flow/top/pins.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_pdn,$(PNR_RUN),flow/top/pdn.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_scan,$(PNR_RUN),flow/top/scan.tcl flow/common/scan_swap.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_global_place,$(PNR_RUN),flow/top/global_place.tcl flow/top/stitch.tcl $(TOP_COMMON)))
$(eval $(call stamp,top_place,$(PNR_RUN),flow/top/place.tcl flow/common/report_stage.tcl $(TOP_COMMON)))

$(TOP)/floorplan.odb: $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(STAMPS)/top_floorplan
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

# Global route of the placed top for the congestion at the sensor, and the pictures
$(TOP)/congestion.rpt: $(TOP)/place.odb flow/top/congestion.tcl
	$(TOP_ENV) $(PNR_RUN) -log $(TOP)/congestion.log flow/top/congestion.tcl

$(TOP)/place.png: $(TOP)/place.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP) SLICE_LEF=$(TOP_SLICE_LEF) \
	  openroad -no_init -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1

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

.PHONY: top-floorplan top-pdn top-place top-congestion top-picture top-check
top-floorplan: $(TOP)/pins.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-congestion: $(TOP)/congestion.rpt
top-picture: $(TOP)/place.png
top-check: $(TOP)/check_floorplan.log
