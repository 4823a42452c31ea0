#!/usr/bin/env bash
# Idle power check
set -euo pipefail

usage="usage: scripts/power_idle.sh simulate NETLIST DIR | measure DEF DIR WORKLOAD_LOG"
step=${1:?$usage}
fail() {
    echo "power_idle: $1: $2: FAIL"
    exit 1
}

case $step in
simulate)
    netlist=${2:?$usage}
    dir=${3:?$usage}
    : "${POWER_SIM:?POWER_SIM must hold the gate-level simulation command}"
    [ -r "$netlist" ] || fail simulation "cannot read $netlist"
    mkdir -p "$dir"

    # Copy the kit's cell models
    scripts/cell_models.sh "$dir/models"

    # Tie scan_out low in the simulation copy, because the testbench requires it low in
    # functional operation as the RTL drives it. Netlists whose chains end in a gate with
    # scan_en already hold it low, and the chains themselves are left alone.
    echo "power_idle: netlist $netlist"
    sed -E "s/^( *assign scan_out\[[0-7]\] = ).*;$/\11'b0;/" "$netlist" > "$dir/netlist.v"

    # List the files, with the bench of POWER_BENCH_DIR when a release patches it
    bench=${POWER_BENCH_DIR:-tb}
    {
        printf '%s\n' +incdir+$bench +incdir+tests/cases $bench/itc_ref.sv $bench/itc_axi_mem.sv ${ITC_MACRO_MODELS:-tb/macros/*.v}
        ls "$dir"/models/*.v
        echo "$dir/netlist.v"
        echo $bench/itc_tb.sv
    } > "$dir/files.f"

    # Run the workload on the netlist
    echo "power_idle: simulating the workload on the netlist, dumping $dir/workload.vcd"
    start=$(date +%s)
    rm -f "$dir/workload.vcd"
    if ! $POWER_SIM > "$dir/workload.log" 2>&1; then
        grep -m 5 "BENCH FAIL\|rror" "$dir/workload.log" | sed 's/^/  /' || true
        fail simulation "the workload failed on the netlist, see $dir/workload.log"
    fi
    grep -q "^BENCH PASS" "$dir/workload.log" || fail simulation "no BENCH PASS in $dir/workload.log"
    echo "power_idle: workload passed in $(( $(date +%s) - start )) s, $(du -h "$dir/workload.vcd" | cut -f 1) of VCD"
    ;;

measure)
    def=${2:?$usage}
    dir=${3:?$usage}
    log=${4:?$usage}
    : "${OPENROAD_COMMAND:?OPENROAD_COMMAND must hold the timer command}"
    [ -r "$dir/workload.vcd" ] || fail activity "no VCD in $dir, run the simulate step first"
    [ -r "$log" ] || fail activity "cannot read $log"

    # Read the windows from the workload log
    for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
        value=$(awk -v name="$name" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$log")
        [ -n "$value" ] || fail activity "no FIGURE $name in $log"
        declare "${name%_ns}=$value"
    done
    echo "power_idle: full load $load_start to $load_end ns, idle $idle_start to $idle_end ns, from $log"

    # Cut one VCD for each window
    # Each identifier code gets a leading ~ in the cut, because the timer takes a code that begins with #,
    # which the VCD format allows, for a time when it follows a real value.
    # The timer reads no time window, so each window is written as a VCD of its own that
    # starts with every value as it stood at the window's start. Its times count from the
    # window's start, because the timer takes a net's time high from zero, which gave a
    # constant high net a duty above one and state-dependent leakage far above the library's.
    timescale_ps=$(awk '/\$timescale/ { getline line; $0 = $0 " " line; if (match($0, /1 *ps/)) print 1; else if (match($0, /1 *ns/)) print 1000; exit }' "$dir/workload.vcd")
    [ -n "$timescale_ps" ] || fail activity "the VCD has a time unit other than 1 ps or 1 ns"
    windows=""
    for pair in "$load_start $load_end load" "$idle_start $idle_end idle"; do
        set -- $pair
        windows="$windows $(awk -v a="$1" -v b="$2" -v unit="$timescale_ps" 'BEGIN { printf "%d %d", a * 1000 / unit, b * 1000 / unit }') $dir/$3.vcd"
    done
    echo "power_idle: cutting the windows from $dir/workload.vcd"
    start=$(date +%s)
    rm -f "$dir/load.vcd" "$dir/idle.vcd"
    mawk -v windows="$windows" '
        BEGIN { count = split(windows, field, " "); slot = 1; begin = field[1]; stop = field[2]; file = field[3]; state = "header" }
        state == "header" && $1 == "$var" { $4 = "~" $4 }
        state == "header" { header[++lines] = $0; if ($0 ~ /\$enddefinitions/) state = "before"; next }
        /^#/ {
            time = substr($0, 2) + 0
            if (state == "before" && time >= begin) {
                for (line = 1; line <= lines; line++) print header[line] > file
                printf "#0\n$dumpvars\n" > file
                for (id in value) {
                    if (length(value[id]) == 1) print value[id] "~" id > file
                    else print value[id] " ~" id > file
                }
                print "$end" > file
                state = "inside"
            }
            if (state == "inside" && time > stop) {
                print "#" (stop - begin) > file
                close(file)
                slot += 3
                if (slot > count) exit
                begin = field[slot]; stop = field[slot + 1]; file = field[slot + 2]
                state = "before"
            }
            if (state == "inside" && time > begin) print "#" (time - begin) > file
            next
        }
        /^[01xzXZ]/ { value[substr($0, 2)] = substr($0, 1, 1); if (state == "inside") print substr($0, 1, 1) "~" substr($0, 2) > file; next }
        /^[bBrR]/ { value[$2] = $1; if (state == "inside") print $1 " ~" $2 > file; next }
    ' "$dir/workload.vcd"
    for window in load idle; do
        [ -s "$dir/$window.vcd" ] || fail activity "the $window window lies outside $dir/workload.vcd"
    done
    echo "power_idle: windows cut in $(( $(date +%s) - start )) s"

    # Report standard-cell power in each window
    echo "power_idle: power at ${POWER_CORNER:-ss} on $def"
    POWER_DEF=$def POWER_DIR=$dir $OPENROAD_COMMAND scripts/power_idle.tcl 2>&1 | tee "$dir/power.log" | grep "^power_idle:"
    grep -q "^power_idle: idle: .*: \(ok\|info\)$" "$dir/power.log"
    ;;

*)
    echo "$usage"
    exit 2
    ;;
esac
