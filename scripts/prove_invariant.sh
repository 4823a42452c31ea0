#!/usr/bin/env bash
# Block invariant proof by induction
set -euo pipefail

if [ $# -ne 7 ]; then
    echo "usage: prove_invariant.sh NAME HARNESS CLOCK_GATE_MODEL CLOCK_SOURCE DEPTH SECONDS DIR" >&2
    exit 2
fi
name=$1
harness=$2
gate_model=$3
clock_source=$4
depth=$5
seconds=$6
dir=$7
top=$(basename "$harness" .sv)

fail() {
    echo "prove: $name: $1: FAIL"
    exit 1
}

for file in "$harness" "$gate_model" "$clock_source"; do
    [ -r "$file" ] || fail "cannot read $file"
done
rm -rf "$dir"
mkdir -p "$dir"
dir=$(cd "$dir" && pwd -P)
echo "prove: $name: harness $top over the whole block, induction depth $depth steps"

# Write the job
# The RTL's own assertions use system functions that the reader lacks, so they are dropped and the harness names
# its invariant as the wire assertion_ok. A wire with the anyconst attribute is one free value for the whole trace,
# and every other unknown value is free at every step.
sources="$(ls rtl/*.v) $harness"
{
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    echo "multiclock on"
    echo "timeout $seconds"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_verilog -sv $(basename "$gate_model") $(basename "$clock_source")"
    echo "read_slang --ignore-assertions $(for file in $sources; do basename "$file"; done | tr '\n' ' ')--top $top"
    echo "hierarchy -top $top"
    echo "flatten"
    echo "proc"
    echo "hierarchy -top $top"
    echo "add -assert assertion_ok"
    echo "setundef -undriven -anyconst a:anyconst"
    echo "setundef -undriven -anyseq"
    echo "setundef -anyseq"
    echo
    echo "[files]"
    for file in "$gate_model" "$clock_source" $sources; do
        readlink -f "$file"
    done
} > "$dir/$top.sby"

# Run the base case and the induction step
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
