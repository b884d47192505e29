#!/usr/bin/env bash
set -u
mkdir -p build/ci
passed=0
failed=0

# A target that fails does not stop the later ones, so one run shows every miss.
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  seconds=$(( $(date +%s) - start ))
  printf '%-4s %-24s %5d s\n' "$result" "$target" "$seconds"

  # The bench's figures and the sign-off's, so that the throughput at each period shows here
  grep -E '^(FIGURE|figures:) ' "build/ci/$target.log" | sed 's/^/    /'
  if [ "$result" = FAIL ]; then
    tail -n 30 "build/ci/$target.log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
