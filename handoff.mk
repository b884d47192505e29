# HAND-OFF
# Everything the chip team takes, in one folder with a manifest: the unit's GDS, abstract,
# timing models, routed netlists, parasitics and constraints of both levels, the sensor's
# views, and the slice budgets with the flat timing behind them. Each view is checked first.
# HANDOFF_RELEASE picks the top: 1.1 is late change 1's ECO top, 1.0 the signed-off top of
# release 1.0, and 2.0 the speed grade's top, which only the grade's sub-make builds (make
# handoff-2.0). The checks of each release keep their own folders.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_TOP := $(ECO1)
HANDOFF_FLAT := $(ECO1)/flat
HANDOFF_FLAT_TIMING := eco1-flat-timing
HANDOFF := $(BUILD)/handoff
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_TOP := $(TOP)
HANDOFF_FLAT := $(FLAT)
HANDOFF_FLAT_TIMING := flat-timing
HANDOFF := $(BUILD)/handoff_1.0
else ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF_TOP := $(TOP)
HANDOFF_FLAT := $(FLAT)
HANDOFF_FLAT_TIMING := flat-timing
HANDOFF := $(BUILD)/handoff_2.0

# Outside the grade's sub-make, TOP is release 1.0's top, which must not ship as release 2.0.
HANDOFF_OUTSIDE_GRADE := $(if $(GRADE_SDC_SOURCES),,$(filter-out grade-% %-2.0,$(MAKECMDGOALS)))
ifneq ($(HANDOFF_OUTSIDE_GRADE),)
$(error release 2.0 is the speed grade's top, built by make handoff-2.0, not by $(HANDOFF_OUTSIDE_GRADE))
endif
else
$(error HANDOFF_RELEASE is 1.1, 1.0 or 2.0, not $(HANDOFF_RELEASE))
endif
HANDOFF_CHECKS := $(BUILD)/handoff_checks/$(HANDOFF_RELEASE)
HANDOFF_FAULTS := $(FAULTS)/handoff/$(HANDOFF_RELEASE)
HANDOFF_VIEWS := $(foreach corner,SS TT FF,$(HANDOFF_TOP)/views/bobolink_qu_$(corner).lib)
STA := sta
STA_FLAGS := -no_splash -exit
TOP_MODES := func scan_shift
HANDOFF_SDCS := $(foreach mode,$(TOP_MODES),$(HANDOFF_TOP)/views/bobolink_qu_$(mode).sdc)

# CONSTRAINTS OF EACH MODE
# Written whole from a timing session of the routed top, so that they read without the
# sign-off's helper that picks the budgets' reference register.
# $(call mode_sdc,FOLDER,ENV): the rule of a routed top in FOLDER, whose stages run with ENV
define mode_sdc
$(1)/views/bobolink_qu_%.sdc: $(1)/route.odb $(1)/route.spef $(STAMPS)/top_views
	VIEW_MODE=$$* $(2) $(PNR_RUN) -log $(1)/views_$$*.log flow/top/views.tcl > /dev/null
endef
$(eval $(call mode_sdc,$(TOP),$(TOP_ENV)))
$(eval $(call mode_sdc,$(ECO1),$(ECO1_ENV) TOP_BUILD=$(ECO1)))

# Each written file, read alone by the open timer at SS and FF on the routed top, must apply
# every line and leave no negative slack.
# $(call sdc_check_run,MODE,CORNER,SDC,LOG)
define sdc_check_run
SDC_CHECK_MODE=$(1) SDC_CHECK_CORNER=$(2) SDC_CHECK_FILE=$(3) SDC_CHECK_NETLIST=$(HANDOFF_TOP)/route.v \
  SDC_CHECK_SPEF=$(HANDOFF_TOP)/route.spef SDC_CHECK_SLICE_VIEWS=$(SLICE)/views $(STA) $(STA_FLAGS) scripts/check_sdc.tcl > $(4) 2>&1 \
  && ! grep -E '^Warning.*$(notdir $(3))' $(4)
endef

define sdc_check
$(HANDOFF_CHECKS)/sdc_$(1)_$(2).log: $(HANDOFF_TOP)/views/bobolink_qu_$(1).sdc $(HANDOFF_TOP)/route.v $(HANDOFF_TOP)/route.spef $(SLICE_VIEWS) scripts/check_sdc.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	@$(call sdc_check_run,$(1),$(2),$$<,$$@.new) || { grep '^sdc check' $$@.new; tail -3 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep '^sdc check: $(1) $(2) ' $$@
endef
$(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(eval $(call sdc_check,$(mode),$(corner)))))
HANDOFF_SDC_CHECKS := $(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(HANDOFF_CHECKS)/sdc_$(mode)_$(corner).log))

# The project's own constraints, which source the sign-off's helper, must fail, and so must a
# written file with a line that names a port the block does not have.
.PHONY: handoff-sdc-fault
handoff-sdc-fault: $(HANDOFF_TOP)/views/bobolink_qu_func.sdc $(HANDOFF_TOP)/route.v $(HANDOFF_TOP)/route.spef $(SLICE_VIEWS) scripts/check_sdc.tcl \
  tests/cases/top_sdc_unmatched.py
	@mkdir -p $(HANDOFF_FAULTS)
	@if $(call sdc_check_run,func,SS,$(TOP_SDC),$(HANDOFF_FAULTS)/sdc_sourced.log); then \
	  echo "the sdc check passed constraints that source other files"; exit 1; fi
	@grep -E '^sdc check: .* sources other files' $(HANDOFF_FAULTS)/sdc_sourced.log
	python3 tests/cases/top_sdc_unmatched.py $< $(HANDOFF_FAULTS)/bobolink_qu_func.sdc
	@if $(call sdc_check_run,func,SS,$(HANDOFF_FAULTS)/bobolink_qu_func.sdc,$(HANDOFF_FAULTS)/sdc_unmatched.log); then \
	  echo "the sdc check passed a line that applies to nothing"; exit 1; fi
	@grep -m1 -E '^Warning.*bobolink_qu_func\.sdc.*core8_rsp_valid' $(HANDOFF_FAULTS)/sdc_unmatched.log

