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
gap2: read_slang tso_desc_in.v tso_pack.v tso_rot_copy.v tso_csum.v tso_parser.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v bypass_timing_check.sv --top bypass_timing_check -G GAP=2
gap3: read_slang tso_desc_in.v tso_pack.v tso_rot_copy.v tso_csum.v tso_parser.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v bypass_timing_check.sv --top bypass_timing_check -G GAP=3
hierarchy -top bypass_timing_check
flatten
cutpoint bypass_timing_check/w:u_parser.hdr bypass_timing_check/w:pk_rot_data bypass_timing_check/w:pr_rot_data
prep -top bypass_timing_check
techmap t:\$shiftx t:\$bmux
opt -fast
setundef -undriven -anyseq
setundef -anyseq

[files]
$rtl/tso_desc_in.v
$rtl/tso_pack.v
$rtl/tso_rot_copy.v
$rtl/tso_csum.v
$rtl/tso_parser.v
$rtl/tso_clock_gate.v
$root/tb/models/ICGx1_ASAP7_75t_L.v
$formal/bypass_timing_check.sv
SBY

# Write the parser's record guarantees on the same units
# The fields task proves the gated record fields equal to a plain register, so that the cut
# task can take that register and run without the gated clocks. The slot count task frees
# every parser output, which only widens what the descriptor ingress sees.
upstream="tso_desc_in.v tso_pack.v tso_rot_copy.v tso_csum.v tso_parser.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v record_ghost.sv record_upstream_check.sv"
parser_out=""
for wire in pr_busy pr_done pr_drop pr_need_end pr_cut pr_cut_at pr_tp_we pr_tp_slot pr_tp_data \
    pr_rec_we pr_rec_slot pr_rec_data pr_byp_valid pr_byp_slot pr_byp_hdr pr_byp_rec pr_byp_early \
    pr_byp_sums ev_parse_drop ev_parse_reason; do
    parser_out="$parser_out record_upstream_check/w:$wire"
done

cat > "$work/record_upstream.sby" <<SBY
[tasks]
main
credit
fields
cut
cover

[options]
main: mode prove
main: multiclock on
credit: mode prove
credit: depth 2
fields: mode prove
fields: multiclock on
cut: mode prove
cover: mode cover
cover: depth 30
cover: multiclock on

[engines]
main: abc pdr
credit: smtbmc yices
fields: abc pdr
cut: abc pdr
cover: smtbmc yices

[script]
main: read_slang $upstream --top record_upstream_check -G GROUP=0
credit: read_slang $upstream --top record_upstream_check -G GROUP=1
cut: read_slang $upstream --top record_upstream_check -G GROUP=2
cover: read_slang $upstream --top record_upstream_check -G GROUP=3 -G COVERS=1
fields: read_slang $upstream --top record_upstream_check -G GROUP=4
hierarchy -top record_upstream_check
flatten
cutpoint record_upstream_check/w:u_parser.hdr record_upstream_check/w:pk_rot_data record_upstream_check/w:pr_rot_data
credit: cutpoint$parser_out
cut: cutpoint record_upstream_check/w:u_parser.rec_fields record_upstream_check/w:u_parser.rec_a0 record_upstream_check/w:u_parser.rec_k1 record_upstream_check/w:u_parser.rec_k2
prep -top record_upstream_check
techmap t:\$shiftx t:\$bmux
opt -fast
setundef -undriven -anyseq
setundef -anyseq

[files]
$rtl/tso_desc_in.v
$rtl/tso_pack.v
$rtl/tso_rot_copy.v
$rtl/tso_csum.v
$rtl/tso_parser.v
$rtl/tso_clock_gate.v
$root/tb/models/ICGx1_ASAP7_75t_L.v
$formal/record_ghost.sv
$formal/record_upstream_check.sv
SBY

