#!/usr/bin/env bash
# Block invariant proof by lemmas
set -euo pipefail

if [ $# -ne 9 ]; then
    echo "usage: prove_invariant.sh NAME HARNESS LEMMAS CLOCK_GATE_MODEL CLOCK_SOURCE STEP_SOURCE SECONDS JOBS DIR" >&2
    exit 2
fi
name=$1
harness=$2
lemmas=$3
gate_model=$4
clock_source=$5
step_source=$6
seconds=$7
jobs=$8
dir=$9
top=$(basename "$harness" .sv)
here=$(cd "$(dirname "$0")" && pwd -P)

# Read the RTL from PROVE_RTL_DIR, for example the sources of a later release
rtl_dir=${PROVE_RTL_DIR:-rtl}

fail() {
    echo "prove: $name: $1: FAIL"
    exit 1
}

for file in "$harness" "$lemmas" "$gate_model" "$clock_source" "$step_source"; do
    [ -r "$file" ] || fail "cannot read $file"
done
ls "$rtl_dir"/*.v > /dev/null 2>&1 || fail "no RTL in $rtl_dir"
rm -rf "$dir"
mkdir -p "$dir"
dir=$(cd "$dir" && pwd -P)

# Read the lemma table: index and name, supports one step earlier, supports in the same step, and method
grep -v '^#' "$lemmas" | awk -F'|' 'NF == 4 { for (field = 2; field <= 4; field++) gsub(/ /, "", $field);
    print $1, ($2 == "" ? "-" : $2), ($3 == "" ? "-" : $3), $4 }' | awk '{ print $1, $2, $3, $4, $5 }' \
    > "$dir/lemmas.txt"
count=$(wc -l < "$dir/lemmas.txt")
[ "$count" -gt 0 ] || fail "no lemma in $lemmas"
awk -v count="$count" '$1 != NR - 1 { exit 1 } END { if (NR != count) exit 1 }' "$dir/lemmas.txt" \
    || fail "the lemmas of $lemmas are not numbered 0 to $((count - 1)) in order"
# Refuse a loop of same-step supports, which would let lemmas prove each other
awk '{ print $1, $1 } $4 != "-" { split($4, support, ",");
    for (k in support) { if (support[k] == $1) exit 1; print support[k], $1 } }' \
    "$dir/lemmas.txt" | tsort > /dev/null 2>&1 || fail "the same-step supports of $lemmas form a loop"
echo "prove: $name: harness $top over the whole block, $count lemmas"
[ "$rtl_dir" = rtl ] || echo "prove: $name: RTL read from $rtl_dir"

# Build the model
# Every lemma becomes two bad states, one for its value now and one for its value one step earlier. A lemma
# is proved by one step of induction that assumes its listed supports, so that each solver run stays small.
sources="$(ls "$rtl_dir"/*.v) $harness"
{
    echo "read_verilog -sv $gate_model $clock_source $step_source"
    echo "read_slang --ignore-assertions $(echo $sources) --top $top"
    echo "hierarchy -top $top"
    echo "flatten"
    echo "proc"
    echo "hierarchy -top $top"
    echo "select -assert-count $count w:g_lemma*now"
    for ((lemma = 0; lemma < count; lemma++)); do
        echo "add -assert g_lemma[$lemma].now"
    done
    for ((lemma = 0; lemma < count; lemma++)); do
        echo "add -assert g_lemma[$lemma].earlier"
    done
    echo "setundef -undriven -anyconst a:anyconst"
    echo "setundef -undriven -anyseq"
    echo "setundef -anyseq"
    echo "rename -witness"
    echo "select t:\$assert"
    echo "write_rtlil -selected $dir/asserts.il"
    echo "select -clear"
    echo "memory_nordff"
    echo "clk2fflogic"
    echo "formalff -setundef -clk2ff -ff2anyinit -hierarchy"
    echo "setundef -undriven -anyseq"
    echo "opt -fast"
    echo "setattr -unset keep"
    echo "delete -output"
    echo "opt -full"
    echo "techmap"
    echo "opt -fast"
    echo "memory_map -formal"
    echo "formalff -clk2ff -ff2anyinit"
    echo "simplemap"
    echo "dffunmap"
    echo "aigmap"
    echo "setundef -anyseq"
    echo "opt_clean"
    echo "stat"
    echo "write_aiger -zinit -ywmap $dir/model.ywa $dir/model.aig"
} > "$dir/model.ys"

echo "prove: $name: building the model"
start=$(date +%s)
yosys -q -l "$dir/model.log" "$dir/model.ys" > /dev/null 2>&1 || fail "model build failed, see $dir/model.log"
echo "prove: $name: model built in $(( $(date +%s) - start )) s"

# Find the bad states of every lemma
python3 "$here/invariant_order.py" "$dir/model.ywa" "$dir/asserts.il" "$count" "$dir/order.json" \
    || fail "the bad states of the model do not match the lemmas"

# Check every lemma from the initial state over the first clock cycles, which the induction steps take for granted
frames=30
echo "prove: $name: checking every lemma from the initial state over $frames steps ($((frames / 2)) clock cycles)"
start=$(date +%s)
python3 "$here/invariant_obligation.py" "$dir/model.aig" "$dir/order.json" base "$dir/base.aig"
timeout $((seconds + 60)) yosys-abc -c "read_aiger $dir/base.aig; bmc3 -F $frames" > "$dir/base.log" 2>&1 || true
rm -f "$dir/base.aig"
if ! grep -q "No output asserted in $frames frames" "$dir/base.log"; then
    output=$(sed -n 's/^Output \([0-9]*\) .* was asserted in frame \([0-9]*\).*/\1 \2/p' "$dir/base.log")
    [ -n "$output" ] || fail "the base case is undecided, see $dir/base.log"
    set -- $output
    lemma=$(awk -v lemma="$1" '$1 == lemma { print $2 }' "$dir/lemmas.txt")
    fail "lemma $1 $lemma fails in step $2 from the initial state"
fi
echo "prove: $name: every lemma holds over the first $frames steps, checked in $(( $(date +%s) - start )) s"

# Prove every lemma
prove_lemma() {
    local index=$1 lemma=$2 earlier=$3 now=$4 method=$5
    [ "$earlier" = "-" ] && earlier=""
    [ "$now" = "-" ] && now=""
    local base=$dir/lemma_$index
    local begin
    begin=$(date +%s)
    python3 "$here/invariant_obligation.py" "$dir/model.aig" "$dir/order.json" lemma "$index" "$earlier" "$now" \
        "$base.aig"

    # Decode-heavy lemmas that hold in every state are proved on decision diagrams, the rest by induction
    local script="read_aiger $base.aig; strash; ind -F 2 -T $seconds"
    local pass="Networks are equivalent"
    if [ "$method" = "state" ]; then
        script="read_aiger $base.aig; strash; comb; cone -O 0; strash; dc2; collapse; strash; dsat"
        pass="UNSATISFIABLE"
    fi
    timeout $((seconds + 60)) yosys-abc -c "$script" > "$base.log" 2>&1 || true
    rm -f "$base.aig"
    local elapsed=$(( $(date +%s) - begin ))
    local result
    if grep -q "$pass" "$base.log"; then
        result=proved
    elif grep -q "Timeout" "$base.log" || [ "$elapsed" -ge "$seconds" ]; then
        result="undecided after the time limit"
    else
        result="failed, a counterexample was found"
    fi
    echo "prove: $name: lemma $index $lemma ($method): $result in $elapsed s"
}
export -f prove_lemma
export dir seconds here name

echo "prove: $name: $count lemmas, $jobs at a time, at most $seconds s each"
start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'prove_lemma "$@"' _ < "$dir/lemmas.txt" | tee "$dir/results.txt"
proved=$(grep -c ": proved in" "$dir/results.txt" || true)
if [ "$proved" -ne "$count" ]; then
    fail "$proved of $count lemmas proved after $(( $(date +%s) - start )) s"
fi
echo "prove: $name: all $count lemmas proved in $(( $(date +%s) - start )) s"
