#!/bin/sh
# Sum FIFO head proof

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SUM_HEAD_WORK:-$root/build/formal/sum_head}

fail() {
    echo "prove_sum_head: FAIL, $*"
    exit 1
}

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"
echo "prove_sum_head: work folder $work"

# Write the proof and a run without the ingress's room check
cat > "$work/sum_head.sby" <<SBY
[tasks]
prove
no_room

[options]
prove: mode prove
no_room: mode bmc
no_room: depth 40

[engines]
prove: abc pdr
no_room: smtbmc yices

[script]
prove: read_slang tso_csum.v sum_head_check.sv --top sum_head_check
no_room: read_slang tso_csum.v sum_head_check.sv --top sum_head_check -G ROOM=0
hierarchy -top sum_head_check
flatten
prep -top sum_head_check
techmap t:\$shiftx t:\$bmux
opt -fast
setundef -undriven -anyseq
setundef -anyseq

[files]
$root/rtl/tso_csum.v
$root/scripts/formal/sum_head_check.sv
SBY

cd "$work" || fail "cannot enter $work"

# Run one task under a 30-minute limit and return its verdict word
run_task() {
    timeout 1800 sby -f sum_head.sby "$1" >"sum_head_$1.log" 2>&1
    status=$?
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "sum_head_$1.log" | tail -n 1)
    [ $status -eq 124 ] && verdict=TIMEOUT
    [ -n "$verdict" ] || verdict=ERROR
    seconds=$(sed -n 's/.*Elapsed clock time \[H:MM:SS (secs)\]: .* (\([0-9]*\)).*/\1/p' "sum_head_$1.log" | tail -n 1)
    echo "prove_sum_head: $1 $verdict in ${seconds:-?} s"
}

# Prove that a frame's second sum never lands on the head entry
run_task prove
[ "$verdict" = PASS ] || fail "the head write proof did not pass ($verdict), see $work/sum_head_prove"

# Require a counterexample when beats come without room
run_task no_room
[ "$verdict" = FAIL ] || fail "no counterexample without the room check ($verdict)"

echo "prove_sum_head: PASS, the second-write term of the sum head never applies, so its mutant is equivalent"
exit 0
