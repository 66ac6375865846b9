#!/usr/bin/env bash
# Ring reset window check

set -u -o pipefail

project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=$project_root/build/ring_reset_window
seconds=300

fail() {
    echo "RING_RESET_WINDOW FAIL $*"
    exit 1
}

cd "$project_root" || fail "no project root at $project_root"

# Build the testbench
source "$project_root/scripts/bench_build.sh"
build_bench "$work" ring_reset_window

# Sweep the ring reset over every edge and phase of an access
# The run is limited in time because a hung design would otherwise stop make signoff.
echo "ring_reset_window: running +test=ring_reset_window"
timeout "$seconds" "$work/obj/bench" +test=ring_reset_window +period_ns=$period_ns >"$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the run timed out after $seconds s"
grep -E '^tso_tb: ring_reset_window' "$work/run.log" | tail -n 8
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | head -n 1)
[ -n "$verdict" ] || fail "the run printed no verdict, log $work/run.log"
[ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] || fail "${verdict#BENCH FAIL }"
echo "RING_RESET_WINDOW PASS"