# Write the info FIFO tag lemmas on the checksum unit, with one task for each slot mark
# The cut position and the byte sums are cut, as in the segmenter proof.
tags="tso_csum.v record_ghost.sv info_tag_check.sv"
{
    printf '[tasks]\nbasic\nrange\ncover\n'
    for n in $(seq 0 63); do printf 'slot%s slot\n' $n; done
    printf '\n[options]\nbasic: mode prove\nbasic: depth 2\nrange: mode prove\ncover: mode cover\ncover: depth 12\nslot: mode prove\nslot: depth 1\n'
    printf '\n[engines]\nbasic: smtbmc yices\nrange: abc pdr\ncover: smtbmc yices\nslot: smtbmc yices\n'
    printf '\n[script]\n'
    printf 'basic: read_slang %s --top info_tag_check -G GROUP=0\n' "$tags"
    printf 'range: read_slang %s --top info_tag_check -G GROUP=1\n' "$tags"
    printf 'cover: read_slang %s --top info_tag_check -G GROUP=3 -G COVERS=1\n' "$tags"
    for n in $(seq 0 63); do
        printf 'slot%s: read_slang %s --top info_tag_check -G GROUP=2 -G SLOT=%s\n' $n "$tags" $n
    done
    cat <<SBY
hierarchy -top info_tag_check
flatten
cutpoint info_tag_check/w:u_csum.hit info_tag_check/w:u_csum.s2_high_before info_tag_check/w:u_csum.s2_low_before info_tag_check/w:u_csum.s2_high_after info_tag_check/w:u_csum.s2_low_after
prep -top info_tag_check
techmap t:\$shiftx t:\$bmux
opt -fast
setundef -undriven -anyseq
setundef -anyseq

[files]
$rtl/tso_csum.v
$formal/record_ghost.sv
$formal/info_tag_check.sv
SBY
} > "$work/info_tag.sby"

# Write the segmenter's record lap proof with one header context
# The template, context and issue signals are cut, so any segment can start or discard
# while a frame is held. The stage task proves the gated record stage equal to a plain
# register, which the other tasks take in its place.
lap_files="tso_segmenter.v tso_hdr_context.v tso_sram_64x256.v tso_sram_64x28.v fakeram7_64x256.v fakeram7_64x28.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v record_ghost.sv record_lap_check.sv"
lap_cut=""
for wire in tmpl_rdata tmpl_stage tmpl_written ctx_ready ctx_beat_all ctx_const_all ctx_ip_all ctx_go \
    discard_ok issue_last issue_active pend_space plain_ok gso_ok; do
    lap_cut="$lap_cut record_lap_check/w:u_segmenter.$wire"
done

cat > "$work/record_lap.sby" <<SBY
[tasks]
stage
prove
cover
writes

[options]
stage: mode prove
stage: multiclock on
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 12
writes: mode bmc
writes: depth 12

[engines]
stage: abc pdr
prove: smtbmc yices
cover: smtbmc yices
writes: smtbmc yices

[script]
stage: read_slang $lap_files --top record_lap_check -G STAGE=1
prove: read_slang $lap_files --top record_lap_check
cover: read_slang $lap_files --top record_lap_check -G LEMMAS=0 -G COVERS=1
writes: read_slang $lap_files --top record_lap_check -G LEMMAS=0 -G WRITES=0
hierarchy -top record_lap_check
flatten
cutpoint$lap_cut
prove: cutpoint record_lap_check/w:u_segmenter.rec_stage
cover: cutpoint record_lap_check/w:u_segmenter.rec_stage
writes: cutpoint record_lap_check/w:u_segmenter.rec_stage
prep -top record_lap_check
techmap t:\$shiftx t:\$bmux
opt -fast
setundef -undriven -anyseq
setundef -anyseq

[files]
tso_segmenter.v $segmenter
$rtl/tso_hdr_context.v
$rtl/tso_sram_64x256.v
$rtl/tso_sram_64x28.v
$rtl/macros/fakeram7_64x256.v
$rtl/macros/fakeram7_64x28.v
$rtl/tso_clock_gate.v
$root/tb/models/ICGx1_ASAP7_75t_L.v
$formal/record_ghost.sv
$formal/record_lap_check.sv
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
decides
reach

[options]
decides: mode bmc
decides: depth 8
reach: mode cover
reach: depth 8

[engines]
smtbmc yices

