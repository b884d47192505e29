#!/bin/sh
# tools/scan_shift.sh WORK NETLIST [BLOCK_NETLIST ...]
set -u
work=$1
shift
mkdir -p "$work"
start=$(date +%s)

python3 scripts/gate_bench.py cells "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" || exit 1
python3 scripts/gate_bench.py scan --cells "$work/cells.v" --out "$work" "$@" > "$work/trace.log" 2>&1
traced=$?
cat "$work/trace.log"
[ -f "$work/scan_tb.sv" ] || exit 1

# The netlists run from X on the kit's cell models, without delays.
{
  echo "$work/cells.v"
  echo models/fakeregfile_128x64.sv
  echo models/thermal_droop_sensor_model.sv
  for netlist in "$@"; do echo "$netlist"; done
  echo "$work/scan_tb.sv"
} > "$work/scan.f"
# Shift drives the register files' enables with shifted data, which their model's checks refuse.
poppy sim -f "$work/scan.f" --top tb -nospecify --threads 2 --seed 1 +no_macro_checks > "$work/scan.log" 2>&1
simulated=$?
grep -E '^(chain [0-9]+: length|scan shift:|ERROR)' "$work/scan.log"
echo "scan shift: $(( $(date +%s) - start )) s"

[ "$traced" -eq 0 ] && [ "$simulated" -eq 0 ] && grep -q '^scan shift: [0-9]* chains pass' "$work/scan.log"
