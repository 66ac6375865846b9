#!/usr/bin/env bash
# Clock tree check at every corner and mode

set -u -o pipefail

project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
results=${FLOW_RESULTS:-$project_root/build/flow/results/asap7/tso/base}
odb=""
declare -A spef=()
corners="SS TT FF"
modes="func shift"
work=$project_root/build/clock_tree
dump=""
seconds=1800

usage() {
    cat >&2 <<EOF
usage: $0 [--odb FILE] [--spef FILE | --spef CORNER=FILE]... [--corners "SS TT FF"] [--modes "func shift"]
          [--max-insertion PS] [--max-skew PS] [--max-slew PS] [--clock-layer LAYER] [--wire-rc FILE.tcl] [--dump FILE] [--work DIR] [--timeout SECONDS]
With no --odb, the routed database and its SPEF are read from $results.
Without a SPEF, clock wires are estimated with the platform's figures, or on LAYER with --clock-layer,
as the flow estimates them while it builds the tree, or with the wire figures that FILE.tcl sets
(the flow's flow/wire_rc.tcl); such figures only compare trees before routing.
--dump writes each sink's latency to FILE.CORNER-MODE.
EOF
    exit 2
}

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --odb) odb=$2 ;;
        --spef)
            if [[ $2 =~ ^(SS|TT|FF)=(.+)$ ]]; then
                spef[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
            else
                spef[all]=$2
            fi ;;
        --corners) corners=$2 ;;
        --modes) modes=$2 ;;
        --max-insertion) export CLOCK_TREE_MAX_INSERTION=$2 ;;
        --max-skew) export CLOCK_TREE_MAX_SKEW=$2 ;;
        --max-slew) export CLOCK_TREE_MAX_SLEW=$2 ;;
        --clock-layer) export CLOCK_TREE_CLOCK_LAYER=$2 ;;
        --wire-rc) export CLOCK_TREE_WIRE_RC=$(realpath -m "$2") ;;
        --dump) dump=$2 ;;
        --work) work=$2 ;;
        --timeout) seconds=$2 ;;
        *) usage ;;
    esac
    shift 2
done

# Default to the routed database and its extracted parasitics
if [ -z "$odb" ]; then
    odb=$results/6_final.odb
    [ ${#spef[@]} -gt 0 ] || spef[all]=$results/6_final.spef
fi

command -v openroad >/dev/null || { echo "CLOCK_TREE FAIL openroad is not installed"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "CLOCK_TREE FAIL FLOW_HOME is not set"; exit 1; }
mkdir -p "$work" || { echo "CLOCK_TREE FAIL cannot make $work"; exit 1; }

# Run one session for each corner and mode
failed=0
rows=()
total_start=$SECONDS
for corner in $corners; do
    for mode in $modes; do
        log=$work/$corner-$mode.log
        corner_spef=${spef[$corner]:-${spef[all]:-}}
        echo "clock_tree: $corner $mode: session started, log $log"
        start=$SECONDS
        CLOCK_TREE_CORNER=$corner CLOCK_TREE_MODE=$mode CLOCK_TREE_ODB=$odb CLOCK_TREE_SPEF=$corner_spef CLOCK_TREE_DUMP=${dump:+$dump.$corner-$mode} \
            timeout "$seconds" openroad -exit -no_init -threads 4 "$project_root/scripts/clock_tree.tcl" 2>&1 \
            | tee "$log" | grep --line-buffered -E '^(clock_tree:|CLOCK_TREE|corner |[A-Z][A-Z] +(func|shift) |    )'
        status=${PIPESTATUS[0]}
        if [ $status -eq 124 ]; then
            echo "CLOCK_TREE FAIL $corner $mode: session timed out after $seconds s"
        fi

        # Fail a session whose SPEF the timer could not read in full
        # A net that shares its name with a cell loses its parasitics in OpenSTA's SPEF reader with only a warning (STA-1652), which made the flow's routed block of run 014 read 71 ps less insertion than it has.
        spef_warnings=$(grep -cE '^\[WARNING STA-[0-9]+\] .*\.spef line ' "$log")
        if [ "$spef_warnings" -gt 0 ]; then
            echo "CLOCK_TREE FAIL $corner $mode: $spef_warnings warnings from the SPEF reader, first: $(grep -m 1 -E '^\[WARNING STA-[0-9]+\] .*\.spef line ' "$log")"
            status=1
        fi

        # Count a session as passed only with a pass line and exit status 0
        if [ $status -ne 0 ] || ! grep -q "^CLOCK_TREE $corner $mode PASS$" "$log"; then
            failed=$((failed + 1))
            grep -qE "^CLOCK_TREE (ERROR )?$corner $mode" "$log" \
                || echo "CLOCK_TREE FAIL $corner $mode: the session ended with status $status and no verdict"
        fi
        while IFS= read -r row; do
            rows+=("$row")
        done < <(grep -E "^$corner +$mode " "$log")
        echo "clock_tree: $corner $mode: session ended with status $status after $((SECONDS - start)) s"
    done
done

# Summarize every corner, mode and clock
echo
grep -h -m 1 '^corner ' "$work"/*.log 2>/dev/null | head -n 1
for row in "${rows[@]}"; do
    echo "$row"
done
echo "clock_tree: $(( ${#rows[@]} )) rows from $(wc -w <<<"$corners") corners and $(wc -w <<<"$modes") modes in $((SECONDS - total_start)) s"
if [ $failed -gt 0 ]; then
    echo "CLOCK_TREE FAIL $failed of the sessions failed"
    exit 1
fi
echo "CLOCK_TREE PASS"
