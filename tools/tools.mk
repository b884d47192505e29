# SYNTHESIS
# tools/synth.tcl takes the level, the output folder and the RTL files.
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# A constraint that synthesis could not apply, a name that matches nothing among them
SYNTH_SDC_FAULT := ^Warning: \[SDC-002\]

# PLACE AND ROUTE
PNR := laypnr
PNR_THREADS := 4
PNR_FLAGS := -threads $(PNR_THREADS) -no_splash -exit
PNR_RUN = $(PNR) $(PNR_FLAGS)
# Settings of the layout tool's own, which the stages source once their database is read
LAYOUT_HOOK := tools/layout_hook.tcl

# EQUIVALENCE
LEC := eqcheck
LEC_FLAGS :=

# VERSIONS
# Stages are redone when a tool changes, so the stamps hold these lines.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)

# EQUIVALENCE JOB
# $(LEC_RUN) TOP SYNTH_DIR NETLIST WORK_DIR [CONSTANT=VALUE..]
LEC_RUN := sh tools/lec.sh