# ABSTRACT
# The floorplan check holds the abstract's pins to the interface, as it does the placed top.
$(HANDOFF_CHECKS)/lef.log: $(HANDOFF_TOP)/views/bobolink_qu.lef scripts/check_floorplan.tcl doc/interface.rst
	@mkdir -p $(HANDOFF_CHECKS)
	@CHECK_LEF=$< $(PNR_RUN) -log $@.new scripts/check_floorplan.tcl > /dev/null || { grep -E '^FAIL |failed$$' $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(PASS|FAIL) |failed$$' $@

# Two neighbouring pins swapped in a copy of the abstract must fail the order check.
.PHONY: handoff-lef-fault
handoff-lef-fault: $(HANDOFF_TOP)/views/bobolink_qu.lef scripts/check_floorplan.tcl tests/cases/top_lef_pins_swapped.py
	@mkdir -p $(HANDOFF_FAULTS)
	python3 tests/cases/top_lef_pins_swapped.py $< $(HANDOFF_FAULTS)/bobolink_qu.lef
	@if CHECK_LEF=$(HANDOFF_FAULTS)/bobolink_qu.lef $(PNR_RUN) -log $(HANDOFF_FAULTS)/lef.log \
	  scripts/check_floorplan.tcl > /dev/null; then echo "the floorplan check passed swapped pins"; exit 1; fi
	@grep -E '^FAIL  pin_order .*south pin [0-9]+ is core5_rsp_tag\[4\]' $(HANDOFF_FAULTS)/lef.log

# DROP-IN ABSTRACT
# Release 2.0 replaces release 1.1 in the chip, so its abstract must have release 1.1's outline,
# obstructions and signal pins, shape for shape and in the same order. The supply pins carry the
# block's own grid, which the chip reaches through the bumps. The grade's folder lies inside the
# release build's, where make handoff-2.0 writes release 1.1's abstract first.
ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF_DROP_IN ?= $(BUILD)/../eco1/views/bobolink_qu.lef
HANDOFF_DROP_IN_CHECK := $(HANDOFF_CHECKS)/drop_in.log

$(HANDOFF_DROP_IN_CHECK): $(HANDOFF_TOP)/views/bobolink_qu.lef $(HANDOFF_DROP_IN) scripts/compare_lef.py
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 scripts/compare_lef.py $(HANDOFF_DROP_IN) $< > $@.new || { grep -E '^(FAIL|lef compare)' $@.new; exit 1; }
	@mv $@.new $@
	@grep '^lef compare' $@

# A copy of the abstract with one pin moved along its edge must fail, naming that pin.
.PHONY: handoff-drop-in-fault
handoff-drop-in-fault: $(HANDOFF_TOP)/views/bobolink_qu.lef $(HANDOFF_DROP_IN) scripts/compare_lef.py tests/cases/top_lef_pin_moved.py
	@mkdir -p $(HANDOFF_FAULTS)
	python3 tests/cases/top_lef_pin_moved.py $< $(HANDOFF_FAULTS)/bobolink_qu_moved.lef
	@if python3 scripts/compare_lef.py $(HANDOFF_DROP_IN) $(HANDOFF_FAULTS)/bobolink_qu_moved.lef > $(HANDOFF_FAULTS)/drop_in.log; then \
	  echo "the abstract comparison passed a moved pin"; exit 1; fi
	@grep -E '^FAIL  pin core3_rsp_valid: ' $(HANDOFF_FAULTS)/drop_in.log
endif

# MERGED GDS
# Every slice placement must carry the slice's own layout. The sensor and the register file
# ship none and stay empty cells.
GDS_EMPTY := fakeregfile_.*|thermal_droop_sensor
$(HANDOFF_CHECKS)/gds.log: $(HANDOFF_TOP)/bobolink_qu.gds scripts/check_gds.py
	@mkdir -p $(HANDOFF_CHECKS)
	@klayout -zz -r scripts/check_gds.py -rd gds=$< -rd slices=8 -rd allow_empty='$(GDS_EMPTY)' > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# A copy of the GDS without one slice placement must fail.
.PHONY: handoff-gds-fault
handoff-gds-fault: $(HANDOFF_TOP)/bobolink_qu.gds scripts/check_gds.py tests/cases/top_gds_slice_lost.py
	@mkdir -p $(HANDOFF_FAULTS)
	klayout -zz -r tests/cases/top_gds_slice_lost.py -rd gds=$< -rd out=$(HANDOFF_FAULTS)/bobolink_qu.gds
	@if klayout -zz -r scripts/check_gds.py -rd gds=$(HANDOFF_FAULTS)/bobolink_qu.gds -rd slices=8 \
	  -rd allow_empty='$(GDS_EMPTY)' > $(HANDOFF_FAULTS)/gds.log 2>&1; then echo "the GDS check passed a lost slice"; exit 1; fi
	@grep -E '^gds check: 7 placements of qu_slice' $(HANDOFF_FAULTS)/gds.log

# TIMING MODEL AGAINST THE ROUTED TOP
# Each interface's worst input and output at SS and FF, on the model in the open timer and on
# the routed top with the slices' views in the layout tool, which times the top in the flow and
# writes the model. The comparison fails beyond 2 ps or 2%. The open timer reads some input paths
# of the routed top up to 8 ps faster than the layout tool does, so its own figures of the top
# are compared apart (model-timing-open). The top is timed with its own constraints, and the
# model with the port clocks of the top's written constraints in func.
MODEL_TIMING := $(BUILD)/model_timing/$(HANDOFF_RELEASE)
MODEL_CLOCKS := $(HANDOFF_TOP)/views/bobolink_qu_func.sdc

# $(call model_top_figures,CORNER,RUN,STEM)
define model_top_figures
@mkdir -p $(MODEL_TIMING)
@MODEL_SIDE=top MODEL_CORNER=$(1) MODEL_TOP_NETLIST=$(HANDOFF_TOP)/route.v MODEL_TOP_SPEF=$(HANDOFF_TOP)/route.spef \
  MODEL_SLICE_LIB=$(SLICE)/views/qu_slice_$(1).lib MODEL_SDC=$(TOP_SDC) $(2) scripts/model_timing.tcl > $(3).log 2>&1 \
  || { grep '^model timing' $(3).log; tail -3 $(3).log; exit 1; }
@grep '^figure ' $(3).log > $(3).txt
endef

$(MODEL_TIMING)/top_%.txt: $(HANDOFF_TOP)/route.v $(HANDOFF_TOP)/route.spef $(SLICE)/views/qu_slice_%.lib $(TOP_SDC) $(GRADE_SDC_SOURCES) \
  scripts/model_timing.tcl
	$(call model_top_figures,$*,$(PNR_RUN),$(MODEL_TIMING)/top_$*)

$(MODEL_TIMING)/open_%.txt: $(HANDOFF_TOP)/route.v $(HANDOFF_TOP)/route.spef $(SLICE)/views/qu_slice_%.lib $(TOP_SDC) $(GRADE_SDC_SOURCES) \
  scripts/model_timing.tcl
	$(call model_top_figures,$*,$(STA) $(STA_FLAGS),$(MODEL_TIMING)/open_$*)

$(MODEL_TIMING)/model_%.txt: $(HANDOFF_TOP)/views/bobolink_qu_%.lib $(HANDOFF_TOP)/route.v $(MODEL_CLOCKS) scripts/model_timing.tcl
	@mkdir -p $(@D)/$*
	@MODEL_SIDE=model MODEL_CORNER=$* MODEL_TOP_NETLIST=$(HANDOFF_TOP)/route.v MODEL_LIB=$< MODEL_CLOCKS=$(MODEL_CLOCKS) MODEL_OUT=$(@D)/$* \
	  $(STA) $(STA_FLAGS) scripts/model_timing.tcl > $(@D)/model_$*.log 2>&1 \
	  || { grep '^model timing' $(@D)/model_$*.log; tail -3 $(@D)/model_$*.log; exit 1; }
	@grep '^figure ' $(@D)/model_$*.log > $@

$(MODEL_TIMING)/compare.log: $(foreach corner,SS FF,$(MODEL_TIMING)/top_$(corner).txt $(MODEL_TIMING)/model_$(corner).txt) scripts/compare_model.py
	@cat $(MODEL_TIMING)/top_SS.txt $(MODEL_TIMING)/top_FF.txt > $(MODEL_TIMING)/top.txt
	@cat $(MODEL_TIMING)/model_SS.txt $(MODEL_TIMING)/model_FF.txt > $(MODEL_TIMING)/model.txt
	@python3 scripts/compare_model.py $(MODEL_TIMING)/top.txt $(MODEL_TIMING)/model.txt "SS FF" > $@.new \
	  || { grep -E 'FAIL|missing|model timing' $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

.PHONY: model-timing model-timing-open
model-timing: $(MODEL_TIMING)/compare.log

model-timing-open: $(foreach corner,SS FF,$(MODEL_TIMING)/open_$(corner).txt $(MODEL_TIMING)/model_$(corner).txt) scripts/compare_model.py
	@cat $(MODEL_TIMING)/open_SS.txt $(MODEL_TIMING)/open_FF.txt > $(MODEL_TIMING)/open.txt
	@cat $(MODEL_TIMING)/model_SS.txt $(MODEL_TIMING)/model_FF.txt > $(MODEL_TIMING)/model.txt
	python3 scripts/compare_model.py $(MODEL_TIMING)/open.txt $(MODEL_TIMING)/model.txt "SS FF" > $(MODEL_TIMING)/compare_open.log; \
	  status=$$?; tail -1 $(MODEL_TIMING)/compare_open.log; exit $$status

# SLICE CONSTRAINTS
# A grade's slice constraints set its clock and budgets and then source the release's file. The
# delivered copy takes that file in place of the line that sources it, so that it needs no other
# file of the project. The release's own file sources none and is delivered as it is.
HANDOFF_SLICE_SDC := $(BUILD)/handoff_views/$(HANDOFF_RELEASE)/qu_slice.sdc

$(HANDOFF_SLICE_SDC): $(SLICE_SDC) $(GRADE_SDC_SOURCES)
	@mkdir -p $(@D)
	@awk '/^source constraints\// { while ((status = (getline line < $$2)) > 0) print line; if (status < 0) exit 1; next } { print }' \
	  $< > $@.new || { echo "$< sources a file that cannot be read"; exit 1; }
	@mv $@.new $@

# DELIVERY
# $(call deliver,SOURCE,NAME,LEVEL,CORNER,CONTENT) copies one file and adds its row to the
# manifest.
define deliver
	@cp $(1) $(HANDOFF)/$(2)
	@printf '%s\t%s\t%s\t%s\t%s\n' '$(2)' '$(5)' '$(3)' '$(4)' "$$(md5sum < $(HANDOFF)/$(2) | cut -d ' ' -f 1)" >> $(HANDOFF)/manifest.tsv
endef

SENSOR_FILES := views/thermal_droop_sensor.lef $(foreach corner,ss tt ff,views/thermal_droop_sensor_$(corner).lib) \
  models/thermal_droop_sensor_model.sv rtl/thermal_droop_sensor.sv
HANDOFF_INPUTS := $(HANDOFF_TOP)/bobolink_qu.gds $(HANDOFF_TOP)/views/bobolink_qu.lef $(HANDOFF_VIEWS) $(HANDOFF_SDCS) \
  $(HANDOFF_TOP)/route.v $(HANDOFF_TOP)/route.spef $(SLICE)/9_route.v $(SLICE)/9_route.spef $(SLICE_VIEWS) $(HANDOFF_SLICE_SDC) \
  $(SENSOR_FILES) $(HANDOFF_CHECKS)/gds.log $(HANDOFF_CHECKS)/lef.log $(HANDOFF_DROP_IN_CHECK) $(HANDOFF_SDC_CHECKS) $(MODEL_TIMING)/compare.log

# Flat timing of the delivered top with its eight slices runs first; it fails on any negative
# slack.
handoff: $(HANDOFF_INPUTS) $(HANDOFF_FLAT_TIMING)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@printf 'file\tcontent\tlevel\tcorner\tmd5\n' > $(HANDOFF)/manifest.tsv
	$(call deliver,$(HANDOFF_TOP)/bobolink_qu.gds,bobolink_qu.gds,bobolink_qu,all,layout with the eight slices merged)
	$(call deliver,$(HANDOFF_TOP)/views/bobolink_qu.lef,bobolink_qu.lef,bobolink_qu,all,abstract)
	$(foreach corner,SS TT FF,$(call deliver,$(HANDOFF_TOP)/views/bobolink_qu_$(corner).lib,bobolink_qu_$(corner).lib,bobolink_qu,$(corner),timing model)$(newline))
	$(call deliver,$(HANDOFF_TOP)/route.v,bobolink_qu.v,bobolink_qu,all,routed netlist)
	$(call deliver,$(HANDOFF_TOP)/route.spef,bobolink_qu.spef,bobolink_qu,all,extracted parasitics)
	$(call deliver,$(SLICE)/9_route.v,qu_slice.v,qu_slice,all,routed netlist)
	$(call deliver,$(SLICE)/9_route.spef,qu_slice.spef,qu_slice,all,extracted parasitics)
	$(foreach mode,$(TOP_MODES),$(call deliver,$(HANDOFF_TOP)/views/bobolink_qu_$(mode).sdc,bobolink_qu_$(mode).sdc,bobolink_qu,all,constraints of $(mode)$(comma) written out)$(newline))
	$(call deliver,$(HANDOFF_SLICE_SDC),qu_slice.sdc,qu_slice,all,slice budgets and constraints (SDC_MODE picks the mode))
	$(foreach corner,SS TT FF,$(call deliver,$(SLICE)/views/qu_slice_$(corner).lib,qu_slice_$(corner).lib,qu_slice,$(corner),slice timing model)$(newline))
	$(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(call deliver,$(HANDOFF_FLAT)/$(mode)_$(corner).log,flat_timing_$(mode)_$(corner).log,bobolink_qu with eight qu_slice,$(corner),flat timing of $(mode) behind the slice budgets)$(newline)))
	$(call deliver,views/thermal_droop_sensor.lef,thermal_droop_sensor.lef,thermal_droop_sensor,all,sensor abstract)
	$(foreach corner,SS TT FF,$(call deliver,views/thermal_droop_sensor_$(call lower,$(corner)).lib,thermal_droop_sensor_$(call lower,$(corner)).lib,thermal_droop_sensor,$(corner),sensor timing model from its datasheet)$(newline))
	$(call deliver,models/thermal_droop_sensor_model.sv,thermal_droop_sensor_model.sv,thermal_droop_sensor,all,sensor simulation model)
	$(call deliver,rtl/thermal_droop_sensor.sv,thermal_droop_sensor.sv,thermal_droop_sensor,all,sensor stub)
	$(call deliver,$(MODEL_TIMING)/compare.log,model_timing.txt,bobolink_qu,SS and FF,timing models against the routed top)
	$(if $(HANDOFF_DROP_IN_CHECK),$(call deliver,$(HANDOFF_DROP_IN_CHECK),drop_in.txt,bobolink_qu,all,abstract compared with release 1.1))
	@{ echo 'Bobolink-QU release $(HANDOFF_RELEASE)'; echo; column -t -s "$$(printf '\t')" $(HANDOFF)/manifest.tsv; } > $(HANDOFF)/MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/manifest.tsv) - 1)) files of release $(HANDOFF_RELEASE) in $(HANDOFF)"
	@rm $(HANDOFF)/manifest.tsv

