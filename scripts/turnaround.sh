#!/usr/bin/env bash
# Segment turnaround check

set -u -o pipefail

project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
bound=10
work=$project_root/build/turnaround
seconds=120

usage() {
    echo "usage: $0 [--bound CYCLES] [--work DIR] [--timeout SECONDS]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --bound) bound=${2:-}; shift 2 || usage ;;
        --work) work=${2:-}; shift 2 || usage ;;
        --timeout) seconds=${2:-}; shift 2 || usage ;;
        *) usage ;;
    esac
done
[[ $bound =~ ^[0-9]+$ ]] || usage

fail() {
    echo "TURNAROUND FAIL $*"
    exit 1
}

cd "$project_root" || fail "no project root at $project_root"

# Build the testbench
source "$project_root/scripts/bench_build.sh"
[ -f tests/cases/turnaround.hex ] || fail "tests/cases/turnaround.hex is missing (make cases writes it)"
build_bench "$work" turnaround

# Run the turnaround case
# The run is limited in time because a hung design would otherwise stop make signoff.
echo "turnaround: running +test=turnaround at $period_ns ns"
start=$SECONDS
timeout "$seconds" "$work/obj/bench" +test=turnaround +period_ns=$period_ns >"$work/run.log" 2>&1
status=$?
echo "turnaround: run ended with status $status after $((SECONDS - start)) s, log $work/run.log"
[ $status -eq 124 ] && fail "the run timed out after $seconds s"
grep '^tso_tb: turnaround' "$work/run.log"

# Read the measurement
summary=$(grep -E '^tso_tb: turnaround: [0-9]+ segments checked' "$work/run.log" | tail -n 1)
[ -n "$summary" ] || fail "the run printed no turnaround measurement"
if [[ ! $summary =~ ^tso_tb:\ turnaround:\ ([0-9]+)\ segments\ checked,\ ([0-9]+)\ skipped.*worst\ (-?[0-9]+)\ cycles\ \(frame\ ([0-9]+)\ segment\ ([0-9]+)\) ]]; then
    fail "unparsed summary line: $summary"
fi
checked=${BASH_REMATCH[1]}
skipped=${BASH_REMATCH[2]}
worst=${BASH_REMATCH[3]}
where="frame ${BASH_REMATCH[4]} segment ${BASH_REMATCH[5]}"
[ "$checked" -gt 0 ] || fail "no segment was measured ($skipped skipped)"

# Judge every measured segment against the bound
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | head -n 1)
echo "turnaround: $checked segments measured, $skipped skipped, worst $worst cycles ($where), bound $bound"
echo "turnaround: testbench verdict: ${verdict:-none}"
if [ "$worst" -gt "$bound" ]; then
    fail "worst turnaround $worst cycles ($where) is over $bound"
fi

# Refuse a run that stopped for another fault, because its measurement may be cut short, and one
# whose verdict names other timing checks beside the turnaround
if [ "$verdict" != "BENCH PASS" ] \
    && ! grep -qE '^BENCH FAIL [0-9]+ segments over the turnaround limit of [0-9]+ cycles \(cycle' <<<"$verdict"; then
    fail "the testbench run failed: ${verdict:-no verdict line}"
fi
[ $status -eq 0 ] || fail "the testbench exited with status $status"
echo "TURNAROUND PASS worst $worst cycles ($where) of $checked segments, bound $bound"
