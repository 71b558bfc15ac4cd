#!/usr/bin/env bash
# Landing checks: function, full-size flow, early sign-off, equivalence, floorplan and the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
summary=()

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        summary+=("PASS  $1")
    else
        failed=$((failed + 1))
        summary+=("FAIL  $1")
    fi
}

step() {
    local name=$1
    shift
    echo "== $name"
    "$@"
    record "$name" $?
}

# Function checks
# They need only the sources, so they run beside the flow.
function_checks="lock,design,bench,coverage"
if [ -f signoff/ci_mutants ]; then
    function_checks="$function_checks,mutants"
fi
for level in tfb_lane_partition tfb_top; do
    signoff run signoff/$level.toml --only $function_checks -j 4 --out build/signoff/ci_function_$level \
        > "$LOGS/function_$level.log" 2>&1 &
    eval "function_pid_$level=$!"
done

# Flow at full size, as far as it goes
step "flow tfb_lane_partition" make --no-print-directory LEVEL=tfb_lane_partition THREADS=$THREADS \
    synth floorplan place cts route final abstract
step "early tfb_lane_partition" signoff run signoff/tfb_lane_partition.toml --early build/tfb_lane_partition/place.def \
    --out build/signoff/ci_early_tfb_lane_partition
step "placed slack tfb_lane_partition" bash scripts/check_slack.sh tfb_lane_partition place
step "routed slack tfb_lane_partition" bash scripts/check_slack.sh tfb_lane_partition final
step "router DRC tfb_lane_partition" bash scripts/check_route.sh tfb_lane_partition
step "floorplan tfb_lane_partition" make --no-print-directory LEVEL=tfb_lane_partition check-floorplan
step "equivalence tfb_lane_partition" make --no-print-directory LEVEL=tfb_lane_partition THREADS=$THREADS equiv NETLIST=final

step "flow tfb_top" make --no-print-directory LEVEL=tfb_top THREADS=$THREADS synth floorplan place cts route eco final
step "early tfb_top" signoff run signoff/tfb_top.toml --early build/tfb_top/place.def --out build/signoff/ci_early_tfb_top
step "placed slack tfb_top" bash scripts/check_slack.sh tfb_top place
step "routed slack tfb_top" bash scripts/check_slack.sh tfb_top eco
step "router DRC tfb_top" bash scripts/check_route.sh tfb_top build/tfb_top/eco_reports/eco_drc.rpt
step "floorplan tfb_top" make --no-print-directory LEVEL=tfb_top check-floorplan
step "equivalence tfb_top" make --no-print-directory LEVEL=tfb_top THREADS=$THREADS equiv NETLIST=eco

# Own simulations and the own checks on their bad inputs
step "four-state reset" make --no-print-directory check-four-state
step "four-state reset netlists" make --no-print-directory check-four-state FOUR_STATE_NETLIST=eco
step "scan shift tfb_lane_partition" make --no-print-directory LEVEL=tfb_lane_partition check-scan-shift NETLIST=final
step "scan shift tfb_top" make --no-print-directory LEVEL=tfb_top check-scan-shift NETLIST=eco
step "bench on hand mutants" make --no-print-directory bench-mutant
step "own checks on bad inputs" make --no-print-directory check-scripts check-sim-scripts check-layout-scripts \
    check-handoff-scripts check-report-scripts check-power-scripts

for level in tfb_lane_partition tfb_top; do
    eval "pid=\$function_pid_$level"
    wait "$pid"
    status=$?
    echo "== function $level"
    tail -25 "$LOGS/function_$level.log"
    record "function $level" $status
done

echo
printf '%s\n' "${summary[@]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
