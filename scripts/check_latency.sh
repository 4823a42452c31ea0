#!/usr/bin/env bash
# Hit latency check
set -euo pipefail

limit=9
log=${1:-build/tb/test=workload.log}
echo "check_latency: reading $log"
if [ ! -r "$log" ]; then
    echo "check_latency: latency: cannot read $log, run make sim first: FAIL"
    exit 1
fi

# Take the last figure the workload printed
cycles=$(awk '$1 == "FIGURE" && $2 == "hit_latency_cycles" { value = $3 } END { print value }' "$log")
if [ -z "$cycles" ]; then
    echo "check_latency: latency: no FIGURE hit_latency_cycles in $log: FAIL"
    exit 1
fi
if ! grep -q "^BENCH PASS" "$log"; then
    echo "check_latency: latency: $log has no BENCH PASS, so its figure of $cycles cycles is not taken: FAIL"
    exit 1
fi
if [ "$cycles" -gt "$limit" ]; then
    echo "check_latency: latency: hit latency $cycles cycles, limit $limit: FAIL"
    exit 1
fi
echo "check_latency: latency: hit latency $cycles cycles, limit $limit: ok"
