#!/usr/bin/env bash
# ============================================================================
# prove_mutants.sh: formal equivalence of RTL mutants and the design
# ============================================================================
# Usage: scripts/prove_mutants.sh [BUILD_DIR] [MUTANT_FILE]
#
# BUILD_DIR defaults to $FORMAL_BUILD, else build/formal. MUTANT_FILE defaults
# to formal/mutants.toml. FORMAL_JOBS proofs run at once (2). Exit code 0
# means every mutant was proved, 1 a failed or undecided proof, 2 a run that
# could not complete.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-${FORMAL_BUILD:-$root/build/formal}}
mutant_file=${2:-$root/formal/mutants.toml}
jobs=${FORMAL_JOBS:-2}
proof_seconds=900

cannot_run() {
    echo "cannot run: $*"
    exit 2
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

for tool in yosys yosys-abc sby python3 timeout; do
    command -v "$tool" > /dev/null || cannot_run "missing $tool"
done
for file in design.json formal/build_miter.py formal/make_mutants.py formal/reset_environment.sv \
            formal/kit_cells.v; do
    [ -f "$root/$file" ] || cannot_run "missing $root/$file"
done
[ -f "$mutant_file" ] || cannot_run "missing $mutant_file"

macro_models=("$root"/sim/macros/*.v)
[ -f "${macro_models[0]}" ] || cannot_run "no SRAM models in sim/macros"

design_files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/design.json") || cannot_run "cannot read the file list of design.json"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json") \
    || cannot_run "cannot read the top of design.json"

mkdir -p "$build" || cannot_run "cannot create $build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------

rm -rf "$build/mutants" "$build/mutants.txt" "$build"/original.*
python3 "$root/formal/make_mutants.py" "$mutant_file" "$build/mutants" > "$build/mutants.txt"
status=$?
if [ "$status" -ne 0 ]; then
    cat "$build/mutants.txt"
    exit 2
fi
names=$(cut -d' ' -f1 "$build/mutants.txt")
[ -n "$names" ] || cannot_run "$mutant_file lists no mutant"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The SRAM models and the clock gate cell are read as black boxes. The miter
# turns the clock gates into flop enables and shares the SRAM read data.
read_netlist() {
    local design_root=$1
    local output=$2
    local sources=()
    local name
    for name in $design_files; do
        sources+=("$design_root/$name")
    done
    yosys -q -l "${output%.json}.log" -p "
        read_verilog -lib ${macro_models[*]} $root/formal/kit_cells.v
        read_slang --top $top --single-unit --ignore-assertions ${sources[*]}
        hierarchy -top $top
        proc
        flatten
        memory
        opt_clean
        write_json $output" > /dev/null 2>&1
}

read_netlist "$root" "$build/original.json" || cannot_run "yosys failed on the RTL, see $build/original.log"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# One miter for each mutant, proved by signal correspondence and then PDR.
# The two copies start from one arbitrary power-up state, both resets low.
# The fast correspondence engine runs first, because it shrinks most miters
# to one copy in seconds. It leaves some miters almost whole, and the older
# engine then completes them.
prove() {
    local name=$1
    local work=$build/$name
    local start
    start=$(date +%s)
    rm -rf "$work"
    mkdir -p "$work"

    if ! read_netlist "$build/mutants/$name" "$work/mutant.json"; then
        echo "error yosys, see $work/mutant.log" > "$work/result"
        return
    fi

    if ! python3 "$root/formal/build_miter.py" --gold "$build/original.json" --gate "$work/mutant.json" \
            --top "$top" --output "$work/miter.json" --tick clk=core_tick --tick ring_clk=ring_tick \
            --connect rst_n --connect ring_rst_n --differs "$build/mutants/$name/differs.json" \
            > "$work/miter.log" 2>&1; then
        echo "error miter, see $work/miter.log" > "$work/result"
        return
    fi

    cat > "$work/proof.sby" << EOF
[options]
mode prove
timeout $proof_seconds

[engines]
abc &get; &scorr; &put; scorr; pdr

[script]
read_slang --top reset_environment reset_environment.sv
read_json miter.json
hierarchy -top miter
prep -top miter

[files]
$root/formal/reset_environment.sv
$work/miter.json
EOF

    (cd "$work" && timeout $((proof_seconds + 300)) sby -f proof.sby > sby.log 2>&1)
    local sby_status=$?
    local verdict
    verdict=$(awk '{print $1; exit}' "$work/proof/status" 2> /dev/null)
    local seconds=$(( $(date +%s) - start ))
    case "$sby_status:$verdict" in
        0:PASS) echo "proved $seconds" > "$work/result" ;;
        *:FAIL) echo "failed $seconds" > "$work/result" ;;
        *:TIMEOUT|*:UNKNOWN|124:*) echo "undecided $seconds" > "$work/result" ;;
        *) echo "error sby exit $sby_status, see $work/sby.log" > "$work/result" ;;
    esac
}

for name in $names; do
    prove "$name" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
done
wait

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

failed=0
broken=0
verdicts=()
for name in $names; do
    result=$(cat "$build/$name/result" 2> /dev/null || echo "error no result")
    read -r outcome detail <<< "$result"
    case $outcome in
        proved)
            echo "$name: proved in $detail s"
            verdicts+=("PROVED $name") ;;
        failed)
            echo "$name: counterexample after $detail s, trace in $build/$name/proof"
            verdicts+=("FAILED $name")
            failed=1 ;;
        undecided)
            echo "$name: undecided after $detail s, see $build/$name/sby.log"
            verdicts+=("UNDECIDED $name")
            failed=1 ;;
        *)
            echo "$name: cannot run, $detail"
            verdicts+=("UNDECIDED $name")
            broken=1 ;;
    esac
done
printf '%s\n' "${verdicts[@]}"

[ "$broken" -eq 0 ] || exit 2
[ "$failed" -eq 0 ] || exit 1
exit 0
