#!/usr/bin/env bash
# Router DRC markers of a routed level, held to zero unless signoff/pending lists them
#   check_route.sh LEVEL [REPORT]
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
report=${2:-build/$level/orfs/reports/sky130hd/$level/base/5_route_drc.rpt}
pending=${PENDING:-signoff/pending}

[ -f "$report" ] || { echo "$level: no router DRC report $report"; exit 1; }
markers=$(grep -c "^violation type" "$report" || true)
lines=$(grep -c . "$report" || true)
if [ "$markers" -eq 0 ] && [ "$lines" -gt 0 ]; then
    echo "$level: $report has $lines lines but no marker could be read"
    exit 1
fi
echo "$level: $markers router DRC markers"

key=route_drc_$level
if [ "$markers" -gt 0 ]; then
    if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
        echo "$key: listed in $pending"
    else
        echo "$key: $markers markers, not listed in $pending"
        exit 1
    fi
fi
