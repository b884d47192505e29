# STAGE GUARD
# What each stage of releases 1.0, 1.1, 2.0 and 2.1 receives (its command line, the settings that
# its scripts read and the digests of the files that it reads), taken from a dry run of each
# release's make, must equal runs/stage_inputs.txt. Nothing is built but the ECO copies of the RTL.
# UPDATE=1 rewrites the file from the sources as they stand: use it only once the releases' routed
# DEFs were rebuilt from those sources equal to runs/release.sha256.
STAGE_GUARD := $(BUILD)/guard
STAGE_INPUTS := runs/stage_inputs.txt
STAGE_INPUTS_RUN := python3 scripts/stage_inputs.py --build $(BUILD) --inputs $(STAGE_INPUTS)

.PHONY: stage-guard stage-guard-fault
stage-guard: eco1-src eco2-src
	@$(STAGE_INPUTS_RUN) $(if $(UPDATE),--update)

# DRY-RUN TARGETS
# The script asks make -n -B -p for these, one release at a time, and reads the recipes and
# prerequisites that make prints. They name every stage's output, so they exist only in a dry
# run. The + line runs even then and shows the environment that every recipe inherits. The tool
# variables are shown so that the script can write them back as names.
STAGE_GUARD_TOOL_VARIABLES := PNR_RUN SYNTH_RUN LEC_RUN SYNTH_SDC_FAULT PNR SYNTH LEC TOOL_VERSIONS

ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
.PHONY: stage-guard-environment stage-guard-levels stage-guard-eco1 stage-guard-eco2
stage-guard-environment:
	$(foreach name,$(STAGE_GUARD_TOOL_VARIABLES),$(info stage guard variable: $(name)=$($(name))))
	+@env | sed 's/^/stage guard environment: /'

stage-guard-levels: stage-guard-environment $(SLICE)/9_route.spef $(SLICE_VIEWS) $(SLICE)/qu_slice.gds \
  $(TOP)/route.spef $(TOP_VIEWS) $(TOP)/bobolink_qu.gds
stage-guard-eco1: stage-guard-environment $(ECO1)/synth/bobolink_qu.v $(ECO1)/route.spef $(ECO1_VIEWS) \
  $(ECO1)/bobolink_qu.gds
stage-guard-eco2: stage-guard-environment $(ECO2)/synth/bobolink_qu.v $(ECO2)/route.spef $(ECO2_VIEWS) \
  $(ECO2)/bobolink_qu.gds
endif

# FAULT CASES
# Each case patches a copy of the sources (tests/cases/stage_guard_CASE.patch). The guard run on
# that copy must fail, naming every release, stage and item listed for the case (written with
# colons for spaces), and no release that is not listed. The sources themselves must pass first.
STAGE_GUARD_CASES := slice_hold extract_rules grade_shift
STAGE_GUARD_slice_hold := 1.0:slice/6_cts.odb:file:flow/slice/cts.tcl \
  2.0:slice/6_cts.odb:file:flow/slice/cts.tcl
STAGE_GUARD_extract_rules := 1.0:top/detail.spef:file:flow/top/extract.tcl \
  1.0:top/route.spef:file:flow/top/extract.tcl 1.1:eco1/route.spef:file:flow/top/extract.tcl \
  1.1:eco1/route.spef:setting:EXTRACT_RULES 2.0:top/detail.spef:file:flow/top/extract.tcl \
  2.0:top/route.spef:file:flow/top/extract.tcl 2.1:eco2/route.spef:file:flow/top/extract.tcl \
  2.1:eco2/route.spef:setting:EXTRACT_RULES
STAGE_GUARD_grade_shift := 2.0:make:environment:TOP_M9_SHIFT 2.0:top/pdn.odb:setting:TOP_M9_SHIFT \
  2.0:top/pdn.odb:stamp:settings

define stage_guard_case
.PHONY: stage-guard-fault-$(1)
stage-guard-fault-$(1): stage-guard tests/cases/stage_guard_$(1).patch
	@rm -rf $(STAGE_GUARD)/$(1) && mkdir -p $(STAGE_GUARD)/$(1)/sources
	@tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(STAGE_GUARD)/$(1)/sources
	@patch -p1 --batch --silent -d $(STAGE_GUARD)/$(1)/sources -i $(CURDIR)/tests/cases/stage_guard_$(1).patch
	@if $(STAGE_INPUTS_RUN) --root $(STAGE_GUARD)/$(1)/sources > $(STAGE_GUARD)/$(1)/guard.log 2>&1; then \
	  echo "$(1): not caught"; exit 1; fi
	@rm -rf $(STAGE_GUARD)/$(1)/sources
	@for item in $(STAGE_GUARD_$(1)); do \
	  grep -x -F "stage guard: FAIL $$$$(echo $$$$item | tr : ' ')" $(STAGE_GUARD)/$(1)/guard.log \
	    | sed 's/^stage guard: FAIL /$(1): caught: /' | grep . \
	    || { echo "$(1): $$$$item not named"; tail -5 $(STAGE_GUARD)/$(1)/guard.log; exit 1; }; done
	@for release in $$$$(sed -n 's/^stage guard: FAIL \([^ ]*\) .*/\1/p' $(STAGE_GUARD)/$(1)/guard.log \
	  | sort -u); do \
	  case " $(sort $(foreach item,$(STAGE_GUARD_$(1)),$(firstword $(subst :, ,$(item))))) " in \
	    *" $$$$release "*) ;; *) echo "$(1): release $$$$release named too"; exit 1;; esac; done
	@tail -n 1 $(STAGE_GUARD)/$(1)/guard.log | sed 's/^stage guard: /$(1): /'
endef
$(foreach case,$(STAGE_GUARD_CASES),$(eval $(call stage_guard_case,$(case))))

stage-guard-fault: $(addprefix stage-guard-fault-,$(STAGE_GUARD_CASES))
