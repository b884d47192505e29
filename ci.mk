# CONTINUOUS INTEGRATION
# The README's test command. Each step is a make target of its own; scripts/ci_steps.sh runs them
# in three lanes side by side (benches, mutants, flow), logs each under build/ci/ and ends with a
# pass and fail count. The lanes share only the patched sources, which are made first. The flow
# lane's steps are short, so it takes two of the mutant runs after them.
CI_FIRST := eco1-src eco2-src eco3-src lp-src
CI_BENCH_STEPS := stage-guard stage-guard-fault bench-top bench-slice bench-eco1 lec-eco1-synth bench-1000 bench-eco2 \
  lec-eco2-synth bench-eco3 lec-eco3-synth bench-lp compare-ports-lp compare-ports-lp-fault bench-seeds bench-seeds-fault
CI_MUTANT_STEPS := mutants-top mutants-eco3 mutants-lp
CI_FLOW_STEPS := ci-flow ci-flow-faults early-ci check-floorplan-ci released-slice-global released-slice-global-fault
CI_GRADE_STEPS := grade-ci-flow grade-check-floorplan-ci early-ci-1000 mutants-slice mutants-eco1

.PHONY: ci bench-1000 bench-eco2 bench-eco3 bench-lp bench-seeds bench-seeds-fault mutants-top mutants-slice mutants-eco1 mutants-eco2
.PHONY: mutants-eco3 mutants-lp
.PHONY: early-ci early-ci-1000 check-floorplan-ci slice-global-def
ci: $(CI_FIRST)
	scripts/ci_steps.sh "$(CI_BENCH_STEPS)" "$(CI_MUTANT_STEPS)" "$(CI_FLOW_STEPS) $(CI_GRADE_STEPS)"

# Speed grade bench
# The grade runs release 1.1's RTL and bench, whose coverage and mutants bench-eco1 and
# mutants-eco1 judge, so only the lock, the design files and the bench at 1.0 ns are run here.
# The sign-off passes the first clock's period to every run as +period_ns.
bench-1000: eco1-src
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/qu_slice_1000.toml --only lock,design --out $(BUILD)/bench/qu_slice_1000
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu_1000.toml --only lock,design,bench --out $(BUILD)/bench/bobolink_qu_1000
	@grep -E '^FIGURE (push|pop)_gbps ' '$(BUILD)/bench/bobolink_qu_1000/bench/run.test=workload.log'

# Release 2.1's RTL and bench at 1.0 ns: the lock, the design files, the bench and coverage
bench-eco2: eco2-src
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu_1000_eco2.toml --only lock,design,bench,coverage \
	  --out $(BUILD)/bench/bobolink_qu_1000_eco2
	@grep -E '^FIGURE (push|pop)_gbps ' '$(BUILD)/bench/bobolink_qu_1000_eco2/bench/run.test=workload.log'

# Release 2.1's RTL and bench with late change 3, the same checks
bench-eco3: eco3-src
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu_1000_eco3.toml --only lock,design,bench,coverage \
	  --out $(BUILD)/bench/bobolink_qu_1000_eco3
	@grep -E '^FIGURE (push|pop)_gbps ' '$(BUILD)/bench/bobolink_qu_1000_eco3/bench/run.test=workload.log'

# Release 2.2's RTL and bench at 1.0 ns: the lock and design files of both levels, and the bench and
# coverage of the whole unit, whose RTL now differs in the slice's register-file wrapper
bench-lp: lp-src
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/qu_slice_lp.toml --only lock,design --out $(BUILD)/bench/qu_slice_lp
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu_lp.toml --only lock,design,bench,coverage --out $(BUILD)/bench/bobolink_qu_lp
	@grep -E '^FIGURE (push|pop)_gbps ' '$(BUILD)/bench/bobolink_qu_lp/bench/run.test=workload.log'

# Every bench test at more seeds than the sign-off's one, from unknown and from random register
# states. The fault case breaks the find-first unit, and the sweep must fail on it. Its module is
# made from the patch that the slice's faults check plants.
BENCH_SEEDS_RUN := sh tools/bench_seeds.sh
BENCH_SEEDS_UNKNOWN := $(shell seq 1 30)
BENCH_SEEDS_RANDOM := $(shell seq 1 10)
bench-seeds:
	$(BENCH_SEEDS_RUN) $(BUILD)/bench_seeds "$(BENCH_SEEDS_UNKNOWN)" "$(BENCH_SEEDS_RANDOM)"

