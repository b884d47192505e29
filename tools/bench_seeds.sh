#!/bin/sh
# tools/bench_seeds.sh WORK UNKNOWN_SEEDS RANDOM_SEEDS [EXTRA_SOURCE ...]
set -u
work=$1
unknown_seeds=$2
random_seeds=$3
shift 3
jobs=${BENCH_SEEDS_JOBS:-8}
rm -rf "$work"
mkdir -p "$work/runs"
start=$(date +%s)

# SOURCES AND TESTS
# The sensor's behavioural model stands in for its stub, as in the sign-off's bench. Extra
# sources come last, and a module declared again there replaces the design's.
python3 scripts/gate_bench.py cells "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" || exit 1
python3 - "$work" "$@" <<'EOF' || exit 1
import json
import sys

work = sys.argv[1]
design = json.load(open("design.json"))
files = [work + "/cells.v"]
files += [f for f in design["files"] if not f.endswith("/thermal_droop_sensor.sv")]
files += ["models/fakeregfile_128x64.sv", "models/thermal_droop_sensor_model.sv"]
files += design["bench"]["files"]
files += sys.argv[2:]
open(work + "/bench.f", "w").write("\n".join(files) + "\n")
tests = [arg.split("=", 1)[1] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")]
open(work + "/tests", "w").write("\n".join(tests) + "\n")
EOF

# RUNS
# Unknown start: four states, every register unknown until reset. Random start: the design in two
# states, its registers drawn from the seed.
{
  for seed in $unknown_seeds; do
    while read -r test; do echo "unknown $seed $test"; done < "$work/tests"
  done
  for seed in $random_seeds; do
    while read -r test; do echo "random $seed $test"; done < "$work/tests"
  done
} > "$work/jobs"

xargs -P "$jobs" -L 1 sh -c '
  work=$0 start_state=$1 seed=$2 test=$3
  log=$work/runs/${start_state}_${seed}_$test.log
  if [ "$start_state" = random ]; then
    extra="--two-state=random:$seed --two-state-module bobolink_qu"
  else
    extra=""
  fi
  poppy sim -f "$work/bench.f" --top qu_tb --seed "$seed" --threads 1 +test="$test" $extra > "$log" 2>&1
  echo $? > "$log.rc"
' "$work" < "$work/jobs"

# VERDICT
# A run passes only when the simulator exits 0 and the bench printed its pass line.
runs=0
failed=0
while read -r start_state seed test; do
  log=$work/runs/${start_state}_${seed}_$test.log
  runs=$((runs + 1))
  if [ "$(cat "$log.rc" 2> /dev/null)" = 0 ] && grep -q '^BENCH PASS' "$log"; then
    continue
  fi
  failed=$((failed + 1))
  reason=$(grep -m1 -E 'error|Error|ERROR|FAIL|fatal' "$log")
  echo "FAIL $start_state start, seed $seed, test $test: ${reason:-no pass line}"
done < "$work/jobs"
echo "bench seeds: $runs runs, $failed failed, $(( $(date +%s) - start )) s"
[ "$runs" -gt 0 ] && [ "$failed" -eq 0 ]
