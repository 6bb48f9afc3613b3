#!/bin/sh
# Flow stage runner

# Run one OpenROAD stage script with its log
set -u
script=$1
log=$2
mkdir -p "$(dirname "$log")"
echo "stage: $script, log $log"
openroad -no_init -exit -threads 8 "$script" > "$log" 2>&1
status=$?
tail -n 25 "$log"
if [ $status -ne 0 ]; then
    echo "stage: $script failed (exit $status)"
    exit $status
fi

# Fail on a constraint or object query that matched nothing
if grep -E "\[WARNING STA-0[0-9]+\] .*(not found|no valid objects)" "$log"; then
    echo "stage: $script read a query that matches nothing"
    exit 1
fi
echo "stage: $script done"
