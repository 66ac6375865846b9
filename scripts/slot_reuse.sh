#!/usr/bin/env bash
# Slot reuse check

set -u -o pipefail

project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${SLOT_REUSE_WORK:-$project_root/build/slot_reuse}
seconds=120

fail() {
    echo "SLOT_REUSE FAIL $*"
    exit 1
}

cd "$project_root" || fail "no project root at $project_root"
for name in slot_reuse late_record; do
    [ -f tests/cases/$name.hex ] || fail "tests/cases/$name.hex is missing, run make cases"
done

# Build the testbench
source "$project_root/scripts/bench_build.sh"
build_bench "$work" slot_reuse

# Reuse slot 0 after a record written as its frame retires, then after one written later
failed=""
for name in slot_reuse late_record; do
    echo "slot_reuse: running +test=$name"
    timeout "$seconds" "$work/obj/bench" +test=$name +period_ns=$period_ns >"$work/$name.log" 2>&1
    status=$?
    grep -E '^tso_tb: (traffic|end of case)' "$work/$name.log" | tail -n 2
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/$name.log" | head -n 1)
    if [ $status -eq 124 ]; then
        verdict="BENCH FAIL the run timed out after $seconds s"
    elif [ -z "$verdict" ]; then
        verdict="BENCH FAIL the run printed no verdict, log $work/$name.log"
    elif [ $status -ne 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        verdict="BENCH FAIL the run ended with status $status"
    fi
    echo "slot_reuse: $name ${verdict#BENCH }"
    [ "$verdict" = "BENCH PASS" ] || failed="$failed $name (${verdict#BENCH FAIL })"
done

[ -z "$failed" ] || fail "${failed# }"
echo "SLOT_REUSE PASS"
