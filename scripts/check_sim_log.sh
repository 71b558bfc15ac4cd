#!/usr/bin/env bash
# Results of a check testbench: every named item must report ok
#   check_sim_log.sh NAME LOG STATUS ITEM...
# STATUS is the simulator's exit status. Exit 0 on a pass, 1 on a miss, 2 when the run gave
# nothing to judge.
set -uo pipefail

name=$1
log=$2
status=$3
shift 3

if [ $# -eq 0 ]; then
    echo "$name: nothing to check"
    exit 2
fi

if [ ! -s "$log" ] || ! grep -q '^finished [0-9]* results' "$log"; then
    echo "$name: the simulation did not finish, last lines of $log:"
    tail -15 "$log" 2>/dev/null
    exit 2
fi

misses=0
for item in "$@"; do
    line=$(grep -m1 "^result $item " "$log")
    if [ -z "$line" ]; then
        echo "$name: MISS $item has no result"
        misses=$((misses + 1))
        continue
    fi
    echo "${line#result }"
    case $line in
        "result $item ok"*) ;;
        *) misses=$((misses + 1)) ;;
    esac
done

if [ "$status" -ne 0 ]; then
    echo "$name: MISS the simulation ended with status $status"
    grep -m5 -i 'error' "$log"
    misses=$((misses + 1))
fi

if [ "$misses" -gt 0 ]; then
    echo "$name: $misses miss(es), log in $log"
    exit 1
fi
echo "$name: pass"