comma := ,
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
define newline


endef

# MODEL TIMING FAULT
# A copy of the SS model whose latest clock-to-output arc of core 3 is 5% slower must fail the
# comparison with the routed top, on that figure. The comparison sees only the latest output of
# each group, which differs between layouts, so the damaged output is the one that the routed
# top's figures name.
MODEL_FAULT := $(MODEL_TIMING)/fault

.PHONY: model-timing-fault
model-timing-fault: $(MODEL_TIMING)/top_SS.txt $(HANDOFF_TOP)/views/bobolink_qu_SS.lib $(MODEL_CLOCKS) scripts/model_timing.tcl \
  scripts/compare_model.py tests/cases/top_model_arc_scaled.py
	@rm -rf $(MODEL_FAULT) && mkdir -p $(MODEL_FAULT)
	python3 tests/cases/top_model_arc_scaled.py $(HANDOFF_TOP)/views/bobolink_qu_SS.lib $(MODEL_FAULT)/bobolink_qu_SS.lib \
	  $$(awk '$$3 == "core3" && $$4 == "clock_to_output_max" { print $$6 }' $(MODEL_TIMING)/top_SS.txt)
	@MODEL_SIDE=model MODEL_CORNER=SS MODEL_TOP_NETLIST=$(HANDOFF_TOP)/route.v MODEL_LIB=$(MODEL_FAULT)/bobolink_qu_SS.lib \
	  MODEL_CLOCKS=$(MODEL_CLOCKS) MODEL_OUT=$(MODEL_FAULT) $(STA) $(STA_FLAGS) scripts/model_timing.tcl > $(MODEL_FAULT)/model_SS.log 2>&1
	@if python3 scripts/compare_model.py $(MODEL_TIMING)/top_SS.txt $(MODEL_FAULT)/model_SS.log SS \
	  > $(MODEL_FAULT)/compare.log; then echo "model timing passed a damaged model"; exit 1; fi
	@grep -E '^SS +core3 +clock_to_output_max .*FAIL$$' $(MODEL_FAULT)/compare.log

