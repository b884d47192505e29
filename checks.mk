# GATE-LEVEL CHECKS
# Scan shift through every chain and a four-state reset run, on the routed slice and top.
CHECKS := $(BUILD)/checks
CHECK_SLICE_NETLIST ?= $(SLICE)/$(SLICE_FINAL).v
CHECK_TOP_NETLIST ?= $(TOP)/route.v
CHECK_SCAN_RUN := sh tools/scan_shift.sh
CHECK_FOUR_STATE_RUN := sh tools/four_state.sh
CHECK_SCRIPTS := scripts/gate_bench.py tools/scan_shift.sh tools/four_state.sh

.PHONY: scan-shift-slice scan-shift-top four-state-slice four-state-top checks-faults

scan-shift-slice: $(CHECK_SLICE_NETLIST) $(CHECK_SCRIPTS)
	$(CHECK_SCAN_RUN) $(CHECKS)/scan_shift_slice $(CHECK_SLICE_NETLIST)

scan-shift-top: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_SCRIPTS)
	$(CHECK_SCAN_RUN) $(CHECKS)/scan_shift_top $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)

# The top gates the slice's scan outputs with scan_en, so the slice's count as data of scan_en.
four-state-slice: $(CHECK_SLICE_NETLIST) $(CHECK_SCRIPTS)
	FOUR_STATE_FLAGS=--scan-out-gated $(CHECK_FOUR_STATE_RUN) $(CHECKS)/four_state_slice $(CHECK_SLICE_NETLIST)

four-state-top: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_SCRIPTS)
	$(CHECK_FOUR_STATE_RUN) $(CHECKS)/four_state_top $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)

# CHECK FAULTS
# Each case of tests/cases writes a broken copy of the slice netlist. The check must fail on
# it, and its log must name the fault, so that a crash does not count as a catch.
CHECK_FAULTS := $(CHECKS)/faults
CHECK_FAULT_CASES := scan-swapped scan-inverted reset-lost
CHECK_FAULT_RUN_scan-swapped := $(CHECK_SCAN_RUN)
CHECK_FAULT_RUN_scan-inverted := $(CHECK_SCAN_RUN)
CHECK_FAULT_RUN_reset-lost := $(CHECK_FOUR_STATE_RUN)
CHECK_FAULT_scan-swapped := ^chain 0: .*broken: ends at scan_out\[1\]
CHECK_FAULT_scan-inverted := ^chain 0: length .*, [1-9][0-9]* mismatches
CHECK_FAULT_reset-lost := ^replay_valid \(control\): unknown

checks-faults: $(addprefix check-fault-,$(CHECK_FAULT_CASES))

define check_fault
.PHONY: check-fault-$(1)
check-fault-$(1): $$(CHECK_SLICE_NETLIST) $$(CHECK_SCRIPTS) tests/cases/slice_$(subst -,_,$(1)).py
	@rm -rf $$(CHECK_FAULTS)/$(1) && mkdir -p $$(CHECK_FAULTS)/$(1)
	@python3 scripts/gate_bench.py cells $$(FLOW_HOME)/platforms/asap7/verilog/stdcell $$(CHECK_FAULTS)/$(1)/cells.v
	@python3 tests/cases/slice_$(subst -,_,$(1)).py $$(CHECK_SLICE_NETLIST) $$(CHECK_FAULTS)/$(1)/qu_slice.v \
	  $$(CHECK_FAULTS)/$(1)/cells.v > $$(CHECK_FAULTS)/$(1)/case.log
	@if $$(CHECK_FAULT_RUN_$(1)) $$(CHECK_FAULTS)/$(1) $$(CHECK_FAULTS)/$(1)/qu_slice.v > $$(CHECK_FAULTS)/$(1)/check.log 2>&1; then \
	  echo "$(1): not caught"; exit 1; fi
	@grep -m1 -E '$$(CHECK_FAULT_$(1))' $$(CHECK_FAULTS)/$(1)/check.log | sed 's/^/$(1): caught: /' | grep . \
	  || { echo "$(1): failed for another reason"; tail -5 $$(CHECK_FAULTS)/$(1)/check.log; exit 1; }
endef
$(foreach case,$(CHECK_FAULT_CASES),$(eval $(call check_fault,$(case))))

# FLAT TIMING
# The routed top and its eight slice copies as one design, each mode at SS and FF. The fault
# case tightens the core clock, and the check must fail on it with a count of failures.
FLAT := $(BUILD)/flat
FLAT_INPUTS := $(TOP)/route.v $(TOP)/route.spef $(SLICE)/$(SLICE_FINAL).v $(SLICE)/$(SLICE_FINAL).spef
FLAT_ENV := FLAT_SDC=$(TOP_SDC) FLAT_TOP_NETLIST=$(TOP)/route.v FLAT_TOP_SPEF=$(TOP)/route.spef \
  FLAT_SLICE_NETLIST=$(SLICE)/$(SLICE_FINAL).v FLAT_SLICE_SPEF=$(SLICE)/$(SLICE_FINAL).spef

.PHONY: flat-timing flat-timing-fault
flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl $(TOP_SDC)
	@mkdir -p $(FLAT)
	@status=0; for corner in SS FF; do for mode in func scan_shift; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) $(PNR) -threads 4 -no_splash -exit \
	    -log $(FLAT)/$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null || status=1; \
	  sed -n '/^flat timing, /,$$p' $(FLAT)/$${mode}_$$corner.log; \
	done; done; exit $$status

