#!/bin/sh
# ECO routing with retries
# Runs flow/eco_route.tcl; when the router stops with DRT-1231 on a pin, the
# pin goes to the retry list and the stage runs again, at most four times.
set -u
build=${1:-build/flow}
log=$build/logs/eco_route.log
retry=$build/eco_retry.txt
rm -f "$retry"
touch "$retry"
attempt=1
while [ $attempt -le 4 ]; do
    echo "eco_route: attempt $attempt"
    if scripts/run_stage.sh flow/eco_route.tcl "$log"; then
        cp "$log" "$build/logs/eco_route_$attempt.log"
        exit 0
    fi
    cp "$log" "$build/logs/eco_route_$attempt.log"
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
        echo "eco_route: failed without DRT-1231"
        exit 1
    fi
    if grep -qxF "$pin" "$retry"; then
        echo "eco_route: DRT-1231 again on $pin"
        exit 1
    fi
    echo "eco_route: DRT-1231 on $pin, retrying with its net's wires removed"
    echo "$pin" >> "$retry"
    attempt=$((attempt + 1))
done
echo "eco_route: still failing after four attempts"
exit 1
