#!/usr/bin/env bash
# Unknown outputs after reset
set -euo pipefail

dir=${1:?usage: scripts/xprop_reset.sh DIR}
: "${XPROP_SIM:?XPROP_SIM must hold the four-state simulation command}"
mkdir -p "$dir"

# List the RTL of XPROP_RTL_DIR and the reset top
rtl=${XPROP_RTL_DIR:-rtl}
printf '%s\n' ${ITC_MACRO_MODELS:-tb/macros/*.v} tb/cells/*.v $rtl/*.v tests/cases/itc_reset_idle_tb.sv > "$dir/files.f"
echo "xprop_reset: four-state simulation of the RTL, reset then idle"

# Run and judge by the exit status and the printed items
status=0
$XPROP_SIM > "$dir/run.log" 2>&1 || status=$?
grep "^xprop_reset:" "$dir/run.log" | head -12
if [ "$status" -ne 0 ] || ! grep -q "^xprop_reset: xprop: .*: ok$" "$dir/run.log"; then
    grep -m 5 "ERROR\|FATAL" "$dir/run.log" | sed 's/^/  /' || true
    echo "xprop_reset: xprop: the simulation ended with status $status, see $dir/run.log: FAIL"
    exit 1
fi