# Each check of the hand-off on its own bad input.
.PHONY: handoff-faults
handoff-faults: handoff-lef-fault handoff-gds-fault handoff-sdc-fault model-timing-fault $(if $(HANDOFF_DROP_IN_CHECK),handoff-drop-in-fault)

# RELEASE 1.0
# Release 1.0's signed-off top, delivered and checked as it was, beside release 1.1.
.PHONY: handoff-1.0 handoff-faults-1.0
handoff-1.0 handoff-faults-1.0: %-1.0:
	$(MAKE) --no-print-directory HANDOFF_RELEASE=1.0 $*

# RELEASE 2.0
# The speed grade's top, delivered and checked in the grade's folder with its own constraints.
# Release 1.1's abstract is built first, since the grade's must match it.
.PHONY: handoff-2.0 handoff-faults-2.0
handoff-2.0 handoff-faults-2.0: %-2.0: $(ECO1)/views/bobolink_qu.lef
	$(MAKE) --no-print-directory HANDOFF_RELEASE=2.0 HANDOFF_DROP_IN=$(abspath $<) grade-$*

# RELEASE 2.1
# Late change 2's ECO top on release 2.0's slice. Its abstract must equal release 2.0's in outline
# and every pin shape, supply pins included. Its timing models must keep release 2.0's arcs, each
# table the same shape; an arc that moves by more than 2 ps is listed in the delivered comparison. The list of changed masks comes from the GDS comparison. Release 2.0's views
# are built by the grade's sub-make.
HANDOFF_21 := $(BUILD)/handoff_2.1
HANDOFF_21_CHECKS := $(BUILD)/handoff_checks/2.1
HANDOFF_21_FAULTS := $(FAULTS)/handoff/2.1
HANDOFF_21_RELEASED := $(GRADE)/top/views
HANDOFF_21_SLICE_SDC := $(BUILD)/handoff_views/2.1/qu_slice.sdc
$(eval $(call mode_sdc,$(ECO2),$(ECO2_ENV)))

.PHONY: handoff-2.1-released handoff-2.1 handoff-faults-2.1
handoff-2.1-released: eco2-grade
	$(GRADE_MAKE) $(foreach corner,SS TT FF,$(HANDOFF_21_RELEASED)/bobolink_qu_$(corner).lib)

$(HANDOFF_21_CHECKS)/lef.log: $(ECO2)/views/bobolink_qu.lef scripts/compare_lef.py | handoff-2.1-released
	@mkdir -p $(@D)
	@python3 scripts/compare_lef.py $(HANDOFF_21_RELEASED)/bobolink_qu.lef $< --supply-shapes > $@.new \
	  || { grep -E '^(FAIL|lef compare)' $@.new; exit 1; }
	@mv $@.new $@
	@grep '^lef compare' $@

