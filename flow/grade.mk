# SPEED GRADE 1.0 GHZ
# Release 1.1's RTL built afresh at a 1.0 ns core clock, in a build folder of its own. Every
# target of the release flow runs for the grade as grade-TARGET, with the grade's constraints
# and settings. The release values of the settings are the scripts' defaults.
GRADE := $(BUILD)/g1000
GRADE_SETTINGS := SLICE_SDC=constraints/qu_slice_1000.sdc TOP_SDC=constraints/bobolink_qu_1000.sdc \
  SYNTH_SDC_qu_slice=constraints/qu_slice_1000.sdc SYNTH_SDC_bobolink_qu=constraints/bobolink_qu_1000.sdc \
  GRADE_SDC_SOURCES="constraints/qu_slice.sdc constraints/bobolink_qu.sdc"
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) RTL="$(ECO1_RTL)" $(GRADE_SETTINGS)

grade-%: $(ECO1_SRC)/applied FORCE
	$(GRADE_MAKE) $*
