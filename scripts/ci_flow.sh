#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export FLOW_WORK="$PWD/build/ci/flow"
mkdir -p build/ci
times=build/ci/times.txt
: > "$times"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    status=pass
  else
    status=FAIL
    failed=1
  fi
  printf '%-16s %6d s  %s\n' "$name" $((SECONDS - start)) "$status" | tee -a "$times"
}

make --no-print-directory flow-clean
step flow make --no-print-directory flow-place-global
if [ "$failed" -ne 0 ]; then
  tail -20 build/ci/flow.log
  exit 1
fi
for log in build/ci/flow/logs/ihp-sg13g2/ceb/base/[0-9]_*.log; do
  printf '  %-24s %s\n' "$(basename "$log" .log)" "$(grep -h -o 'Elapsed time: [0-9:.]*' "$log" | tail -1)"
done | tee -a "$times"

for mode in flow func shift; do
  step "check_$mode" make --no-print-directory "flow-check-$mode"
done
step signoff_early make --no-print-directory flow-early
step floorplan make --no-print-directory flow-floorplan-check

grep -h "^FAIL\|^MISS\|^SIGNOFF" build/ci/*.log
exit $failed