$(HANDOFF_21_CHECKS)/liberty_%.log: $(ECO2)/views/bobolink_qu_%.lib scripts/compare_liberty.py | handoff-2.1-released
	@mkdir -p $(@D)
	@python3 scripts/compare_liberty.py $(HANDOFF_21_RELEASED)/bobolink_qu_$*.lib $< --report > $@.new \
	  || { grep -E '^(FAIL|liberty compare)' $@.new; exit 1; }
	@mv $@.new $@
	@grep '^liberty compare: [0-9]' $@

$(HANDOFF_21_CHECKS)/gds.log: $(ECO2)/bobolink_qu.gds scripts/check_gds.py
	@mkdir -p $(@D)
	@klayout -zz -r scripts/check_gds.py -rd gds=$< -rd slices=8 -rd allow_empty='$(GDS_EMPTY)' > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(HANDOFF_21_SLICE_SDC): constraints/qu_slice_1000.sdc constraints/qu_slice.sdc
	@mkdir -p $(@D)
	@awk '/^source constraints\// { while ((status = (getline line < $$2)) > 0) print line; if (status < 0) exit 1; next } { print }' \
	  $< > $@.new || { echo "$< sources a file that cannot be read"; exit 1; }
	@mv $@.new $@

HANDOFF_21_INPUTS := $(ECO2)/bobolink_qu.gds $(ECO2)/views/bobolink_qu.lef $(ECO2_VIEWS) \
  $(foreach mode,$(TOP_MODES),$(ECO2)/views/bobolink_qu_$(mode).sdc) $(ECO2)/route.v $(ECO2)/route.spef $(HANDOFF_21_SLICE_SDC) \
  $(SENSOR_FILES) $(HANDOFF_21_CHECKS)/gds.log $(HANDOFF_21_CHECKS)/lef.log \
  $(foreach corner,SS TT FF,$(HANDOFF_21_CHECKS)/liberty_$(corner).log)

# $(call deliver_21,SOURCE,NAME,LEVEL,CORNER,CONTENT)
define deliver_21
	@cp $(1) $(HANDOFF_21)/$(2)
	@printf '%s\t%s\t%s\t%s\t%s\n' '$(2)' '$(5)' '$(3)' '$(4)' "$$(md5sum < $(HANDOFF_21)/$(2) | cut -d ' ' -f 1)" >> $(HANDOFF_21)/manifest.tsv
endef

# The mask list and the flat timing come from their own checks, which run first.
handoff-2.1: $(HANDOFF_21_INPUTS) eco2-masks eco2-flat-timing
	@rm -rf $(HANDOFF_21) && mkdir -p $(HANDOFF_21)
	@printf 'file\tcontent\tlevel\tcorner\tmd5\n' > $(HANDOFF_21)/manifest.tsv
	$(call deliver_21,$(ECO2)/bobolink_qu.gds,bobolink_qu.gds,bobolink_qu,all,layout with the eight slices merged)
	$(call deliver_21,$(ECO2)/views/bobolink_qu.lef,bobolink_qu.lef,bobolink_qu,all,abstract)
	$(foreach corner,SS TT FF,$(call deliver_21,$(ECO2)/views/bobolink_qu_$(corner).lib,bobolink_qu_$(corner).lib,bobolink_qu,$(corner),timing model)$(newline))
	$(call deliver_21,$(ECO2)/route.v,bobolink_qu.v,bobolink_qu,all,routed netlist)
	$(call deliver_21,$(ECO2)/route.spef,bobolink_qu.spef,bobolink_qu,all,extracted parasitics)
	$(call deliver_21,$(GRADE)/slice/9_route.v,qu_slice.v,qu_slice,all,routed netlist of release 2.0)
	$(call deliver_21,$(GRADE)/slice/9_route.spef,qu_slice.spef,qu_slice,all,extracted parasitics of release 2.0)
	$(foreach mode,$(TOP_MODES),$(call deliver_21,$(ECO2)/views/bobolink_qu_$(mode).sdc,bobolink_qu_$(mode).sdc,bobolink_qu,all,constraints of $(mode)$(comma) written out)$(newline))
	$(call deliver_21,$(HANDOFF_21_SLICE_SDC),qu_slice.sdc,qu_slice,all,slice budgets and constraints (SDC_MODE picks the mode))
	$(foreach corner,SS TT FF,$(call deliver_21,$(GRADE)/slice/views/qu_slice_$(corner).lib,qu_slice_$(corner).lib,qu_slice,$(corner),slice timing model of release 2.0)$(newline))
	$(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(call deliver_21,$(ECO2)/flat/$(mode)_$(corner).log,flat_timing_$(mode)_$(corner).log,bobolink_qu with eight qu_slice,$(corner),flat timing of $(mode))$(newline)))
	$(call deliver_21,views/thermal_droop_sensor.lef,thermal_droop_sensor.lef,thermal_droop_sensor,all,sensor abstract)
	$(foreach corner,SS TT FF,$(call deliver_21,views/thermal_droop_sensor_$(call lower,$(corner)).lib,thermal_droop_sensor_$(call lower,$(corner)).lib,thermal_droop_sensor,$(corner),sensor timing model from its datasheet)$(newline))
	$(call deliver_21,models/thermal_droop_sensor_model.sv,thermal_droop_sensor_model.sv,thermal_droop_sensor,all,sensor simulation model)
	$(call deliver_21,rtl/thermal_droop_sensor.sv,thermal_droop_sensor.sv,thermal_droop_sensor,all,sensor stub)
	$(call deliver_21,$(ECO2)/masks.log,masks.txt,bobolink_qu,all,masks changed against release 2.0)
	$(call deliver_21,$(HANDOFF_21_CHECKS)/lef.log,abstract_against_2.0.txt,bobolink_qu,all,abstract compared with release 2.0)
	$(foreach corner,SS TT FF,$(call deliver_21,$(HANDOFF_21_CHECKS)/liberty_$(corner).log,arcs_against_2.0_$(corner).txt,bobolink_qu,$(corner),timing arcs compared with release 2.0)$(newline))
	@{ echo 'Bobolink-QU release 2.1'; echo; column -t -s "$$(printf '\t')" $(HANDOFF_21)/manifest.tsv; } > $(HANDOFF_21)/MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_21)/manifest.tsv) - 1)) files of release 2.1 in $(HANDOFF_21)"
	@rm $(HANDOFF_21)/manifest.tsv