BENCH_SEEDS_FAULT_SOURCE := $(BUILD)/bench_seeds_fault_qu_find_first.sv
bench-seeds-fault: tests/cases/find_first_not_one_hot.patch rtl/qu_find_first.sv
	@mkdir -p $(BUILD)
	@patch --batch --silent -o - rtl/qu_find_first.sv < $< > $(BENCH_SEEDS_FAULT_SOURCE)
	@if $(BENCH_SEEDS_RUN) $(BUILD)/bench_seeds_fault 1 "" $(BENCH_SEEDS_FAULT_SOURCE) > $(BUILD)/bench_seeds_fault.log 2>&1; then \
	  echo "the bench sweep passed a find-first that is not one-hot"; exit 1; fi
	@grep -m1 '^bench seeds: .* [1-9][0-9]* failed' $(BUILD)/bench_seeds_fault.log

# Mutants of each distinct RTL, on its own draw: release 1.0's top, release 1.1's top (which the
# speed grade builds too), release 2.1's top before and with late change 3 (CI runs the latter),
# the slice, which releases 1.0 to 2.1 share, and release 2.2's slice, whose register-file wrapper
# changed. They need most of the machine.
MUTANT_FLAGS := -j 8
mutants-top:
	$(SIGNOFF) run $(MUTANT_FLAGS) signoff/bobolink_qu.toml --only mutants --out $(BUILD)/mutants/bobolink_qu
mutants-slice:
	$(SIGNOFF) run $(MUTANT_FLAGS) signoff/qu_slice.toml --only mutants --out $(BUILD)/mutants/qu_slice
mutants-eco1: eco1-src
	$(SIGNOFF) run $(MUTANT_FLAGS) signoff/bobolink_qu_eco1.toml --only mutants --out $(BUILD)/mutants/bobolink_qu_eco1
mutants-eco2: eco2-src
	$(SIGNOFF) run $(MUTANT_FLAGS) signoff/bobolink_qu_1000_eco2.toml --only mutants --out $(BUILD)/mutants/bobolink_qu_1000_eco2
mutants-eco3: eco3-src
	$(SIGNOFF) run $(MUTANT_FLAGS) signoff/bobolink_qu_1000_eco3.toml --only mutants --out $(BUILD)/mutants/bobolink_qu_1000_eco3
mutants-lp: lp-src
	$(SIGNOFF) run $(MUTANT_FLAGS) signoff/qu_slice_lp.toml --only mutants --out $(BUILD)/mutants/qu_slice_lp

# Early constraint checks: the slice on the database that CI placed, the top on its netlist.
$(SLICE)/4_global.def $(SLICE)/4_global.lef: $(SLICE)/4_global.odb
	CHECK_ODB=$< DEF_OUT=$(SLICE)/4_global.def LEF_OUT=$(SLICE)/4_global.lef \
	  $(PNR_RUN) -log $(SLICE)/4_global_def.log flow/common/write_def.tcl > /dev/null

slice-global-def: $(SLICE)/4_global.def

early-ci: $(SLICE)/4_global.def $(BUILD)/synth/bobolink_qu/bobolink_qu.v
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/qu_slice.toml --early $(SLICE)/4_global.def --out $(BUILD)/early/qu_slice
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu.toml --early $(BUILD)/synth/bobolink_qu/bobolink_qu.v --out $(BUILD)/early/bobolink_qu

# The speed grade's levels, on what grade-ci-flow built in the grade's folder
early-ci-1000: grade-slice-global-def grade-synth-top
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/qu_slice_1000.toml --early $(GRADE)/slice/4_global.def --out $(BUILD)/early/qu_slice_1000
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/bobolink_qu_1000.toml --early $(GRADE)/synth/bobolink_qu/bobolink_qu.v \
	  --out $(BUILD)/early/bobolink_qu_1000

# Floorplan and scan targets on the slice that CI placed, and on two bad inputs that must fail.
check-floorplan-ci: $(SLICE)/4_global.odb $(SLICE)/4_global.lef
	@mkdir -p $(CHECK)
	CHECK_ODB=$(SLICE)/4_global.odb $(PNR_RUN) -log $(CHECK)/slice_global.log scripts/check_floorplan.tcl > /dev/null
	@grep -E '^(PASS|FAIL|N/A) |failed$$' $(CHECK)/slice_global.log
	$(call floorplan_faults,$(SLICE)/4_global.odb,$(SLICE)/4_global.lef,global)
