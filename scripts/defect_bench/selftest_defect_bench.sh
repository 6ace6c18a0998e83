#!/usr/bin/env bash
# ------------------------------------------------------------------
# selftest_defect_bench.sh : directed tests against restored faults
# ------------------------------------------------------------------
# Usage: selftest_defect_bench.sh [work_dir]
set -uo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
repo_root=$(cd "$script_dir/../.." && pwd)
work_dir=${1:-$repo_root/build/verification/defect_bench_selftest}

# Fault, the test that must catch it and the error it must report
cases=(
    "adc_reset_no_hold          adc_reset_first_pulse         pulse 0 missing"
    "spi_frame_unqualified      frame_across_reset            NCO0_HI reads ffff after a frame begun in reset"
    "mem_write_shadow_enables   write_after_lost_apply        MEM_WRITE accepted on channel 0"
    "mem_write_two_lost_applies write_after_two_lost_applies  MEM_WRITE accepted after two core resets cleared applies, channel 0 streaming"
    "acc_arm_count0             accumulate_twice              channel 0: ACC_DONE set at pulse start 1 after the second arm"
    "acc_arm_count1             accumulate_twice              channel 1: ACC_DONE set at pulse start 1 after the second arm"
)

rm -rf "$work_dir"
failed=0
for entry in "${cases[@]}"; do
    read -r fault test reason <<< "$entry"
    patch_file=$repo_root/tests/defects/$fault.patch
    copy=$work_dir/$fault

    # Faulty copy
    mkdir -p "$copy/source"
    cp -r "$repo_root/design.json" "$repo_root/rtl" "$copy/source/"
    if ! patch -s -d "$copy/source" -p1 < "$patch_file"; then
        echo "defect-bench-selftest: $fault FAIL, $patch_file does not apply"
        failed=1
        continue
    fi

    # The run must fail on the test's own check, not on a tool. The
    # reason is looked for in the test's whole log, since the run prints
    # its first errors alone.
    "$script_dir/run_defect_bench.sh" "$copy/source" "$copy/run" "$test" > "$copy/run.log" 2>&1
    status=$?
    test_log=$copy/run/$test.log
    if [ $status -eq 0 ]; then
        echo "defect-bench-selftest: $fault FAIL, $test passed on the faulty copy"
        failed=1
    elif [ $status -eq 1 ] && grep -q "^defect-bench: $test FAIL, [0-9]* errors" "$copy/run.log" \
            && grep -q "^defect-bench: $test: ERROR.*$reason" "$test_log"; then
        grep -m 1 "^defect-bench: $test: ERROR.*$reason" "$test_log"
        echo "defect-bench-selftest: $fault PASS, $test caught it"
    else
        tail -n 10 "$copy/run.log"
        echo "defect-bench-selftest: $fault FAIL, $test failed for another reason"
        failed=1
    fi
done

exit $failed
