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
[ -f tests/cases/slot_reuse.hex ] || fail "tests/cases/slot_reuse.hex is missing, run make cases"

# Build the testbench
source "$project_root/scripts/bench_build.sh"
build_bench "$work" slot_reuse

# Send 64 frames and then reuse slot 0 on an idle engine
echo "slot_reuse: running +test=slot_reuse"
timeout "$seconds" "$work/obj/bench" +test=slot_reuse +period_ns=$period_ns >"$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the run timed out after $seconds s"
grep -E '^tso_tb: (traffic|end of case)' "$work/run.log" | tail -n 2
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | head -n 1)
[ -n "$verdict" ] || fail "the run printed no verdict, log $work/run.log"
[ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] || fail "${verdict#BENCH FAIL }"
echo "SLOT_REUSE PASS"
