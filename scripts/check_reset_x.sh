#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh: four-state reset and first-query simulation
# ============================================================================
# Usage: scripts/check_reset_x.sh [DESIGN_ROOT] [PLUSARG...]
#
# DESIGN_ROOT holds the design.json files in place of the checkout (a changed
# copy of rtl/, for example). Exit code 0 is a pass, 1 a failed check, 2 a run
# that could not complete.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design_root=$root
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
    design_root=$(cd "$1" 2> /dev/null && pwd) || design_root=$1
    shift
fi
work=$root/build/resetx
start=$(date +%s)

cannot_run() {
    echo "cannot run: $*"
    echo "RESET_X FAIL"
    exit 2
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || cannot_run "missing $tool"
done
[ -d "$design_root" ] || cannot_run "missing $design_root"
[ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"

design_files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/design.json") || cannot_run "cannot read the file list of design.json"
sources=()
for name in $design_files; do
    [ -f "$design_root/$name" ] || cannot_run "missing $design_root/$name"
    sources+=("$design_root/$name")
done
[ ${#sources[@]} -gt 0 ] || cannot_run "design.json lists no files"

macro_models=("$root"/sim/macros/*.v)
[ -f "${macro_models[0]}" ] || cannot_run "no SRAM models in sim/macros"

case_dir=$root/tests/cases/small_beam
[ -f "$case_dir/case.hex" ] || cannot_run "missing $case_dir"

# The kit model of the one instantiated cell is read as a library file, so
# only that cell is elaborated from it.
cell_model=$(grep -rlE --include='*.v' '^[[:space:]]*module[[:space:]]+ICGx1_ASAP7_75t_R\b' \
    "$FLOW_HOME/platforms/asap7" 2> /dev/null | sort | head -n 1)
[ -n "$cell_model" ] || cannot_run "no Verilog model of ICGx1_ASAP7_75t_R in $FLOW_HOME/platforms/asap7"
echo "cell model: $cell_model"

mkdir -p "$work" || cannot_run "cannot create $work"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

timeout 120 iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" \
    "$root/tb/reset_x_tb.sv" "${sources[@]}" "${macro_models[@]}" -l "$cell_model" \
    > "$work/compile.log" 2>&1
build=$?
[ "$build" -eq 124 ] && cannot_run "iverilog timed out"
[ "$build" -eq 0 ] || cannot_run "iverilog failed (exit $build), see $work/compile.log"

(cd "$root" && timeout 300 vvp -n "$work/reset_x.vvp" "$@" +case_dir="$case_dir") > "$work/run.log" 2>&1
run=$?
grep "^reset_x: " "$work/run.log"
[ "$run" -eq 124 ] && cannot_run "simulation timed out"
[ "$run" -eq 0 ] || cannot_run "vvp ended with exit $run, see $work/run.log"
echo "finished after $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Icarus reports a failed RTL assertion and runs on
assertions=$(grep -c "^ERROR: " "$work/run.log")
grep "^ERROR: " "$work/run.log" | head -n 5

verdict=$(grep "^RESET_X " "$work/run.log" | tail -n 1)
last_line=$(tail -n 1 "$work/run.log")
[ -n "$verdict" ] || cannot_run "no RESET_X line, see $work/run.log"
[ "$verdict" = "$last_line" ] || cannot_run "output after the RESET_X line, see $work/run.log"
echo "$verdict"
case $verdict in
    "RESET_X PASS")
        if [ "$assertions" -ne 0 ]; then
            echo "RESET_X FAIL $assertions RTL assertion failure(s)"
            exit 1
        fi
        exit 0 ;;
    "RESET_X FAIL"*) exit 1 ;;
    *)               cannot_run "unparsed line: $verdict" ;;
esac
