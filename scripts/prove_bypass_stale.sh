#!/bin/sh
# Stale bypass guard proof

set -e
root=$(cd "$(dirname "$0")/.." && pwd)
segmenter=${1:-$root/rtl/tso_segmenter.v}
work=$root/build/formal/bypass_stale
mkdir -p "$work"
echo "prove_bypass_stale: segmenter RTL $segmenter"

# Cut frame_advance to a free signal, which only widens what the registers can see
cat > "$work/bypass_stale.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang tso_segmenter.v tso_hdr_context.v tso_sram_64x256.v tso_sram_64x28.v fakeram7_64x256.v fakeram7_64x28.v tso_clock_gate.v ICGx1_ASAP7_75t_L.v bypass_stale_check.sv --top tso_segmenter
hierarchy -top tso_segmenter
cutpoint tso_segmenter/w:frame_advance
prep -top tso_segmenter

[files]
tso_segmenter.v $segmenter
$root/rtl/tso_hdr_context.v
$root/rtl/tso_sram_64x256.v
$root/rtl/tso_sram_64x28.v
$root/rtl/tso_clock_gate.v
$root/rtl/macros/fakeram7_64x256.v
$root/rtl/macros/fakeram7_64x28.v
$root/tb/models/ICGx1_ASAP7_75t_L.v
$root/scripts/formal/bypass_stale_check.sv
SBY

# Run the proof
cd "$work"
sby -f bypass_stale.sby
echo "prove_bypass_stale: PASS, the guard never reads 0 after a core reset"
