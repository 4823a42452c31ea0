#!/usr/bin/env bash
# Scan shift through every chain
set -euo pipefail

usage="usage: scripts/scan_shift.sh NETLIST DEF DIR [EXTRA_PLUSARGS_FILE]"
netlist=${1:?$usage}
def=${2:?$usage}
dir=${3:?$usage}
extra=${4:-}
: "${SCAN_SIM:?SCAN_SIM must hold the gate-level simulation command}"
: "${OPENROAD_COMMAND:?OPENROAD_COMMAND must hold the layout tool command}"
fail() {
    echo "scan_shift: $1: $2: FAIL"
    exit 1
}
[ -r "$netlist" ] || fail shift "cannot read $netlist"
[ -r "$def" ] || fail shift "cannot read $def"
mkdir -p "$dir"

# Measure each chain's length and polarity in the layout
CHECK_DEF=$def SCAN_PLUSARGS=$dir/chains.f $OPENROAD_COMMAND scripts/scan_chains.tcl > "$dir/chains.log" 2>&1 \
    || { grep "^scan_shift:" "$dir/chains.log"; fail chains "tracing the chains failed, see $dir/chains.log"; }
grep "^scan_shift:" "$dir/chains.log"

# List the files, with any overriding plusargs ahead of the measured ones
scripts/cell_models.sh "$dir/models"
{
    printf '%s\n' ${ITC_MACRO_MODELS:-tb/macros/*.v}
    ls "$dir"/models/*.v
    echo "$netlist"
    echo tests/cases/itc_scan_shift_tb.sv
    [ -z "$extra" ] || echo "-f $extra"
    echo "-f $dir/chains.f"
} > "$dir/files.f"

# Shift through the netlist
echo "scan_shift: simulating $netlist"
status=0
$SCAN_SIM > "$dir/shift.log" 2>&1 || status=$?
grep "^scan_shift:" "$dir/shift.log"
[ "$status" -eq 0 ] || fail shift "the simulation ended with status $status, see $dir/shift.log"
passed=$(grep -c "^scan_shift: shift: chain .*: ok$" "$dir/shift.log" || true)
[ "$passed" -eq 8 ] || fail shift "$passed of 8 chains shifted correctly"
echo "scan_shift: all 8 chains shifted correctly"
