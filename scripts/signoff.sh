#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off command at each, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# SIGNOFF_FLAGS="--record" records the figures in runs/signoff.csv; "--release" applies the release bars.
read -r -a signoff_flags <<< "${SIGNOFF_FLAGS:-}"
LOGS=build/signoff_logs
mkdir -p "$LOGS"
passed=0
failed=0
summary=()

step() {
    local name=$1
    shift
    echo "== $name"
    "$@" > "$LOGS/${name// /_}.log" 2>&1
    local status=$?
    tail -15 "$LOGS/${name// /_}.log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        summary+=("PASS  $name")
    else
        failed=$((failed + 1))
        summary+=("FAIL  $name")
    fi
}

# Layout to GDS and views
step "flow tfb_lane_partition" make --no-print-directory LEVEL=tfb_lane_partition THREADS=$THREADS \
    synth floorplan place cts route final abstract
step "flow tfb_top" make --no-print-directory LEVEL=tfb_top THREADS=$THREADS synth floorplan place cts route eco final
step "power sources" make --no-print-directory power-sources

# Sign-off, one level at a time: the partition first, since the top's LVS and power read its report
for level in tfb_lane_partition tfb_top; do
    step "signoff $level" signoff run signoff/$level.toml "${signoff_flags[@]}" --out build/signoff/$level
done

# Power with the SRAMs working, from the workload's capture and playback variants, for supply
# planning. It needs only the final layouts, so it runs beside the hand-off and the own checks.
make --no-print-directory -j 2 power-modes POWER_MODE_JOBS=3 > "$LOGS/power_with_SRAMs_working.log" 2>&1 &
power_modes_pid=$!

# Hand-off views, timed from the hand-off folder alone against the sign-off figures
step "hand-off views" make --no-print-directory THREADS=$THREADS handoff
step "hand-off timing" make --no-print-directory -j "$THREADS" handoff-timing

# Own checks
for level in tfb_lane_partition tfb_top; do
    step "floorplan $level" make --no-print-directory LEVEL=$level check-floorplan FLOORPLAN_DEF=build/$level/place.def
    step "floorplan final $level" make --no-print-directory LEVEL=$level check-floorplan FLOORPLAN_STAGE=final \
        FLOORPLAN_DEF=build/$level/final.def
    step "clock report $level" make --no-print-directory LEVEL=$level clock-report STAGE=final
    step "hold buffers $level" make --no-print-directory LEVEL=$level check-hold-share STAGE=final
    step "scan shift $level" make --no-print-directory LEVEL=$level check-scan-shift NETLIST=final
done
step "four-state reset" make --no-print-directory check-four-state
step "four-state reset netlists" make --no-print-directory check-four-state FOUR_STATE_NETLIST=final
for corner in slow fast; do
    step "timing tfb_top $corner" make --no-print-directory LEVEL=tfb_top timing STAGE=final CORNER=$corner
done
step "flat timing" make --no-print-directory flat-timing

# Power by group and unit from each level's sign-off, the partition first, whose total the top takes
for level in tfb_lane_partition tfb_top; do
    step "power breakdown $level" make --no-print-directory LEVEL=$level power-breakdown
done

step "layout picture" make --no-print-directory LEVEL=tfb_top layout

# Generated documents of this run: port budgets with their flat-timing slack, and the clock report
RUN=${RUN:-"make signoff"}
step "budget tables" make --no-print-directory budget-tables RUN="$RUN"
step "clock report document" make --no-print-directory LEVEL=tfb_top clock-report-doc STAGE=final RUN="$RUN"
step "bench on hand mutants" make --no-print-directory bench-mutant
step "own checks on bad inputs" make --no-print-directory check-scripts check-sim-scripts check-layout-scripts \
    check-flat-timing-scripts check-handoff-scripts check-report-scripts check-power-scripts

echo "== power with SRAMs working"
wait "$power_modes_pid"
status=$?
tail -15 "$LOGS/power_with_SRAMs_working.log"
if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("PASS  power with SRAMs working")
else
    failed=$((failed + 1))
    summary+=("FAIL  power with SRAMs working")
fi

echo
printf '%s\n' "${summary[@]}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