flat-timing-fault: $(FLAT_INPUTS) scripts/flat_timing.tcl tests/cases/flat_fast_clock.sdc
	@mkdir -p $(FLAT)
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_EXTRA_SDC=tests/cases/flat_fast_clock.sdc $(FLAT_ENV) \
	  $(PNR) -threads 4 -no_splash -exit -log $(FLAT)/fault.log scripts/flat_timing.tcl > /dev/null; then \
	  echo "flat timing passed a clock it cannot meet"; exit 1; fi
	@grep -E '^flat timing: [1-9][0-9]* failed$$' $(FLAT)/fault.log

# CELL ACCOUNTING
# The cells that each saved stage of both levels adds, removes or resizes, by role, against the
# synthesized netlist and the stage before. The script only reads the databases, so that
# ACCOUNTING_FROM can name another build folder, such as a released one, than BUILD.
ACCOUNTING := $(BUILD)/accounting
ACCOUNTING_FROM ?= $(BUILD)
ACCOUNTING_ENV = SLICE_SDC=$(SLICE_SDC) TOP_SDC=$(TOP_SDC) \
  SLICE_NETLIST=$(ACCOUNTING_FROM)/synth/qu_slice/qu_slice.v TOP_NETLIST=$(ACCOUNTING_FROM)/synth/bobolink_qu/bobolink_qu.v \
  SLICE_LEF=$(ACCOUNTING_FROM)/slice/views/qu_slice.lef SLICE_LIB=$(ACCOUNTING_FROM)/slice/views/qu_slice_SS.lib

# $(call cell_roles,LEVEL,SLICE_FOLDER,TOP_FOLDER,STEM): the script on one level, with its
# table in STEM.txt and its log in STEM.log
define cell_roles
ACCOUNTING_LEVEL=$(1) ACCOUNTING_TABLE=$(4).txt SLICE_BUILD=$(2) TOP_BUILD=$(3) $(ACCOUNTING_ENV) \
  $(PNR_RUN) -log $(4).log scripts/cell_roles.tcl > /dev/null
endef

.PHONY: cell-accounting cell-accounting-faults
cell-accounting: scripts/cell_roles.tcl
	@mkdir -p $(ACCOUNTING)
	@for level in slice top; do \
	  rm -f $(ACCOUNTING)/$$level.txt; \
	  $(call cell_roles,$$level,$(ACCOUNTING_FROM)/slice,$(ACCOUNTING_FROM)/top,$(ACCOUNTING)/$$level) \
	    || { grep '^cell roles: ' $(ACCOUNTING)/$$level.log | tail -3; exit 1; }; \
	  grep -E '^(placed cells|routed to synthesized)' $(ACCOUNTING)/$$level.txt | sed "s/^/$$level: /"; \
	done

# Late change 1, from release 1.0's routed top through the ECO's stages
.PHONY: cell-accounting-eco1
cell-accounting-eco1: scripts/cell_roles.tcl
	@mkdir -p $(ACCOUNTING)
	@rm -f $(ACCOUNTING)/eco1.txt
	@ECO_BUILD=$(ACCOUNTING_FROM)/eco1 $(call cell_roles,eco1,$(ACCOUNTING_FROM)/slice,$(ACCOUNTING_FROM)/top,$(ACCOUNTING)/eco1) \
	  || { grep '^cell roles: ' $(ACCOUNTING)/eco1.log | tail -3; exit 1; }
	@grep -E '^(placed cells|routed to synthesized)' $(ACCOUNTING)/eco1.txt | sed "s/^/eco1: /"

# The slice's stages must fail without 6_cts.odb, and with a cell that no rule gives a role to
# in 3_pdn.odb. Each folder links the other stages, and each log must name its fault.
ACCOUNTING_FAULTS := $(ACCOUNTING)/faults
cell-accounting-faults: scripts/cell_roles.tcl tests/cases/slice_spare_cell.tcl
	@rm -rf $(ACCOUNTING_FAULTS) && mkdir -p $(ACCOUNTING_FAULTS)/missing $(ACCOUNTING_FAULTS)/spare
	@ln -s $(abspath $(wildcard $(ACCOUNTING_FROM)/slice/*.odb)) $(ACCOUNTING_FAULTS)/missing
	@ln -s $(abspath $(wildcard $(ACCOUNTING_FROM)/slice/*.odb)) $(ACCOUNTING_FAULTS)/spare
	@rm $(ACCOUNTING_FAULTS)/missing/6_cts.odb $(ACCOUNTING_FAULTS)/spare/3_pdn.odb
	@FAULT_IN=$(ACCOUNTING_FROM)/slice/3_pdn.odb FAULT_OUT=$(ACCOUNTING_FAULTS)/spare/3_pdn.odb \
	  $(PNR_RUN) tests/cases/slice_spare_cell.tcl > $(ACCOUNTING_FAULTS)/spare_case.log 2>&1 \
	  || { tail -5 $(ACCOUNTING_FAULTS)/spare_case.log; exit 1; }
	@for case in missing spare; do \
	  if $(call cell_roles,slice,$(ACCOUNTING_FAULTS)/$$case,,$(ACCOUNTING_FAULTS)/$$case); then \
	    echo "$$case: not caught"; exit 1; fi; \
	done
	@grep -m1 -E '^cell roles: missing .*/6_cts\.odb$$' $(ACCOUNTING_FAULTS)/missing.log | sed 's/^/missing: caught: /' | grep . \
	  || { echo "missing: failed for another reason"; tail -5 $(ACCOUNTING_FAULTS)/missing.log; exit 1; }
	@grep -m1 -E '^cell roles: 3_pdn: no role for spare_buffer ' $(ACCOUNTING_FAULTS)/spare.log | sed 's/^/spare: caught: /' | grep . \
	  || { echo "spare: failed for another reason"; tail -5 $(ACCOUNTING_FAULTS)/spare.log; exit 1; }
