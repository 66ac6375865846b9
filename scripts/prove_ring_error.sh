#!/bin/sh
# Ring error flag proof

set -e
root=$(cd "$(dirname "$0")/.." && pwd)
regs=${1:-$root/rtl/tso_regs.v}
work=$root/build/formal/ring_error
mkdir -p "$work"
echo "prove_ring_error: register RTL $regs"

# Take the RTL of tso_top, with tso_regs from the command line
sources=""
for file in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
    case $file in
        rtl/tso_regs.v) sources="$sources
tso_regs.v $regs" ;;
        *) sources="$sources
$root/$file" ;;
    esac
done

# Cut the datapath off at the register block, which leaves its events and status free
cut="desc_ready s_axis_tready m_axis_tdata m_axis_tkeep m_axis_tlast m_axis_tvalid cfg_enable"
cut="$cut ev_frame_in ev_desc_drop ev_desc_reason ev_parse_drop ev_parse_reason ev_seg_out"
cut="$cut ev_frame_out ev_len_err st_slots st_buf_beats st_in_idle st_out_idle"
cutpoints=""
for wire in $cut; do
    cutpoints="$cutpoints tso_top/w:$wire"
done

cat > "$work/ring_error.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang $(echo "$sources" | sed 's/ .*//' | sed 's|.*/||' | tr '\n' ' ') fakeram_256x64.v fakeram7_64x256.v fakeram7_64x28.v ICGx1_ASAP7_75t_L.v --top tso_top
hierarchy -top tso_top
flatten
cutpoint$cutpoints
expose tso_top/w:rg_ack tso_top/w:rg_err tso_top/w:ring_rst tso_top/w:u_ring_node.response_start
read_verilog -formal -sv ring_error_check.sv
hierarchy -top ring_error_check
prep -top ring_error_check

[files]
$sources
$root/rtl/macros/fakeram_256x64.v
$root/rtl/macros/fakeram7_64x256.v
$root/rtl/macros/fakeram7_64x28.v
$root/tb/models/ICGx1_ASAP7_75t_L.v
$root/scripts/formal/ring_error_check.sv
SBY

# Prove the flag of every response, including those loaded while ring_rst_n is low
cd "$work"
if ! sby -f ring_error.sby; then
    echo "prove_ring_error: FAIL, a response carries another error flag than its access gave, see $work/ring_error"
    exit 1
fi
echo "prove_ring_error: PASS, every response carries the error flag of its access, inside a ring reset too"