# Each check of release 2.1's hand-off on a bad input: a moved pin, a slowed arc, an arc's tables at
# other loads, a lost slice
handoff-faults-2.1: $(ECO2)/views/bobolink_qu.lef $(ECO2)/views/bobolink_qu_SS.lib $(ECO2)/bobolink_qu.gds \
  tests/cases/top_lef_pin_moved.py tests/cases/top_model_arc_scaled.py tests/cases/top_model_points_moved.py \
  tests/cases/top_gds_slice_lost.py | handoff-2.1-released
	@mkdir -p $(HANDOFF_21_FAULTS)
	python3 tests/cases/top_lef_pin_moved.py $(ECO2)/views/bobolink_qu.lef $(HANDOFF_21_FAULTS)/bobolink_qu_moved.lef
	@if python3 scripts/compare_lef.py $(HANDOFF_21_RELEASED)/bobolink_qu.lef $(HANDOFF_21_FAULTS)/bobolink_qu_moved.lef \
	  --supply-shapes > $(HANDOFF_21_FAULTS)/lef.log; then echo "the abstract comparison passed a moved pin"; exit 1; fi
	@grep -E '^FAIL  pin core3_rsp_valid: ' $(HANDOFF_21_FAULTS)/lef.log
	python3 tests/cases/top_model_arc_scaled.py $(ECO2)/views/bobolink_qu_SS.lib $(HANDOFF_21_FAULTS)/bobolink_qu_SS.lib core3_rsp_valid
	@if python3 scripts/compare_liberty.py $(HANDOFF_21_RELEASED)/bobolink_qu_SS.lib $(HANDOFF_21_FAULTS)/bobolink_qu_SS.lib \
	  > $(HANDOFF_21_FAULTS)/liberty.log; then echo "the arc comparison passed a slowed arc"; exit 1; fi
	@grep -m1 -E '^FAIL  arc core3_rsp_valid ' $(HANDOFF_21_FAULTS)/liberty.log
	python3 tests/cases/top_model_points_moved.py $(ECO2)/views/bobolink_qu_SS.lib $(HANDOFF_21_FAULTS)/bobolink_qu_points.lib core3_rsp_valid
	@if python3 scripts/compare_liberty.py $(HANDOFF_21_RELEASED)/bobolink_qu_SS.lib $(HANDOFF_21_FAULTS)/bobolink_qu_points.lib \
	  > $(HANDOFF_21_FAULTS)/liberty_points.log; then echo "the arc comparison passed tables read at other loads"; exit 1; fi
	@grep -m1 -E "^FAIL  arc core3_rsp_valid .*read at the reference's points" $(HANDOFF_21_FAULTS)/liberty_points.log
	klayout -zz -r tests/cases/top_gds_slice_lost.py -rd gds=$(ECO2)/bobolink_qu.gds -rd out=$(HANDOFF_21_FAULTS)/bobolink_qu.gds
	@if klayout -zz -r scripts/check_gds.py -rd gds=$(HANDOFF_21_FAULTS)/bobolink_qu.gds -rd slices=8 \
	  -rd allow_empty='$(GDS_EMPTY)' > $(HANDOFF_21_FAULTS)/gds.log 2>&1; then echo "the GDS check passed a lost slice"; exit 1; fi
	@grep -E '^gds check: 7 placements of qu_slice' $(HANDOFF_21_FAULTS)/gds.log

# RELEASE 2.2
# Release 2.1's function rebuilt for power in build/lp, whose slice ends at the recovery stage. It
# must drop into release 2.1's place, so its abstract must equal release 2.1's in outline,
# obstructions and every pin shape, supply pins included. Its timing models must keep release
# 2.1's arcs, and each table that moves by more than 2 ps is listed in the delivered comparison.
# The model writer chose the number of slew and load points anew for many of release 2.2's tables,
# and those are read at release 2.1's points too (--resized). The tables are listed one by one
# (--tables), since an arc's transition tables, read at loads beyond release 2.2's own, often move
# more than its delays.
HANDOFF_22 := $(BUILD)/handoff_2.2
HANDOFF_22_CHECKS := $(BUILD)/handoff_checks/2.2
HANDOFF_22_FAULTS := $(FAULTS)/handoff/2.2
HANDOFF_22_VIEWS := $(BUILD)/handoff_views/2.2
HANDOFF_22_SLICE_SDC := $(HANDOFF_22_VIEWS)/qu_slice.sdc

# Release 2.1's views are taken from its hand-off, each only if its md5 is the one in that
# folder's manifest. The ECO's own views folder is not read, since its rules may write it again.
HANDOFF_22_RELEASED := $(HANDOFF_22_VIEWS)/released
HANDOFF_22_RELEASED_VIEWS := $(addprefix $(HANDOFF_22_RELEASED)/,bobolink_qu.lef $(foreach corner,SS TT FF,bobolink_qu_$(corner).lib))

