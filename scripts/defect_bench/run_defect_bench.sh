#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_defect_bench.sh : directed tests of revision C faults
# ------------------------------------------------------------------
# Usage: run_defect_bench.sh [source_root] [work_dir] [test ...]
set -uo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
repo_root=$(cd "$script_dir/../.." && pwd)
source_root=$(cd "${1:-$repo_root}" && pwd) || { echo "defect-bench: FAIL, no source folder ${1:-}"; exit 2; }
work_dir=${2:-$repo_root/build/verification/defect_bench}
shift $(( $# < 2 ? $# : 2 ))
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(adc_reset_first_pulse frame_across_reset write_after_lost_apply write_after_two_lost_applies
    accumulate_twice)
time_limit=${DEFECT_BENCH_TIMEOUT:-150}

fail() {
    echo "defect-bench: FAIL, $*"
    exit 2
}

# ------------------------------------------------------------------
# Tools and kit models
# ------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ]  || fail "PDK_ROOT is not set"

kit_models=(
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_io.v"
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
cell_libraries=(
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "${kit_models[@]}" "${cell_libraries[@]}"; do
    [ -f "$file" ] || fail "missing kit model $file"
done

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

bench=$repo_root/tb/das_defect_tb.sv
[ -f "$bench" ] || fail "missing testbench $bench"
[ -f "$source_root/design.json" ] || fail "no design.json in $source_root"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/design.json") || fail "design.json has no file list"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL"
for index in "${!rtl_files[@]}"; do
    rtl_files[$index]=$source_root/${rtl_files[$index]}
    [ -f "${rtl_files[$index]}" ] || fail "missing RTL file ${rtl_files[$index]}"
done

# ------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------

mkdir -p "$work_dir" || fail "cannot create $work_dir"
rm -f "$work_dir"/*.log "$work_dir/das_defect_tb.vvp"

# Icarus prints a "sorry" for every ifnone path in the cell libraries
library_options=()
for file in "${cell_libraries[@]}"; do
    library_options+=(-l "$file")
done
if ! iverilog -g2012 -DFUNCTIONAL -s das_defect_tb -o "$work_dir/das_defect_tb.vvp" \
        "$bench" "${rtl_files[@]}" "${kit_models[@]}" "${library_options[@]}" \
        > "$work_dir/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work_dir/compile.log" | head -n 20
    fail "iverilog stopped, see $work_dir/compile.log"
fi

# ------------------------------------------------------------------
# Simulate
# ------------------------------------------------------------------

failed=0
for test in "${tests[@]}"; do
    log=$work_dir/$test.log
    start=$(date +%s)
    (cd "$work_dir" && timeout "$time_limit" vvp -n das_defect_tb.vvp "+test=$test") > "$log" 2>&1
    status=$?
    elapsed=$(( $(date +%s) - start ))
    grep -E "^defect-bench: $test: ERROR" "$log" | head -n 6
    grep -E "^defect-bench: $test: " "$log" | grep -v ": ERROR"

    # A failed RTL assertion prints an Icarus ERROR line of its own
    assertions=$(grep -c -i -E "assert|^ERROR: " "$log")
    if [ $status -eq 124 ]; then
        result="FAIL, timed out after $time_limit s"
    elif [ $status -ne 0 ]; then
        tail -n 5 "$log"
        result="FAIL, vvp exited with status $status"
    elif ! grep -q "^defect-bench: $test end of run" "$log"; then
        tail -n 5 "$log"
        result="FAIL, no end-of-run line"
    elif [ "$assertions" -ne 0 ]; then
        grep -i -E -m 5 "assert|^ERROR: " "$log"
        result="FAIL, $assertions assertion messages"
    elif grep -q "^defect-bench: $test PASS" "$log"; then
        result="PASS"
    else
        result=$(grep -o -m 1 "FAIL, [0-9]* errors" "$log" || echo "FAIL, no verdict")
    fi
    [ "$result" = PASS ] || failed=1
    echo "defect-bench: $test $result, ${elapsed} s, log $log"
done

exit $failed
