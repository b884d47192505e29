#!/usr/bin/env bash
# Each argument is a lane: a list of make targets run one after another. The lanes run side by
# side, and the targets that they share must be made before (CI_FIRST in ci.mk).
set -u
mkdir -p build/ci

# A target that fails does not stop the later ones, so one run shows every miss.
run_lane() {
  local lane=$1
  shift
  for target in "$@"; do
    local start=$(date +%s)
    local result=PASS
    make --no-print-directory "$target" > "build/ci/$target.log" 2>&1 || result=FAIL
    local seconds=$(( $(date +%s) - start ))
    printf '%-4s %-28s %5d s  (lane %d)\n' "$result" "$target" "$seconds" "$lane"

    # The bench's figures and the sign-off's, so that the throughput at each period shows here
    grep -E '^(FIGURE|figures:) ' "build/ci/$target.log" | sed 's/^/    /'
    if [ "$result" = FAIL ]; then
      tail -n 30 "build/ci/$target.log" | sed 's/^/    /'
    fi
  done
}

start=$(date +%s)
rm -f build/ci/lane_*.out
lane=0
for steps in "$@"; do
  lane=$((lane + 1))
  # shellcheck disable=SC2086
  run_lane "$lane" $steps > "build/ci/lane_$lane.out" 2>&1 &
done
wait

cat build/ci/lane_*.out
passed=$(cat build/ci/lane_*.out | grep -c '^PASS ')
failed=$(cat build/ci/lane_*.out | grep -c '^FAIL ')
echo "$passed passed, $failed failed, in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
