#!/usr/bin/env bash
# Worst setup and hold slack of a saved stage at ss, held to zero unless signoff/pending lists the miss
#   check_slack.sh LEVEL STAGE [REPORT]   (REPORT: read this timing report instead of making one)
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
stage=$2
report=${3:-}
pending=${PENDING:-signoff/pending}

if [ -z "$report" ]; then
    make --no-print-directory LEVEL="$level" timing STAGE="$stage" CORNER=slow MODE=func > /dev/null
    report=build/$level/timing_${stage}_slow_func.rpt
fi
[ -f "$report" ] || { echo "$level $stage: no timing report $report"; exit 1; }

setup=$(awk '$1 == "worst" && $2 == "slack" && $3 == "max" { print $4 }' "$report")
hold=$(awk '$1 == "worst" && $2 == "slack" && $3 == "min" { print $4 }' "$report")
number='^-?[0-9]+(\.[0-9]+)?$'
[[ $setup =~ $number ]] || { echo "$level $stage: no setup slack in $report"; exit 1; }
[[ $hold =~ $number ]] || { echo "$level $stage: no hold slack in $report"; exit 1; }
echo "$level $stage at ss: setup $setup ns, hold $hold ns"

# Hold is repaired with the clock tree, so before it only setup counts.
kinds="setup hold"
case $stage in
    floorplan | place) kinds=setup ;;
esac

status=0
for kind in $kinds; do
    value=${!kind}
    key=${stage}_${kind}_$level
    if awk -v v="$value" 'BEGIN { exit !(v < 0) }'; then
        if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
            echo "$key: $value ns, listed in $pending"
        else
            echo "$key: $value ns is negative and not listed in $pending"
            status=1
        fi
    fi
done
exit $status
