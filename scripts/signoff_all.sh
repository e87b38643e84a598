#!/usr/bin/env bash
# make signoff: the layout from the checkout to GDS, the signoff command, and the project's own checks
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
base=build/flow/results/ihp-sg13g2/ceb/base
results=build/flow/results/ihp-sg13g2/ceb/eco2
out=build/signoff_all
mkdir -p "$out"
: > "$out/summary.txt"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    status=pass
  else
    status=FAIL
    failed=1
  fi
  printf '%-20s %6d s  %s\n' "$name" $((SECONDS - start)) "$status" | tee -a "$out/summary.txt"
}

# no own clock-path slew measurement exists, so an SDC that limits clock-path slew fails here
no_clock_path_slew_limit() {
  local folder=${1:-constraints}
  ls "$folder"/*.sdc > /dev/null || return 1
  if grep -n -- "-clock_path" "$folder"/*.sdc; then
    echo "an SDC sets set_max_transition -clock_path, and no measurement of it is written"
    return 1
  fi
  echo "no SDC sets set_max_transition -clock_path"
}

# each job beside the other steps writes its own run time, since it is waited for only at the end
beside() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo $((SECONDS - start)) > "$out/$name.seconds"
  return $status
}

# the proof of the flush handshake needs no layout, so it runs from the start beside the flow on
# PROOF_THREADS threads of its own; its result is reported at the end, and on an early stop too
proof_threads=${PROOF_THREADS:-6}
beside crossing_proof make --no-print-directory crossing-proof CROSSING_PROOF_THREADS="$proof_threads" \
  CROSSING_PARTS_THREADS="$proof_threads" &
proof_pid=$!

report_proof() {
  if wait "$proof_pid"; then
    status=pass
  else
    status=FAIL
    failed=1
  fi
  printf '%-20s %6d s  %s\n' crossing_proof "$(cat "$out/crossing_proof.seconds")" "$status" | tee -a "$out/summary.txt"
  grep -h "^crossing-proof" "$out/crossing_proof.log" | tee -a "$out/summary.txt"
}

step flow make --no-print-directory flow-final FLOW_CORES="$threads"
if [ ! -f "$base/6_final.odb" ] || [ ! -f "$base/6_final.gds" ]; then
  echo "no routed database or GDS, so nothing else can run" | tee -a "$out/summary.txt"
  report_proof
  exit 1
fi

# the timing ECO repairs on the parasitics that the signoff command extracts, so a copy of the
# configuration that names the routed files extracts them first; a second round repairs what the
# first round's changes moved
sed -e "s|/ceb/eco2/|/ceb/base/|" signoff/ceb.toml > "$out/ceb_base.toml"
step parasitics_base signoff run "$out/ceb_base.toml" --only parasitics --out build/signoff/base -j "$threads"
step eco make --no-print-directory flow-eco ECO_FROM=base ECO_VARIANT=eco FLOW_CORES="$threads"
sed -e "s|/ceb/eco2/|/ceb/eco/|" signoff/ceb.toml > "$out/ceb_eco.toml"
step parasitics_eco signoff run "$out/ceb_eco.toml" --only parasitics --out build/signoff/eco -j "$threads"
step eco2 make --no-print-directory flow-eco ECO_FROM=eco ECO_VARIANT=eco2 FLOW_CORES="$threads"
if [ ! -f "$results/6_final.odb" ] || [ ! -f "$results/6_final.gds" ]; then
  echo "no final database or GDS after the ECO, so nothing else can run" | tee -a "$out/summary.txt"
  report_proof
  exit 1
fi
step layout_picture make --no-print-directory flow-layout-picture FLOW_FINAL="$results/6_final.odb"

# the signoff command runs on most of the threads while the own checks, which need one or two
# each, run beside it; its summary line is written once both are done
signoff_threads=$(( threads > 4 ? threads - 2 : threads ))

beside signoff signoff run signoff/ceb.toml --out build/signoff/ceb -j "$signoff_threads" &
signoff_pid=$!

# targets that the command doesn't measure
step layout_targets make --no-print-directory flow-layout-check FLOW_FINAL="$results/6_final.odb"
step clock_slew no_clock_path_slew_limit
step topmetal2 make --no-print-directory gds-topmetal2 CEB_GDS="$results/6_final.gds"
step antenna_strict make --no-print-directory gds-antenna CEB_GDS="$results/6_final.gds"

# gate-level simulations of the final netlist
step scan_shift make --no-print-directory scan-shift GATE_NETLIST="$results/6_final.v"
step reset_xcheck make --no-print-directory reset-xcheck GATE_NETLIST="$results/6_final.v"

# crossings and resets on the RTL
step crossing_check make --no-print-directory crossing-check CHECK_THREADS=4
step xcheck make --no-print-directory xcheck

# sky130 reference against the final IHP netlist
step reference_synth make --no-print-directory reference-synth
step reference_bench make --no-print-directory reference-bench IHP_NETLIST="$results/6_final.v"
step reference_compare make --no-print-directory reference-compare IHP_NETLIST="$results/6_final.v"

report_proof

if wait "$signoff_pid"; then
  status=pass
else
  status=FAIL
  failed=1
fi
printf '%-20s %6d s  %s\n' signoff "$(cat "$out/signoff.seconds")" "$status" | tee -a "$out/summary.txt"
grep -h "^SIGNOFF" "$out/signoff.log" | tee -a "$out/summary.txt"

# clock tree targets on the database and slow parasitics that the signoff command wrote
step clock_insertion make --no-print-directory clock-insertion
step clock_leaf_nets make --no-print-directory clock-leaf-nets

# hand-off views
step handoff make --no-print-directory handoff HANDOFF_ODB="$results/6_final.odb" HANDOFF_GDS="$results/6_final.gds" HANDOFF_NETLIST="$results/6_final.v"

echo
cat "$out/summary.txt"
exit $failed
