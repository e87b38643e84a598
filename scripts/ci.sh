#!/usr/bin/env bash
# the test command: function checks under signoff, then the flow through global placement
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

run() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED"
  fi
}

run function signoff run signoff/ceb.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j "${CI_THREADS:-8}"
run flow scripts/ci_flow.sh
# the proven part of the handshake proof: pointer clears at three period pairs and the phase steps
run proof make --no-print-directory crossing-proof FORMAL_BUILD=build/ci/formal CROSSING_PROOF_THREADS="${CI_THREADS:-8}" \
  CROSSING_PROOF_TASKS="fixed_clear_4_4 fixed_clear_6_4 fixed_clear_2_8 phase"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
