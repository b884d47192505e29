#!/bin/sh
# tools/port_trace.sh WORK LABEL_A DESIGN_A SOURCE_A LABEL_B DESIGN_B SOURCE_B
set -u
if [ $# -ne 7 ]; then
  echo "usage: tools/port_trace.sh WORK LABEL_A DESIGN_A SOURCE_A LABEL_B DESIGN_B SOURCE_B" >&2
  exit 2
fi
work=$1
label_a=$2
label_b=$5
jobs=${PORT_TRACE_JOBS:-4}
seed=${PORT_TRACE_SEED:-1}
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# SOURCES, RECORDERS AND RUNS
python3 scripts/gate_bench.py cells "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" || exit 1
python3 scripts/compare_ports.py prepare "$work" "$label_a" "$3" "$4" "$work/cells.v" || exit 1
python3 scripts/compare_ports.py prepare "$work" "$label_b" "$6" "$7" "$work/cells.v" || exit 1

# Both copies of a run go one after the other, so that a run's pair ends close together.
while read -r run plusargs; do
  echo "$label_a $run $plusargs"
  echo "$label_b $run $plusargs"
done < "$work/runs.$label_b" > "$work/jobs"

# SIMULATIONS
# A run writes its log, its exit code and one trace a clock (RUN.trace.CLOCK) into its copy's
# folder.
xargs -P "$jobs" -L 1 sh -c '
  work=$0 seed=$1 label=$2 run=$3
  shift 3
  folder=$work/$label
  poppy sim -f "$folder/files.f" --top "$(cat "$folder/bench_top")" --seed "$seed" --threads 1 --build-threads 1 \
    "$@" +port_trace="$folder/$run.trace" > "$folder/$run.log" 2>&1
  echo $? > "$folder/$run.rc"
' "$work" "$seed" < "$work/jobs"
echo "port traces: $(wc -l < "$work/jobs") simulations, $(( $(date +%s) - start )) s"

# VERDICT
python3 scripts/compare_ports.py compare "$work" "$label_a" "$label_b"
verdict=$?
echo "compare-ports: $(( $(date +%s) - start )) s"
exit $verdict
