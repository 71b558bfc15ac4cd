#!/usr/bin/env bash
# Worst slack of a saved stage, held to zero unless signoff/pending lists the miss
#   check_slack.sh LEVEL STAGE [REPORT...]   (REPORT: read these timing reports instead of making them)
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
stage=$2
shift 2
pending=${PENDING:-signoff/pending}
build_dir=${BUILD_DIR:-build}

# Corners and modes
# Hold is repaired with the clock tree, so a placed stage is timed for setup at ss in func mode
# alone. From the clock tree on, setup counts at ss and hold at ss and ff, in both modes.
case $stage in
    floorplan | place) runs="slow_func" ;;
    *) runs="slow_func slow_shift fast_func fast_shift" ;;
esac

declare -A label_of=([slow]=ss [fast]=ff)
named() {
    local corner=${1%_*}
    echo "${label_of[$corner]:-$corner} in ${1#*_} mode"
}

kinds_of() {
    case $stage:$1 in
        floorplan:slow | place:slow) echo setup ;;
        *:slow) echo setup hold ;;
        *:fast) echo hold ;;
    esac
}

# Pending keys
# Setup and hold at ss in func mode keep the key STAGE_KIND_LEVEL. Every other corner and mode
# names itself, as in eco_hold_ff_shift_tfb_top.
key_of() {
    local kind=$1 corner=$2 mode=$3
    if [ "$corner:$mode" = "ss:func" ]; then
        echo "${stage}_${kind}_$level"
    else
        echo "${stage}_${kind}_${corner}_${mode}_$level"
    fi
}

# Reports
# Each corner and mode is timed in a session of its own, side by side.
declare -A report_of
status=0
if [ $# -eq 0 ]; then
    declare -A job_of
    mkdir -p "$build_dir/$level"
    for run in $runs; do
        report=$build_dir/$level/timing_${stage}_$run.rpt
        rm -f "$report"
        make --no-print-directory ${BUILD_DIR:+BUILD_DIR="$BUILD_DIR"} LEVEL="$level" timing STAGE="$stage" \
            CORNER="${run%_*}" MODE="${run#*_}" > "$build_dir/$level/timing_${stage}_$run.log" 2>&1 &
        job_of[$run]=$!
        report_of[$run]=$report
    done
    for run in $runs; do
        if ! wait "${job_of[$run]}"; then
            echo "$level $stage: no timing report at $(named "$run")"
            tail -5 "$build_dir/$level/timing_${stage}_$run.log"
            status=1
        fi
    done
    [ "$status" -eq 0 ] || exit 1
else
    for report in "$@"; do
        [ -f "$report" ] || { echo "$level $stage: no timing report $report"; exit 1; }
        header=$(grep -E "^stage \S+, corner \S+, mode \S+$" "$report" || true)
        [ "$(grep -c . <<< "$header")" -eq 1 ] || { echo "$level $stage: $report names no single stage, corner and mode"; exit 1; }
        run=$(sed -E 's/^stage \S+, corner (\S+), mode (\S+)$/\1_\2/' <<< "$header")
        [ -z "${report_of[$run]:-}" ] || { echo "$level $stage: two reports at $(named "$run")"; exit 1; }
        report_of[$run]=$report
    done
    for run in "${!report_of[@]}"; do
        [[ " $runs " == *" $run "* ]] || { echo "$level $stage: ${report_of[$run]} is at $(named "$run"), which this stage does not time"; exit 1; }
    done
    for run in $runs; do
        [ -n "${report_of[$run]:-}" ] || { echo "$level $stage: no timing report at $(named "$run")"; status=1; }
    done
    [ "$status" -eq 0 ] || exit 1
fi

# Figures
number='^-?[0-9]+(\.[0-9]+)?$'
for run in $runs; do
    report=${report_of[$run]}
    corner=${run%_*}
    mode=${run#*_}
    label=${label_of[$corner]}
    header=$(grep -E "^stage \S+, corner \S+, mode \S+$" "$report" || true)
    if [ "$header" != "stage $stage, corner $corner, mode $mode" ]; then
        echo "$level $stage: $report is not the report of $stage at $(named "$run")"
        exit 1
    fi
    setup=$(awk '$1 == "worst" && $2 == "slack" && $3 == "max" { print $4 }' "$report")
    hold=$(awk '$1 == "worst" && $2 == "slack" && $3 == "min" { print $4 }' "$report")
    [[ $setup =~ $number ]] || { echo "$level $stage: no setup slack in $report"; exit 1; }
    [[ $hold =~ $number ]] || { echo "$level $stage: no hold slack in $report"; exit 1; }

    figures=
    for kind in $(kinds_of "$corner"); do
        figures+="${figures:+, }$kind ${!kind} ns"
    done
    echo "$level $stage at $label $mode: $figures"

    for kind in $(kinds_of "$corner"); do
        value=${!kind}
        key=$(key_of "$kind" "$label" "$mode")
        if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
            if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
                echo "$key: $value ns, listed in $pending"
            else
                echo "$key: $value ns is negative and not listed in $pending"
                status=1
            fi
        fi
    done
done
exit $status