[script]
decides: read_slang tso_segmenter.v tso_hdr_context.v tso_csum.v tso_sram_64x256.v tso_sram_64x28.v fakeram7_64x256.v fakeram7_64x28.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v record_ghost.sv pend_empty_check.sv --top pend_empty_check
reach: read_slang tso_segmenter.v tso_hdr_context.v tso_csum.v tso_sram_64x256.v tso_sram_64x28.v fakeram7_64x256.v fakeram7_64x28.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v record_ghost.sv pend_empty_check.sv --top pend_empty_check -G COVERS=1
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
$formal/record_ghost.sv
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

# Prove the parser's record guarantees: bypass fields, record writes, frame counts, slot count
run_task record_upstream main
[ "$verdict" = PASS ] || fail "the parser's record guarantees did not pass ($verdict), see $work/record_upstream_main"
run_task record_upstream credit
[ "$verdict" = PASS ] || fail "the slot count did not pass ($verdict), see $work/record_upstream_credit"

# Prove the gated record fields equal to their model, then that a frame with a cut shows a GSO record that is not dropped
run_task record_upstream fields
[ "$verdict" = PASS ] || fail "the record fields model did not pass ($verdict), see $work/record_upstream_fields"
run_task record_upstream cut
[ "$verdict" = PASS ] || fail "the fields of a frame with a cut did not pass ($verdict), see $work/record_upstream_cut"

# Reach a cut frame's record, the next frame and a dropped frame, so the guarantees are not vacuous
run_task record_upstream cover
[ "$verdict" = PASS ] || fail "a record case is unreachable ($verdict)"

# Prove the info FIFO bookkeeping and the frame range of its entries
run_task info_tag basic
[ "$verdict" = PASS ] || fail "the info FIFO bookkeeping did not pass ($verdict), see $work/info_tag_basic"
run_task info_tag range
[ "$verdict" = PASS ] || fail "the frame range of the info entries did not pass ($verdict), see $work/info_tag_range"

# Prove for each slot that a cut entry keeps its frame's cut mark
passed=0
for n in $(seq 0 63); do
    timeout 1800 sby -f info_tag.sby slot$n >info_tag_slot$n.log 2>&1
    status=$?
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' info_tag_slot$n.log | tail -n 1)
    [ $status -eq 124 ] && verdict=TIMEOUT
    [ -n "$verdict" ] || verdict=ERROR
    [ "$verdict" = PASS ] || fail "the cut mark of slot $n did not pass ($verdict), see $work/info_tag_slot$n"
    passed=$((passed + 1))
done
echo "prove_pend_empty: info_tag slot0 to slot63 PASS in $passed tasks"

# Reach a cut at the head of the info FIFO behind another entry
run_task info_tag cover
[ "$verdict" = PASS ] || fail "no cut reaches the head of the info FIFO ($verdict)"

# Prove the gated record stage equal to its model, then that a held frame has its own frame's fields
run_task record_lap stage
[ "$verdict" = PASS ] || fail "the record stage model did not pass ($verdict), see $work/record_lap_stage"
run_task record_lap prove
[ "$verdict" = PASS ] || fail "the record lap proof did not pass ($verdict), see $work/record_lap_prove"

# Reach both sources of a frame's fields, and require a counterexample when a slot takes two record writes a frame
run_task record_lap cover
[ "$verdict" = PASS ] || fail "a source of the frame fields is unreachable ($verdict)"
run_task record_lap writes
[ "$verdict" = FAIL ] || fail "no counterexample with two record writes a frame ($verdict)"
grep -m 1 "failed assertion" record_lap_writes.log | sed 's/^.*summary: */prove_pend_empty: two record writes: /'

# Require a start that only the pend_empty guard holds back, under the proved guarantees
# The same-cycle take and start makes the guard decide, and the plain bench case shows a start
# without it sending an earlier frame's checksum.
run_task pend_empty decides
[ "$verdict" = FAIL ] || fail "no start that only the pend_empty guard holds back ($verdict), see $work/pend_empty_decides"
grep -m 1 "failed assertion" pend_empty_decides.log | sed 's/^.*summary: */prove_pend_empty: guard decides: /'

# Reach each kind of start and a start on a cut under the same assumptions, so they are not vacuous
run_task pend_empty reach
[ "$verdict" = PASS ] || fail "a kind of start is unreachable under the assumptions ($verdict)"

echo "prove_pend_empty: PASS, the record guarantees hold and the pend_empty guard decides some plain starts"
exit 0