$(HANDOFF_22_RELEASED)/%: $(HANDOFF_21)/MANIFEST
	@mkdir -p $(@D)
	@md5=$$(awk '$$1 == "$*" { print $$NF }' $<); cp $(HANDOFF_21)/$* $@.new \
	  && [ -n "$$md5" ] && [ "$$(md5sum < $@.new | cut -d ' ' -f 1)" = "$$md5" ] \
	  || { echo "$(HANDOFF_21)/$* is not the file that its manifest lists"; rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: handoff-2.2-released handoff-2.2 handoff-faults-2.2 handoff-2.2-flat-timing
handoff-2.2-released: $(HANDOFF_22_RELEASED_VIEWS)

# CONSTRAINTS OF RELEASE 2.2
# The modes' constraints are written as release 2.1's are, from links to the routed top, so that
# nothing is written into the release's build. They are late change 3's, with which release 2.2
# is laid out and signed off: the raw resets' bound counts from the port.
HANDOFF_22_SDC := constraints/bobolink_qu_1000_eco3.sdc
HANDOFF_22_TOP := $(HANDOFF_22_VIEWS)/top
HANDOFF_22_ENV := TOP_BUILD=$(HANDOFF_22_TOP) TOP_SDC=$(HANDOFF_22_SDC) \
  SLICE_LEF=$(LP)/slice/views/qu_slice.lef SLICE_LIB=$(LP)/slice/views/qu_slice_SS.lib LAYOUT_HOOK=$(LAYOUT_HOOK)

$(HANDOFF_22_TOP)/route.odb $(HANDOFF_22_TOP)/route.spef: $(HANDOFF_22_TOP)/%: $(LP)/top/%
	@mkdir -p $(@D)
	@ln -sfn $(abspath $<) $@
$(eval $(call mode_sdc,$(HANDOFF_22_TOP),$(HANDOFF_22_ENV)))

$(HANDOFF_22_SLICE_SDC): constraints/qu_slice_1000.sdc constraints/qu_slice.sdc
	@mkdir -p $(@D)
	@awk '/^source constraints\// { while ((status = (getline line < $$2)) > 0) print line; if (status < 0) exit 1; next } { print }' \
	  $< > $@.new || { echo "$< sources a file that cannot be read"; exit 1; }
	@mv $@.new $@

# CHECKS AGAINST RELEASE 2.1
$(HANDOFF_22_CHECKS)/lef.log: $(LP)/top/views/bobolink_qu.lef $(HANDOFF_22_RELEASED)/bobolink_qu.lef scripts/compare_lef.py
	@mkdir -p $(@D)
	@python3 scripts/compare_lef.py $(HANDOFF_22_RELEASED)/bobolink_qu.lef $< --supply-shapes > $@.new \
	  || { grep -E '^(FAIL|lef compare)' $@.new; exit 1; }
	@mv $@.new $@
	@grep '^lef compare' $@

$(HANDOFF_22_CHECKS)/liberty_%.log: $(LP)/top/views/bobolink_qu_%.lib $(HANDOFF_22_RELEASED)/bobolink_qu_%.lib scripts/compare_liberty.py
	@mkdir -p $(@D)
	@python3 scripts/compare_liberty.py $(HANDOFF_22_RELEASED)/bobolink_qu_$*.lib $< --report --resized --tables > $@.new \
	  || { grep -E '^(FAIL  arc \(|liberty compare)' $@.new; exit 1; }
	@mv $@.new $@
	@grep '^liberty compare: [0-9]' $@

$(HANDOFF_22_CHECKS)/gds.log: $(LP)/top/bobolink_qu.gds scripts/check_gds.py
	@mkdir -p $(@D)
	@klayout -zz -r scripts/check_gds.py -rd gds=$< -rd slices=8 -rd allow_empty='$(GDS_EMPTY)' > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Flat timing of the routed top with its eight recovered slices, each mode at SS and FF
HANDOFF_22_FLAT := $(HANDOFF_22_CHECKS)/flat
HANDOFF_22_FLAT_ENV := FLAT_SDC=$(HANDOFF_22_SDC) FLAT_TOP_NETLIST=$(LP)/top/route.v \
  FLAT_TOP_SPEF=$(LP)/top/route.spef FLAT_SLICE_NETLIST=$(LP)/slice/10_recover.v FLAT_SLICE_SPEF=$(LP)/slice/10_recover.spef

handoff-2.2-flat-timing:
	$(MAKE) --no-print-directory TOP_SDC=$(HANDOFF_22_SDC) FLAT=$(HANDOFF_22_FLAT) \
	  FLAT_INPUTS="$(LP)/top/route.v $(LP)/top/route.spef $(LP)/slice/10_recover.v $(LP)/slice/10_recover.spef" \
	  FLAT_ENV="$(HANDOFF_22_FLAT_ENV)" flat-timing

# DELIVERY OF RELEASE 2.2
HANDOFF_22_INPUTS := $(LP)/top/bobolink_qu.gds $(LP)/top/views/bobolink_qu.lef \
  $(foreach corner,SS TT FF,$(LP)/top/views/bobolink_qu_$(corner).lib $(LP)/slice/views/qu_slice_$(corner).lib) \
  $(foreach mode,$(TOP_MODES),$(HANDOFF_22_TOP)/views/bobolink_qu_$(mode).sdc) $(LP)/top/route.v $(LP)/top/route.spef \
  $(LP)/slice/10_recover.v $(LP)/slice/10_recover.spef $(HANDOFF_22_SLICE_SDC) $(SENSOR_FILES) \
  $(HANDOFF_22_CHECKS)/gds.log $(HANDOFF_22_CHECKS)/lef.log $(foreach corner,SS TT FF,$(HANDOFF_22_CHECKS)/liberty_$(corner).log)

# $(call deliver_22,SOURCE,NAME,LEVEL,CORNER,CONTENT)
define deliver_22
	@cp $(1) $(HANDOFF_22)/$(2)
	@printf '%s\t%s\t%s\t%s\t%s\n' '$(2)' '$(5)' '$(3)' '$(4)' "$$(md5sum < $(HANDOFF_22)/$(2) | cut -d ' ' -f 1)" >> $(HANDOFF_22)/manifest.tsv
endef

handoff-2.2: $(HANDOFF_22_INPUTS) handoff-2.2-flat-timing
	@rm -rf $(HANDOFF_22) && mkdir -p $(HANDOFF_22)
	@printf 'file\tcontent\tlevel\tcorner\tmd5\n' > $(HANDOFF_22)/manifest.tsv
	$(call deliver_22,$(LP)/top/bobolink_qu.gds,bobolink_qu.gds,bobolink_qu,all,layout with the eight slices merged)
	$(call deliver_22,$(LP)/top/views/bobolink_qu.lef,bobolink_qu.lef,bobolink_qu,all,abstract)
	$(foreach corner,SS TT FF,$(call deliver_22,$(LP)/top/views/bobolink_qu_$(corner).lib,bobolink_qu_$(corner).lib,bobolink_qu,$(corner),timing model)$(newline))
	$(call deliver_22,$(LP)/top/route.v,bobolink_qu.v,bobolink_qu,all,routed netlist)
	$(call deliver_22,$(LP)/top/route.spef,bobolink_qu.spef,bobolink_qu,all,extracted parasitics)
	$(call deliver_22,$(LP)/slice/10_recover.v,qu_slice.v,qu_slice,all,routed netlist after power recovery)
	$(call deliver_22,$(LP)/slice/10_recover.spef,qu_slice.spef,qu_slice,all,extracted parasitics after power recovery)
	$(foreach mode,$(TOP_MODES),$(call deliver_22,$(HANDOFF_22_TOP)/views/bobolink_qu_$(mode).sdc,bobolink_qu_$(mode).sdc,bobolink_qu,all,constraints of $(mode)$(comma) written out)$(newline))
	$(call deliver_22,$(HANDOFF_22_SLICE_SDC),qu_slice.sdc,qu_slice,all,slice budgets and constraints (SDC_MODE picks the mode))
	$(foreach corner,SS TT FF,$(call deliver_22,$(LP)/slice/views/qu_slice_$(corner).lib,qu_slice_$(corner).lib,qu_slice,$(corner),slice timing model)$(newline))
	$(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(call deliver_22,$(HANDOFF_22_FLAT)/$(mode)_$(corner).log,flat_timing_$(mode)_$(corner).log,bobolink_qu with eight qu_slice,$(corner),flat timing of $(mode))$(newline)))
	$(call deliver_22,views/thermal_droop_sensor.lef,thermal_droop_sensor.lef,thermal_droop_sensor,all,sensor abstract)
	$(foreach corner,SS TT FF,$(call deliver_22,views/thermal_droop_sensor_$(call lower,$(corner)).lib,thermal_droop_sensor_$(call lower,$(corner)).lib,thermal_droop_sensor,$(corner),sensor timing model from its datasheet)$(newline))
	$(call deliver_22,models/thermal_droop_sensor_model.sv,thermal_droop_sensor_model.sv,thermal_droop_sensor,all,sensor simulation model)
	$(call deliver_22,rtl/thermal_droop_sensor.sv,thermal_droop_sensor.sv,thermal_droop_sensor,all,sensor stub)
	$(call deliver_22,$(HANDOFF_22_CHECKS)/lef.log,abstract_against_2.1.txt,bobolink_qu,all,abstract compared with release 2.1)
	$(foreach corner,SS TT FF,$(call deliver_22,$(HANDOFF_22_CHECKS)/liberty_$(corner).log,arcs_against_2.1_$(corner).txt,bobolink_qu,$(corner),timing arcs compared with release 2.1)$(newline))
	@{ echo 'Bobolink-QU release 2.2'; echo; column -t -s "$$(printf '\t')" $(HANDOFF_22)/manifest.tsv; } > $(HANDOFF_22)/MANIFEST
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_22)/manifest.tsv) - 1)) files of release 2.2 in $(HANDOFF_22)"
	@rm $(HANDOFF_22)/manifest.tsv

