#!/usr/bin/env bash
# Mutant equivalence proof
set -euo pipefail

if [ $# -ne 7 ]; then
    echo "usage: prove_mutant.sh NAME PATCH HARNESS PROOF_DEPTH COVER_DEPTH SECONDS DIR" >&2
    exit 2
fi
name=$1
patch_file=$2
harness=$3
proof_depth=$4
cover_depth=$5
seconds=$6
dir=$7
top=$(basename "$harness" .sv)

# Read the RTL from PROVE_RTL_DIR, for example the sources of a later release
rtl_dir=${PROVE_RTL_DIR:-rtl}

fail() {
    echo "prove: $name: $1: FAIL"
    exit 1
}

# Build the mutant from the RTL and its patch
for file in "$patch_file" "$harness"; do
    [ -r "$file" ] || fail "cannot read $file"
done
target=$(sed -n 's#^+++ b/\([^[:space:]]*\).*#\1#p' "$patch_file" | head -n 1)
case $target in
    rtl/*) target=$rtl_dir/${target#rtl/} ;;
esac
[ -n "$target" ] && [ -r "$target" ] || fail "the patch names no RTL file that exists"
module=$(basename "$target" .v)

# Work in the real folder, because the patch tool refuses linked paths
rm -rf "$dir"
mkdir -p "$dir"
dir=$(cd "$dir" && pwd -P)
mutant=$dir/${module}_mutant.v
patch --quiet --output="$mutant" "$target" "$patch_file" > "$dir/patch.log" 2>&1 || fail "the patch does not apply, see $dir/patch.log"
if cmp -s "$target" "$mutant"; then
    fail "the patch changes nothing"
fi

# Rename the mutant module so that both can be read together
sed -i "s/^module $module\b/module ${module}_mutant/" "$mutant"
grep -q "^module ${module}_mutant\b" "$mutant" || fail "no module $module in $target"
echo "prove: $name: $target patched by $patch_file, harness $top"

# Write the job, leaving out each model that the harness replaces
# ITC_MACRO_MODELS gives the memory models of a release with other macros.
sources=$(ls "$rtl_dir"/*.v)
for model in ${ITC_MACRO_MODELS:-tb/macros/*.v} tb/cells/*.v; do
    [ -r "$model" ] || fail "cannot read the model $model"
    grep -q "^module $(basename "$model" .v)\b" "$harness" || sources="$sources $model"
done
{
    echo "[tasks]"
    echo "proof"
    echo "cover"
    echo
    echo "[options]"
    echo "proof: mode prove"
    echo "proof: depth $proof_depth"
    echo "cover: mode cover"
    echo "cover: depth $cover_depth"
    echo "multiclock on"
    echo "timeout $seconds"
    echo
    # Cover with the other solver, which reached the walk of mutant 103 in seconds where this one stalled
    echo "[engines]"
    echo "proof: smtbmc yices"
    echo "cover: smtbmc z3"
    echo
    echo "[script]"
    echo "read_slang $(for file in $sources "$mutant" "$harness"; do basename "$file"; done | tr '\n' ' ')--top $top"
    echo "hierarchy -top $top"
    echo "chformal -remove t:\$check a:src=*$top.sv* %d"
    echo "flatten"
    echo "setundef -undriven -anyseq"
    echo "setundef -anyseq"
    echo
    echo "[files]"
    for file in $sources "$mutant" "$harness"; do
        readlink -f "$file"
    done
} > "$dir/$top.sby"

# Run the proof, then the covers that show its assumptions leave the mutant's effect reachable
for task in proof cover; do
    echo "prove: $name: $task, at most $seconds s"
    start=$(date +%s)
    timeout $((seconds + 60)) sby -f -d "$dir/$task" "$dir/$top.sby" "$task" > "$dir/$task.log" 2>&1 || true
    status=$(cat "$dir/$task/status" 2>/dev/null || echo "no status")
    grep -E "summary: (successful|engine_0 .* returned|  failed|  reached|  unreached|counterexample)" "$dir/$task.log" \
        | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: */  /' || true
    if [ "${status%% *}" != "PASS" ]; then
        fail "$task ended as $status after $(( $(date +%s) - start )) s, see $dir/$task.log"
    fi
    echo "prove: $name: $task passed in $(( $(date +%s) - start )) s"
done
echo "prove: $name: equivalent at the ports of $module"
