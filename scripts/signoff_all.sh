#!/usr/bin/env bash
# make signoff: the layout from the checkout to GDS, the signoff command, and the project's own checks
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
results=build/flow/results/ihp-sg13g2/ceb/base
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

step flow make --no-print-directory flow-final FLOW_CORES="$threads"
if [ ! -f "$results/6_final.odb" ] || [ ! -f "$results/6_final.gds" ]; then
  echo "no final database or GDS, so nothing else can run" | tee -a "$out/summary.txt"
  exit 1
fi
step layout_picture make --no-print-directory flow-layout-picture
step signoff signoff run signoff/ceb.toml --out build/signoff/ceb -j "$threads"
grep -h "^SIGNOFF" "$out/signoff.log" | tee -a "$out/summary.txt"

# targets that the command doesn't measure
step floorplan make --no-print-directory flow-floorplan-check FLOW_PLACED="$PWD/$results/6_final.odb"
step clock_slew no_clock_path_slew_limit
step topmetal2 make --no-print-directory gds-topmetal2
step antenna_strict make --no-print-directory gds-antenna

# gate-level simulations of the final netlist
step scan_shift make --no-print-directory scan-shift
step reset_xcheck make --no-print-directory reset-xcheck

# crossings and resets on the RTL
step crossing_check make --no-print-directory crossing-check
step xcheck make --no-print-directory xcheck

# sky130 reference against the final IHP netlist
step reference_synth make --no-print-directory reference-synth
step reference_bench make --no-print-directory reference-bench IHP_NETLIST="$results/6_final.v"
step reference_compare make --no-print-directory reference-compare IHP_NETLIST="$results/6_final.v"

# hand-off views
step handoff make --no-print-directory handoff

echo
cat "$out/summary.txt"
exit $failed
