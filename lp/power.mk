# POWER BREAKDOWN
# make power-breakdown POWER_RUN=<sign-off folder> [POWER_NETLIST=<flat .v or .def>] POWER_OUT=<file>
# The netlist defaults to the one that the run exported from its layout (layout/final.v). A kept
# copy of a run has none, so it needs the routed DEF or netlist that the run read.
POWER_SCRIPT := scripts/power_breakdown.py
POWER_RUN ?=
POWER_NETLIST ?=
POWER_OUT ?=

.PHONY: power-breakdown power-breakdown-fault

power-breakdown: $(POWER_SCRIPT)
	@test -n "$(POWER_RUN)" || { echo "power-breakdown: POWER_RUN names no sign-off folder"; exit 1; }
	@test -n "$(POWER_OUT)" || { echo "power-breakdown: POWER_OUT names no output file"; exit 1; }
	python3 $(POWER_SCRIPT) $(POWER_RUN) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) --out $(POWER_OUT)

# FAULT CASE
# A copy of a finished run's instance table with the case's made-up instance added. The script
# must stop on it and name it as an instance without a role, so that a crash or a missing file
# does not count as a catch.
# The first finished slice run, so that the case still runs while one of them is being rerun
POWER_FAULT_RUNS := $(BUILD)/signoff_slice_1000 $(BUILD)/signoff_slice_1000_r21 $(sort $(wildcard $(BUILD)/reports/signoff_slice*/*))
POWER_FAULT_RUN ?= $(firstword $(foreach run,$(POWER_FAULT_RUNS),$(if $(and $(wildcard $(run)/report.json),$(wildcard $(run)/power/instances.tsv)),$(run))))
POWER_FAULT_CASE := tests/cases/power_unknown_instance.tsv
POWER_FAULT := $(BUILD)/power/fault

power-breakdown-fault: $(POWER_SCRIPT) $(POWER_FAULT_CASE)
	@test -n "$(POWER_FAULT_RUN)" -a -f "$(POWER_FAULT_RUN)/power/instances.tsv" || { echo "power-breakdown-fault: no finished slice run holds a power table"; exit 1; }
	@rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/power $(POWER_FAULT)/activity $(POWER_FAULT)/layout
	@for file in report.json activity/activity.tcl layout/final.v $(filter-out %/instances.tsv,$(wildcard $(POWER_FAULT_RUN)/power/*)); do \
	  file=$${file#$(POWER_FAULT_RUN)/}; ln -s $(abspath $(POWER_FAULT_RUN))/$$file $(POWER_FAULT)/$$file; done
	@cat $(POWER_FAULT_RUN)/power/instances.tsv $(POWER_FAULT_CASE) > $(POWER_FAULT)/power/instances.tsv
	@instance=$$(cut -f 1 $(POWER_FAULT_CASE)); \
	if python3 $(POWER_SCRIPT) $(POWER_FAULT) --out $(POWER_FAULT)/breakdown.txt > $(POWER_FAULT)/run.log 2>&1; then \
	  echo "power-breakdown-fault: $$instance not caught"; exit 1; fi; \
	grep -F "no role for instance $$instance " $(POWER_FAULT)/run.log | sed 's/^/power-breakdown-fault: caught: /' | grep . \
	  || { echo "power-breakdown-fault: failed for another reason"; tail -5 $(POWER_FAULT)/run.log; exit 1; }
