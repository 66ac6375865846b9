#!/bin/sh
# Plain checksum start proof

set -e
root=$(cd "$(dirname "$0")/.." && pwd)
segmenter=${1:-$root/rtl/tso_segmenter.v}
work=$root/build/formal/pend_empty
mkdir -p "$work"
echo "prove_pend_empty: segmenter RTL $segmenter"

# Expose the start decision, then drive the FIFO heads and the bypass from the checker
probes="common_ok discard kind_plain credit_ok pend_empty frame_have frame_gso frame_drop frame_ncsum"
exposed=""
for wire in $probes; do
    exposed="$exposed tso_segmenter/w:$wire"
done

cat > "$work/pend_empty.sby" <<SBY
[tasks]
parser_timing
early_bypass

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang tso_segmenter.v tso_hdr_context.v tso_sram_64x256.v tso_sram_64x28.v fakeram7_64x256.v fakeram7_64x28.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v --top tso_segmenter
hierarchy -top tso_segmenter
flatten
expose$exposed
parser_timing: read_verilog -formal -sv pend_empty_check.sv
early_bypass: read_verilog -formal -sv pend_empty_check.sv
parser_timing: chparam -set BYPASS_GAP 2 pend_empty_check
early_bypass: chparam -set BYPASS_GAP 1 pend_empty_check
hierarchy -top pend_empty_check
prep -top pend_empty_check

[files]
tso_segmenter.v $segmenter
$root/rtl/tso_hdr_context.v
$root/rtl/tso_sram_64x256.v
$root/rtl/tso_sram_64x28.v
$root/rtl/tso_clock_gate.v
$root/rtl/macros/fakeram7_64x256.v
$root/rtl/macros/fakeram7_64x28.v
$root/tb/models/ICGx1_ASAP7_75t_L.v
$root/scripts/formal/pend_empty_check.sv
SBY

# Prove the guard redundant with the parser's bypass two edges after the previous frame end
cd "$work"
# The engine is stopped after 30 minutes, and an undecided proof fails.
if ! timeout 1800 sby -f pend_empty.sby parser_timing; then
    echo "prove_pend_empty: FAIL, the proof did not pass within 30 minutes (undecided or counterexample), see $work/pend_empty_parser_timing"
    exit 1
fi
echo "prove_pend_empty: PASS, a plain frame with NEEDS_CSUM never meets a payload sum of an older segment"

# Let the bypass come one edge earlier, which must break the proof with a counterexample
sby -f pend_empty.sby early_bypass || true
if ! grep -q "engine_0 (abc pdr) returned FAIL" pend_empty_early_bypass/logfile.txt; then
    echo "prove_pend_empty: FAIL, no counterexample with the bypass one edge early"
    exit 1
fi
echo "prove_pend_empty: the early bypass check fails as expected, see $work/pend_empty_early_bypass"
