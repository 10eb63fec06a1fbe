#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

jobs="${JOBS:-8}"
out=build/check
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "--- $name: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 40 "$out/$name.log"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
  grep -E "^(PASS|FAIL|ERROR|N/A) |^SIGNOFF|^figures|floorplan check:" "$out/$name.log" || true
}

# a step whose command ran in the background and wrote its own log
step_waited() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name: pass"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL, last lines of $out/$name.log:"
    tail -n 40 "$out/$name.log"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
  grep -E "^(PASS|FAIL|ERROR|N/A) |^SIGNOFF|^figures" "$out/$name.log" || true
}

# a check seen to fail on a bad input
step_rejects() {
  local name="$1"
  shift
  echo "=== $name (a bad input, must be rejected): $*"
  if "$@" >"$out/$name.log" 2>&1; then
    echo "--- $name: FAIL (the bad input was accepted)"
    failed=$((failed + 1))
    failures="$failures $name"
  else
    echo "--- $name: pass (rejected)"
    passed=$((passed + 1))
  fi
  grep -E "^FAIL|floorplan check:" "$out/$name.log" || true
}

for tool in make python3 yosys openroad verilator signoff; do
  step "tool_$tool" command -v "$tool"
done

# function: lock, design, bench, coverage and mutants on each level, in the
# background beside the flow
function_run() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j "$function_jobs" \
    --out "$out/signoff_$1"
}
function_jobs="${FUNCTION_JOBS:-3}"
declare -A function_pids
for level in fd_slice fd_top; do
  function_run "$level" >"$out/function_$level.log" 2>&1 &
  function_pids[$level]=$!
done

# the slice through placement, its placed views for the top, and the top's
# netlist
step flow_slice make THREADS="$jobs" slice-place
step views_slice make THREADS="$jobs" slice-placed-views
step synth_top make THREADS="$jobs" top-synth

# scan chains stitched on the placed slice, and a cut chain and a closed
# clock gate seen to fail
step stitch_slice make THREADS="$jobs" slice-stitch
step scan_rejects make THREADS="$jobs" scan-rejects

# floorplan and scan targets of the placed slice
floorplan_check() {
  FLOW_DIR="$PWD/flow" LEVEL="$1" STAGE="$2" IN_DB="$3" openroad -no_init -exit flow/check_floorplan.tcl
}
step floorplan_fill_slice floorplan_check fd_slice floorplan build/fd_slice/floorplan.odb
step floorplan_slice floorplan_check fd_slice placed build/fd_slice/place.odb
bad_floorplan() {
  # a bad input that cannot be made counts as accepted, so the step fails
  IN_DB=build/fd_slice/place.odb OUT_DB="$out/bad_slice.odb" openroad -no_init -exit tests/cases/floorplan_bad.tcl || return 0
  [ -s "$out/bad_slice.odb" ] || return 0
  floorplan_check fd_slice placed "$out/bad_slice.odb"
}
step_rejects floorplan_bad_slice bad_floorplan

# constraints of both levels: the placed slice, the top's netlist
step early_fd_slice signoff run signoff/fd_slice.toml --early build/fd_slice/stitch.odb --out "$out/early_fd_slice"
step early_fd_top signoff run signoff/fd_top.toml --early build/fd_top/synth.v -D slice_views=build/fd_slice/placed \
  -D slice_early_views=build/fd_slice/placed --out "$out/early_fd_top"

# the function runs started above
function_wait() {
  wait "${function_pids[$1]}"
}
for level in fd_slice fd_top; do
  step_waited "function_$level" function_wait "$level"
done

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
