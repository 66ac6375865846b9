#!/bin/sh
# Plain checksum start proof

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
segmenter=${1:-$root/rtl/tso_segmenter.v}
work=${PEND_EMPTY_WORK:-$root/build/formal/pend_empty}
rtl=$root/rtl
formal=$root/scripts/formal

fail() {
    echo "prove_pend_empty: FAIL, $*"
    exit 1
}

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$segmenter" ] || fail "no segmenter RTL at $segmenter"
mkdir -p "$work" || fail "cannot make $work"
echo "prove_pend_empty: segmenter RTL $segmenter, work folder $work"

# Write the guarantee of the descriptor ingress, realigner, checksum unit and parser
# The header bytes are cut to free signals, which only widens what the parser can decide.
cat > "$work/bypass_timing.sby" <<SBY
[tasks]
gap2
gap3

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
gap2: read_slang tso_desc_in.v tso_pack.v tso_csum.v tso_parser.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v bypass_timing_check.sv --top bypass_timing_check -G GAP=2
gap3: read_slang tso_desc_in.v tso_pack.v tso_csum.v tso_parser.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v bypass_timing_check.sv --top bypass_timing_check -G GAP=3
hierarchy -top bypass_timing_check
flatten
cutpoint bypass_timing_check/w:u_parser.hdr bypass_timing_check/w:pk_rot_data
prep -top bypass_timing_check
techmap t:\$shiftx t:\$bmux
opt -fast
setundef -undriven -anyseq
setundef -anyseq

[files]
$rtl/tso_desc_in.v
$rtl/tso_pack.v
$rtl/tso_csum.v
$rtl/tso_parser.v
$rtl/tso_clock_gate.v
$root/tb/models/ICGx1_ASAP7_75t_L.v
$formal/bypass_timing_check.sv
SBY

# Write the segmenter proof with one header context, as tso_top builds it
# The cut signals are data, the template and record macros, the header context and the issue
# length, so the segmenter sees any values there; that only widens its behaviour.
cut=""
for wire in u_csum.hit cs_info_end cs_sum u_segmenter.tmpl_rdata u_segmenter.rec_rdata \
    u_segmenter.tmpl_stage u_segmenter.rec_stage u_segmenter.tmpl_written u_segmenter.rec_lap \
    u_segmenter.ctx_ready u_segmenter.ctx_beat_all u_segmenter.ctx_const_all u_segmenter.ctx_ip_all \
    u_segmenter.ctx_go u_segmenter.discard_ok u_segmenter.issue_last; do
    cut="$cut pend_empty_check/w:$wire"
done

cat > "$work/pend_empty.sby" <<SBY
[tasks]
prove
reach
early_bypass
no_record

[options]
prove: mode prove
prove: depth 2
reach: mode cover
reach: depth 8
early_bypass: mode bmc
early_bypass: depth 12
no_record: mode bmc
no_record: depth 12

[engines]
smtbmc yices

[script]
prove: read_slang tso_segmenter.v tso_hdr_context.v tso_csum.v tso_sram_64x256.v tso_sram_64x28.v fakeram7_64x256.v fakeram7_64x28.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v pend_empty_check.sv --top pend_empty_check
reach: read_slang tso_segmenter.v tso_hdr_context.v tso_csum.v tso_sram_64x256.v tso_sram_64x28.v fakeram7_64x256.v fakeram7_64x28.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v pend_empty_check.sv --top pend_empty_check -G LEMMAS=0 -G COVERS=1
early_bypass: read_slang tso_segmenter.v tso_hdr_context.v tso_csum.v tso_sram_64x256.v tso_sram_64x28.v fakeram7_64x256.v fakeram7_64x28.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v pend_empty_check.sv --top pend_empty_check -G GAP=1 -G LEMMAS=0
no_record: read_slang tso_segmenter.v tso_hdr_context.v tso_csum.v tso_sram_64x256.v tso_sram_64x28.v fakeram7_64x256.v fakeram7_64x28.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v pend_empty_check.sv --top pend_empty_check -G RECORD=0 -G LEMMAS=0
hierarchy -top pend_empty_check
flatten
cutpoint$cut
prep -top pend_empty_check
techmap t:\$shiftx t:\$bmux
opt -fast
setundef -undriven -anyseq
setundef -anyseq

[files]
tso_segmenter.v $segmenter
$rtl/tso_hdr_context.v
$rtl/tso_csum.v
$rtl/tso_sram_64x256.v
$rtl/tso_sram_64x28.v
$rtl/macros/fakeram7_64x256.v
$rtl/macros/fakeram7_64x28.v
$rtl/tso_clock_gate.v
$root/tb/models/ICGx1_ASAP7_75t_L.v
$formal/pend_empty_check.sv
SBY

cd "$work" || fail "cannot enter $work"

# Run one task under a 30-minute limit and return its verdict word
run_task() {
    timeout 1800 sby -f "$1.sby" "$2" >"$1_$2.log" 2>&1
    status=$?
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$1_$2.log" | tail -n 1)
    [ $status -eq 124 ] && verdict=TIMEOUT
    [ -n "$verdict" ] || verdict=ERROR
    seconds=$(sed -n 's/.*Elapsed clock time \[H:MM:SS (secs)\]: .* (\([0-9]*\)).*/\1/p' "$1_$2.log" | tail -n 1)
    echo "prove_pend_empty: $1 $2 $verdict in ${seconds:-?} s"
}

# Prove that the bypass comes two edges after a frame end at the earliest
run_task bypass_timing gap2
[ "$verdict" = PASS ] || fail "the upstream guarantee did not pass ($verdict), see $work/bypass_timing_gap2"

# Require a counterexample for three edges, so the guarantee is not vacuous
run_task bypass_timing gap3
[ "$verdict" = FAIL ] || fail "no counterexample for a bypass three edges after a frame end ($verdict)"

# Prove the guarded state unreachable under the guarantee, by induction over two steps
run_task pend_empty prove
[ "$verdict" = PASS ] || fail "the segmenter proof did not pass ($verdict), see $work/pend_empty_prove"

# Reach each kind of start under the same assumptions, so the proof is not vacuous
run_task pend_empty reach
[ "$verdict" = PASS ] || fail "a kind of start is unreachable under the assumptions ($verdict)"

# Require counterexamples with the bypass one edge earlier and without the record assumption
run_task pend_empty early_bypass
[ "$verdict" = FAIL ] || fail "no counterexample with the bypass one edge early ($verdict)"
grep -m 1 "failed assertion" pend_empty_early_bypass.log | sed 's/^.*summary: */prove_pend_empty: early bypass: /'
run_task pend_empty no_record
[ "$verdict" = FAIL ] || fail "no counterexample without the record assumption ($verdict)"
grep -m 1 "failed assertion" pend_empty_no_record.log | sed 's/^.*summary: */prove_pend_empty: no record assumption: /'

# The record assumption is not yet a guarantee of the RTL
fail "the chain holds only while a frame with a cut has a GSO record that is not dropped, which no step proves yet, so the mutant stays open"
