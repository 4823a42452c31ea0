#!/usr/bin/env bash
# Block invariant proof
set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: prove_block.sh NAME HARNESS CLOCK_GATE_MODEL SECONDS DIR" >&2
    exit 2
fi
name=$1
harness=$2
gate_model=$3
seconds=$4
dir=$5
top=$(basename "$harness" .sv)

fail() {
    echo "prove: $name: $1: FAIL"
    exit 1
}

for file in "$harness" "$gate_model"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# Read the RTL from PROVE_RTL_DIR, for example the sources of a later release
rtl_dir=${PROVE_RTL_DIR:-rtl}
ls "$rtl_dir"/*.v > /dev/null 2>&1 || fail "no RTL in $rtl_dir"
rm -rf "$dir"
mkdir -p "$dir"
dir=$(cd "$dir" && pwd -P)
echo "prove: $name: harness $top over the whole block, from a start of zeros"
[ "$rtl_dir" = rtl ] || echo "prove: $name: RTL read from $rtl_dir"

# Write the job
# The RTL's own assertions use system functions that the reader lacks, so they are dropped and the harness names
# its property as the wire assertion_ok. Unknown values become free at every step, and registers start at zero.
sources="$(ls "$rtl_dir"/*.v) $harness"
{
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo "timeout $seconds"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    echo "read_verilog -sv $(basename "$gate_model")"
    echo "read_slang --ignore-assertions $(for file in $sources; do basename "$file"; done | tr '\n' ' ')--top $top"
    echo "hierarchy -top $top"
    echo "flatten"
    echo "proc"
    echo "hierarchy -top $top"
    echo "add -assert assertion_ok"
    echo "setundef -undriven -anyseq"
    echo "memory_map"
    echo "techmap"
    echo "opt_clean"
    echo "setundef -anyseq"
    echo "setundef -zero -init"
    echo
    echo "[files]"
    for file in "$gate_model" $sources; do
        readlink -f "$file"
    done
} > "$dir/$top.sby"

# Run the proof
echo "prove: $name: proof, at most $seconds s"
start=$(date +%s)
timeout $((seconds + 60)) sby -f -d "$dir/proof" "$dir/$top.sby" > "$dir/proof.log" 2>&1 || true
status=$(cat "$dir/proof/status" 2>/dev/null || echo "no status")
grep -E "summary: (engine_0 .* returned|  failed|counterexample)" "$dir/proof.log" \
    | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: */  /' || true
if [ "${status%% *}" != "PASS" ]; then
    fail "proof ended as $status after $(( $(date +%s) - start )) s, see $dir/proof.log"
fi
echo "prove: $name: proof passed in $(( $(date +%s) - start )) s"
