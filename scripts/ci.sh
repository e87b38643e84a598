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
# a short part of the handshake proof, since the whole takes over an hour: pointer clears at 1:1
# and 1:4 and the phase steps on the whole model; the lemmas, command FIFO stale and two slots of
# the link FIFO at 1:1 on the parts; and the tasks that must fail
run proof_whole make --no-print-directory crossing-proof-whole FORMAL_BUILD=build/ci/formal \
  CROSSING_PROOF_THREADS="${CI_THREADS:-8}" CROSSING_PROOF_TASKS="fixed_clear_4_4 fixed_clear_2_8 phase"
run proof_parts make --no-print-directory crossing-proof-parts FORMAL_BUILD=build/ci/formal \
  CROSSING_PARTS_THREADS="${CI_THREADS:-8}" \
  CROSSING_PARTS_TASKS="lemmas_4_4 command_stale_4_4 link_stale_4_4_slot1_cut link_order_4_4_slot1" \
  CROSSING_PARTS_FAIL_TASKS="command_reach_4_4 link_reach_4_4 bound_short_4_4"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
