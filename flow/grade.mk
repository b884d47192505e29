# SPEED GRADE 1.0 GHZ
# Release 1.1's RTL built afresh at a 1.0 ns core clock, in a build folder of its own. Every
# target of the release flow runs for the grade as grade-TARGET, with the grade's constraints
# and settings. A setting left unset keeps the release's behaviour, and the stamps of each
# level hold its settings, so that a changed one redoes its stages.
GRADE := $(BUILD)/g1000

# Top: spares placed by the flow, a grid that feeds VSS over the slices as it feeds VDD and
# keeps its straps below M7 clear of the slices, and the ring chain ordered along its tree
GRADE_TOP_SETTINGS := TOP_SPARE_CLUSTERS=16 TOP_M8_PITCH=12.25 TOP_M9_PITCH=10.2 TOP_M9_SHIFT=0.8 \
  TOP_SLICE_CLEARANCE=0.2 SCAN_REORDER_CLOCKS=each
GRADE_SLICE_SETTINGS :=

GRADE_SETTINGS := SLICE_SDC=constraints/qu_slice_1000.sdc TOP_SDC=constraints/bobolink_qu_1000.sdc \
  SYNTH_SDC_qu_slice=constraints/qu_slice_1000.sdc SYNTH_SDC_bobolink_qu=constraints/bobolink_qu_1000.sdc \
  GRADE_SDC_SOURCES="constraints/qu_slice.sdc constraints/bobolink_qu.sdc" \
  BUMPS_FILE=signoff/bobolink_qu_1000.bumps.toml \
  FLOW_SETTINGS_top="$(GRADE_TOP_SETTINGS)" FLOW_SETTINGS_slice="$(GRADE_SLICE_SETTINGS)" \
  $(GRADE_TOP_SETTINGS) $(GRADE_SLICE_SETTINGS)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) RTL="$(ECO1_RTL)" $(GRADE_SETTINGS)

grade-%: $(ECO1_SRC)/applied FORCE
	$(GRADE_MAKE) $*

# SIGN-OFF INPUTS
# Both levels built and checked in one sub-make, since two sub-makes would share the stamps.
GRADE_SIGNOFF_TARGETS := slice-gds slice-views slice-final-timing top-gds top-final-timing bump-sources \
  flat-timing flat-timing-fault check-floorplan slice-check-route top-check-route top-check-route-fault scan-shift-slice \
  scan-shift-top four-state-slice four-state-top

.PHONY: grade-signoff-inputs
grade-signoff-inputs: $(ECO1_SRC)/applied
	$(GRADE_MAKE) $(GRADE_SIGNOFF_TARGETS)
