#!/usr/bin/env bash
# usage: check_run.sh NAME LOG SECONDS COMMAND...
set -uo pipefail

name=$1
log=$2
limit=$3
shift 3
mkdir -p "$(dirname "$log")"

start=$SECONDS
timeout --kill-after=10 "$limit" "$@" >"$log" 2>&1 </dev/null
status=$?
echo "run time $((SECONDS - start)) s, exit $status" >>"$log"

# A check passes only on its own PASS line and a clean exit. A crash, a
# time-out or a missing line is a failure of its own.
line=$(grep -E "^(PASS|FAIL) $name( |$)" "$log" | tail -n 1)
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    line="FAIL $name - cannot run: time-out after $limit s, log $log"
elif [ -z "$line" ]; then
    line="FAIL $name - cannot run: no result line (exit $status), log $log"
elif [ $status -ne 0 ] && [[ $line == PASS* ]]; then
    line="FAIL $name - exit $status after its PASS line, log $log"
fi
echo "$line"
[[ $line == PASS* ]]
