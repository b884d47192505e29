#!/bin/sh
# tools/lec.sh TOP SYNTH_DIR NETLIST WORK_DIR [scan]
# Proves NETLIST equal to the RTL reference that synthesis wrote into SYNTH_DIR. With "scan",
# the netlist has stitched chains: scan_en is held low, and the scan outputs leave both the
# reference and a copy of the netlist. The checker refuses symbolic links and inputs in its
# own folder, so it runs in the real WORK_DIR with copies of its inputs one folder below.
set -e
top=$1
synth=$2
netlist=$3
work=$4
scan=$5

libs=$(FLOW_HOME="$FLOW_HOME" tclsh <<'TCL'
source flow/common/kit.tcl
puts [join [concat $kit_libs(SS) [list $kit_sram_lib]] " "]
TCL
)

# The top also holds the sensor macro and the ring clock, so its clock rule is off and
# crossings are left to the sign-off.
clocks="'clk'"
rules=""
boxes=""
if [ "$top" = bobolink_qu ]; then
  boxes="--blackbox qu_slice --blackbox thermal_droop_sensor"
  libs="$libs views/thermal_droop_sensor_ss.lib"
  clocks="'clk', 'ring_clk'"
  rules="control_rule: off"
fi

mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$synth/stages" "$work/in/stages"

if [ "$scan" = scan ]; then
  lib_flags=""
  for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
  done
  gatesyn ref --top "$top" $lib_flags $boxes --remove-port scan_out --unit-per-file \
    -o "$work/in/reference.v" $(cat "$synth/sources.txt") > "$work/reference.log" 2>&1
  # The netlist copy keeps the chain outputs as plain wires.
  python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY
  constants="constants: {scan_en: 0}"
else
  cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/in/"
  cp "$netlist" "$work/in/netlist.v"
  constants=""
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(for lib in $libs; do case $lib in /*) printf '%s, ' $lib;; *) printf '%s, ' $PWD/$lib;; esac; done | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
$rules
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
$constants
YAML

cd "$work"
eqcheck --config job.yaml