# FAULTS OF RELEASE 2.2
# Release 2.1's four cases on release 2.2's views: a moved pin, a slowed arc, an arc's tables at
# other loads and a lost slice. Release 2.2's abstract and models already differ from release
# 2.1's, so each comparison also runs on the unchanged view, and a case is caught only by a failure
# line that the unchanged view's comparison does not print.
# $(call caught_22,UNCHANGED_LOG,FAULT_LOG,PATTERN)
caught_22 = diff $(1) $(2) | sed -n 's/^> //p' | grep -m1 -E "$(3)" || { echo "not caught: no new line like $(3) in $(2)"; exit 1; }

# $(call compared_22,COMMAND,LOG,PATTERN): COMMAND must finish with its summary line, pass or fail
define compared_22
	@$(1) > $(2); grep -qE '$(3)' $(2) || { echo "no summary in $(2)"; tail -3 $(2); exit 1; }
endef

handoff-faults-2.2: $(LP)/top/views/bobolink_qu.lef $(LP)/top/views/bobolink_qu_SS.lib $(LP)/top/bobolink_qu.gds \
  $(HANDOFF_22_RELEASED)/bobolink_qu.lef $(HANDOFF_22_RELEASED)/bobolink_qu_SS.lib scripts/compare_lef.py scripts/compare_liberty.py \
  scripts/check_gds.py tests/cases/top_lef_pin_moved.py tests/cases/top_model_arc_scaled.py tests/cases/top_model_points_moved.py \
  tests/cases/top_gds_slice_lost.py
	@mkdir -p $(HANDOFF_22_FAULTS)
	$(call compared_22,python3 scripts/compare_lef.py $(HANDOFF_22_RELEASED)/bobolink_qu.lef $(LP)/top/views/bobolink_qu.lef --supply-shapes,$(HANDOFF_22_FAULTS)/lef_unchanged.log,^lef compare: (pass|[0-9]+ failed))
	python3 tests/cases/top_lef_pin_moved.py $(LP)/top/views/bobolink_qu.lef $(HANDOFF_22_FAULTS)/bobolink_qu_moved.lef
	@if python3 scripts/compare_lef.py $(HANDOFF_22_RELEASED)/bobolink_qu.lef $(HANDOFF_22_FAULTS)/bobolink_qu_moved.lef \
	  --supply-shapes > $(HANDOFF_22_FAULTS)/lef.log; then echo "the abstract comparison passed a moved pin"; exit 1; fi
	@$(call caught_22,$(HANDOFF_22_FAULTS)/lef_unchanged.log,$(HANDOFF_22_FAULTS)/lef.log,^FAIL  pin core3_rsp_valid: )
	$(call compared_22,python3 scripts/compare_liberty.py $(HANDOFF_22_RELEASED)/bobolink_qu_SS.lib $(LP)/top/views/bobolink_qu_SS.lib --resized --tables,$(HANDOFF_22_FAULTS)/liberty_unchanged.log,^liberty compare: [0-9]+ arcs)
	python3 tests/cases/top_model_arc_scaled.py $(LP)/top/views/bobolink_qu_SS.lib $(HANDOFF_22_FAULTS)/bobolink_qu_SS.lib core3_rsp_valid
	@if python3 scripts/compare_liberty.py $(HANDOFF_22_RELEASED)/bobolink_qu_SS.lib $(HANDOFF_22_FAULTS)/bobolink_qu_SS.lib \
	  --resized --tables > $(HANDOFF_22_FAULTS)/liberty.log; then echo "the arc comparison passed a slowed arc"; exit 1; fi
	@$(call caught_22,$(HANDOFF_22_FAULTS)/liberty_unchanged.log,$(HANDOFF_22_FAULTS)/liberty.log,^FAIL  arc core3_rsp_valid rising_edge clk \(\) cell_(rise|fall): )
	python3 tests/cases/top_model_points_moved.py $(LP)/top/views/bobolink_qu_SS.lib $(HANDOFF_22_FAULTS)/bobolink_qu_points.lib core3_rsp_valid
	@if python3 scripts/compare_liberty.py $(HANDOFF_22_RELEASED)/bobolink_qu_SS.lib $(HANDOFF_22_FAULTS)/bobolink_qu_points.lib \
	  --resized --tables > $(HANDOFF_22_FAULTS)/liberty_points.log; then echo "the arc comparison passed tables read at other loads"; exit 1; fi
	@$(call caught_22,$(HANDOFF_22_FAULTS)/liberty_unchanged.log,$(HANDOFF_22_FAULTS)/liberty_points.log,^FAIL  arc core3_rsp_valid rising_edge clk \(\) cell_rise: .*read at the reference's points)
	klayout -zz -r tests/cases/top_gds_slice_lost.py -rd gds=$(LP)/top/bobolink_qu.gds -rd out=$(HANDOFF_22_FAULTS)/bobolink_qu.gds
	@if klayout -zz -r scripts/check_gds.py -rd gds=$(HANDOFF_22_FAULTS)/bobolink_qu.gds -rd slices=8 \
	  -rd allow_empty='$(GDS_EMPTY)' > $(HANDOFF_22_FAULTS)/gds.log 2>&1; then echo "the GDS check passed a lost slice"; exit 1; fi
	@grep -E '^gds check: 7 placements of qu_slice' $(HANDOFF_22_FAULTS)/gds.log
	@rm $(HANDOFF_22_FAULTS)/bobolink_qu.gds
