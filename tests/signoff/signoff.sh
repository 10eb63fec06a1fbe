#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

own="${OWN_DIR:-build/own}"
mkdir -p "$own"
make_command="${MAKE:-make}"

# Each check writes its log and a result line of its own
# ($own/NAME.result), so that checks can run side by side; the summary reads
# the result lines in the order of the checks below, and a check without one
# counts as failed.
order=()
rm -f "$own"/*.result

record() {
  printf "%-22s %-6s %s\n" "$1" "$2" "$3" > "$own/$1.result"
}

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$own/$name.log" 2>&1; then
    echo "--- $name: pass ($((SECONDS - start)) s)"
    record "$name" pass "$own/$name.log"
  else
    echo "--- $name: FAIL ($((SECONDS - start)) s), last lines of $own/$name.log:"
    tail -n 25 "$own/$name.log"
    local reason
    reason=$(grep -m1 -E "^FAIL " "$own/$name.log" | cut -c6-)
    record "$name" FAIL "${reason:-see $own/$name.log}"
  fi
  grep -E "^(PASS|FAIL) |WNS|^utilization|^chip|^SIGNOFF" "$own/$name.log" | head -20 || true
}

# sign-off runs, slice first because the top's levels check reads its run
for level in fd_slice fd_top; do
  order+=("signoff_$level")
  log="$own/signoff_$level.log"
  if [ "${SIGNOFF_RUN:-1}" = 1 ]; then
    echo "=== signoff_$level: signoff run signoff/$level.toml"
    signoff run "signoff/$level.toml" -j "${SIGNOFF_JOBS:-2}" > "$log" 2>&1
  else
    echo "=== signoff_$level: the verdict of the last run (SIGNOFF_RUN=0)"
    python3 -c "import json, sys; print('SIGNOFF', json.load(open(sys.argv[1]))['verdict'])" \
      "build/signoff/$level/report.json" > "$log" 2>&1
  fi
  verdict=$(grep -E "^SIGNOFF [A-Z]+" "$log" | tail -1 | awk '{print $2}')
  echo "--- signoff_$level: ${verdict:-no verdict}"
  case "$verdict" in
    PASS) record "signoff_$level" pass "SIGNOFF PASS, $log" ;;
    OPEN) record "signoff_$level" open "SIGNOFF OPEN, what failed is in signoff/pending, $log" ;;
    *) record "signoff_$level" FAIL "SIGNOFF ${verdict:-without a verdict}, $log" ;;
  esac
done

# own checks: three groups side by side, each in order within itself
flat_timing() {
  local mode="$1" corner="$2" arrivals="$3"
  local slice_spef top_spef
  if [ "$corner" = slow ]; then
    slice_spef="$SLICE_SPEF_SLOW"
    top_spef="$TOP_SPEF_SLOW"
  else
    slice_spef="$SLICE_SPEF_FAST"
    top_spef="$TOP_SPEF_FAST"
  fi
  env MODE="$mode" CORNER="$corner" OUT_DIR="$own/flat_${mode}_$corner" ARRIVALS="$arrivals" \
    SLICE_SPEF="$slice_spef" TOP_SPEF="$top_spef" SDC_FILES="${FLAT_SDC:-constraints/fd_top.sdc}" \
    timeout 3600 sta -no_init -no_splash -exit tests/signoff/flat_timing.tcl
}
utilization() {
  env LEVEL="$1" IN_DB="$2" openroad -no_init -no_splash -exit -threads 2 tests/signoff/utilization.tcl
}
make_step() {
  local target="$1"
  if "$make_command" -n "$target" > /dev/null 2>&1; then
    step "$target" "$make_command" "$target" ${OTHER_STAGE:+POWER_STAGE=$OTHER_STAGE}
  else
    echo "--- $target: FAIL, the make target is not defined"
    record "$target" FAIL "make target $target is not defined"
  fi
}

# group 1: the X check, Vt share and utilization
order+=(xcheck slvt_share utilization_fd_slice utilization_fd_top)
(
  step xcheck env OUT_DIR="$own/xcheck" tests/signoff/xcheck.sh
  step slvt_share tclsh tests/signoff/vt_share.tcl "$SLVT_MAX_PCT" fd_slice 4 "$SLICE_NETLIST" fd_top 1 "$TOP_NETLIST"
  step utilization_fd_slice utilization fd_slice "$SLICE_ODB"
  step utilization_fd_top utilization fd_top "$TOP_ODB"
) &
group_one=$!

# group 2: flat timing in each mode and corner, SIGNOFF_JOBS at a time, then
# the clock tree check, which reads the arrivals that func at SS writes
rm -f "$own/arrivals.txt"
(
  running=0
  for mode in ${FLAT_MODES:-func shift capture}; do
    for corner in slow fast; do
      arrivals=""
      [ "$mode/$corner" = func/slow ] && arrivals="$own/arrivals.txt"
      step "flat_${mode}_$corner" flat_timing "$mode" "$corner" "$arrivals" &
      running=$((running + 1))
      if [ "$running" -ge "${SIGNOFF_JOBS:-2}" ]; then
        wait -n || true
        running=$((running - 1))
      fi
    done
  done
  wait
  step clock_tree tclsh tests/signoff/clock_tree.tcl "$own/arrivals.txt" core_clk "$CORE_PERIOD_PS" \
    "$INSERTION_MAX_PS" "$SKEW_MAX_PS" "$PORT_WINDOW_PCT"
) &
group_two=$!
for mode in ${FLAT_MODES:-func shift capture}; do
  for corner in slow fast; do
    order+=("flat_${mode}_$corner")
  done
done
order+=(clock_tree)

# group 3: checks of other areas, by their make targets, one after another,
# since the drop reads the power runs' activity
order+=(scan-check power-sources-check power-check ir-check)
(
  for target in scan-check power-sources-check power-check ir-check; do
    make_step "$target"
  done
) &
group_three=$!

wait "$group_one" "$group_two" "$group_three"

failed=0
results=()
for name in "${order[@]}"; do
  if [ -f "$own/$name.result" ]; then
    line=$(cat "$own/$name.result")
  else
    line=$(printf "%-22s %-6s %s" "$name" FAIL "no result written, see $own/$name.log")
  fi
  results+=("$line")
  case "$(echo "$line" | awk '{print $2}')" in
    pass|open) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

{
  printf "%-22s %-6s %s\n" check result detail
  for line in "${results[@]}"; do
    echo "$line"
  done
  echo "$failed checks failed"
} > "$own/summary.txt"
echo
cat "$own/summary.txt"
[ "$failed" -eq 0 ]
