#!/usr/bin/env bash
# Four-state reset simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/scan/four_state
rtl=$root/rtl
plusargs=()
started=$SECONDS

# Read the options
while [ $# -gt 0 ]; do
    case $1 in
        --no-reset)
            plusargs+=(+no_reset)
            ;;
        --work)
            work=$(realpath -m "$2")
            shift
            ;;
        --rtl)
            rtl=$(realpath -m "$2")
            shift
            ;;
        *)
            echo "four_state: FAIL, unknown option $1 (use --no-reset, --rtl DIR or --work DIR)"
            exit 1
            ;;
    esac
    shift
done

say() {
    echo "four_state [$((SECONDS - started)) s] $*"
}

# Check the tools
for tool in iverilog vvp; do
    if ! command -v $tool >/dev/null; then
        say "FAIL: $tool is not installed"
        exit 1
    fi
done
mkdir -p "$work"

# Compile the RTL with the clock-gate and macro models
sources=("$rtl"/*.v "$rtl"/macros/*.v "$root"/tb/models/*.v)
say "compiling ${#sources[@]} files from $rtl with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
        "$root/tb/four_state_tb.sv" "${sources[@]}" >"$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    say "FAIL: iverilog could not compile the design"
    exit 1
fi

# Simulate
# The verdict is read from the log, because vvp may exit with 0 after $fatal.
say "simulating ${plusargs[*]:-with both resets}"
timeout 600 vvp -n "$work/four_state.vvp" "${plusargs[@]}" 2>&1 | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
    say "FAIL: the simulation ran past 600 s"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^four_state_tb: PASS' "$work/simulation.log" \
        || grep -q '^four_state_tb: \(FAIL\|ERROR\)' "$work/simulation.log"; then
    say "FAIL: unknown control outputs after reset, or the simulation did not finish (exit $status)"
    exit 1
fi
say "PASS"
