#!/bin/sh
# tools/four_state.sh WORK NETLIST [BLOCK_NETLIST ...]
set -u
work=$1
shift
mkdir -p "$work"
start=$(date +%s)

python3 scripts/gate_bench.py cells "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" || exit 1
python3 scripts/gate_bench.py four-state ${FOUR_STATE_FLAGS:-} --out "$work" "$1" || exit 1

{
  echo "$work/cells.v"
  echo models/fakeregfile_128x64.sv
  echo models/thermal_droop_sensor_model.sv
  for netlist in "$@"; do echo "$netlist"; done
  echo "$work/four_state_tb.sv"
} > "$work/four_state.f"
poppy sim -f "$work/four_state.f" --top tb -nospecify --threads 2 --seed 1 > "$work/four_state.log" 2>&1
simulated=$?
grep -E '^([a-z0-9_]+ \((control|data)|register |four-state:|not checked:|ERROR)' "$work/four_state.log"
echo "four-state: $(( $(date +%s) - start )) s"

[ "$simulated" -eq 0 ] && grep -q '^four-state: .* 0 with unknowns' "$work/four_state.log"
