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

# Check tools and inputs
for tool in verilator jq; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
rtl_files=$(jq -r '.files[]' design.json) || fail "design.json has no file list"
bench_files=$(jq -r '.bench.files[]' design.json) || fail "design.json has no bench file list"
bench_top=$(jq -r '.bench.top' design.json)
period_ns=$(jq -r '.clocks[0].period_ns' design.json)
models=$(ls rtl/macros/*.v tb/models/*.v 2>/dev/null)
[ -n "$models" ] || fail "no macro or cell models in rtl/macros or tb/models"

# Build the testbench
mkdir -p "$work" || fail "cannot make $work"
echo "ring_reset_window: building $bench_top with Verilator in $work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j 4 --Mdir "$work/obj" --top-module "$bench_top" -o bench \
    $models $rtl_files $bench_files >"$work/build.log" 2>&1 \
    || fail "Verilator build failed, see $work/build.log"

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
