#!/bin/sh
# Sequential equivalence of the parser, with its copy of the rotated beat, against an earlier commit
#
# Usage: scripts/parser_equiv.sh REVISION [RTL_DIR]
#
# Compares rtl/tso_rot_copy.v and rtl/tso_parser.v at REVISION with those in RTL_DIR (the working
# tree's rtl/ by default), each pair wired as in tso_top: the copy's inputs are the packer's next
# values of the rotated beat, and the outputs are the parser's. The copy's outputs to the parser may
# differ between the two, so the check reads each copy's port list and wires one of the two forms
# that the project has had: the beat's end and last flag (rot_end, rot_last), or the byte count,
# end flag and early header write enables (rot_have, rot_ended, rot_hdr0_we). Another form fails.
# It passes if any method proves the two equal, tried in this order:
# 1. Yosys's equivalence flow matches the two netlists' registers and wires by name (equiv_make),
#    proves each match by SAT over one cycle (equiv_simple) and then by induction over the
#    matched registers (equiv_induct). It passes only when equiv_status reports every match
#    proven. This suits a change that keeps the registers and regroups the logic between them.
# 2. For a copy of the first form against one of the second, induction over stated relations:
#    the registers that both sides have by name are tied equal, the rest are related by
#    scripts/formal/parser_relations.v, and scripts/parser_step.py writes the checks. Yosys's sat
#    proves that from any state in the relations every output is equal and the next state is in
#    them again (one cycle, every register cut), and that the all-zero state is in them (one
#    cycle of the uncut netlist); a third call must find a state that meets the relations, so
#    that they are not contradictory. It passes only when all three do as said.
# 3. Otherwise, a miter of the two, both starting from all-zero registers, goes to ABC, first to
#    dprove and, if that does not decide, to pdr: each asks whether any input sequence makes an
#    output differ. It passes only on "Networks are equivalent" (dprove) or "Property proved"
#    (pdr); a difference, an undecided proof or a time-out fails.
# Like the miter, methods 2 and 3 state equality from the all-zero state of both sides.
# A missing tool fails. The parser's header clock gates are modelled as passing the clock, since
# every gated header byte reloads its own value when not written.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${PARSER_EQUIV_WORK:-$root/build/parser_equiv}
limit=${PARSER_EQUIV_SECONDS:-1800}

fail() {
    echo "parser_equiv: FAIL, $*"
    exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/parser_equiv.sh REVISION [RTL_DIR]"
revision=$1
new_dir=${2:-$root/rtl}
for tool in git yosys yosys-abc timeout python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in tso_rot_copy.v tso_parser.v; do
    [ -f "$new_dir/$file" ] || fail "no $file in $new_dir"
done
mkdir -p "$work" || fail "cannot make $work"

# Old sources, renamed
for file in tso_rot_copy tso_parser; do
    git -C "$root" show "$revision:rtl/$file.v" > "$work/${file}_old.v" 2>/dev/null || fail "no rtl/$file.v at $revision"
    sed -i "s/^module $file (/module ${file}_old (/" "$work/${file}_old.v"
    grep -q "^module ${file}_old (" "$work/${file}_old.v" || fail "cannot rename $file at $revision"
done
cp "$new_dir/tso_rot_copy.v" "$new_dir/tso_parser.v" "$work/" || fail "cannot copy the sources in $new_dir"

# The copy's form of outputs: "end" (rot_end, rot_last) or "have" (rot_have, rot_ended, rot_hdr0_we)
copy_form() {
    if grep -q "output reg  *\[7:0\] *rot_end," "$1" && grep -q "output reg  *rot_last" "$1"; then
        echo end
    elif grep -q "output reg  *\[7:0\] *rot_have," "$1" && grep -q "output reg  *rot_ended," "$1" \
        && grep -q "output reg  *\[31:12\] *rot_hdr0_we" "$1"; then
        echo have
    else
        return 1
    fi
}

# A group of the copy and the parser, wired as in tso_top
# $1: the copy's form; $2: the suffix of the module names; $3: the group's name
write_group() {
    if [ "$1" = end ]; then
        copy_wires="wire [7:0] rot_end; wire rot_last;"
        copy_links=".rot_end(rot_end), .rot_last(rot_last)"
        copy_inputs=""
        parser_links=".pk_rot_end(rot_end), .pk_rot_last(rot_last)"
    else
        copy_wires="wire [7:0] rot_have; wire rot_ended; wire [31:12] rot_hdr0_we;"
        copy_links=".rot_have(rot_have), .rot_ended(rot_ended), .rot_hdr0_we(rot_hdr0_we)"
        copy_inputs=".fs_valid(fs_valid),"
        parser_links=".pk_rot_have(rot_have), .pk_rot_ended(rot_ended), .pk_rot_hdr0_we(rot_hdr0_we)"
    fi
    cat <<GROUP
module $3 (
    input wire clk, input wire core_rst, input wire scan_en,
    input wire fs_valid, input wire [5:0] fs_slot, input wire fs_gso, input wire fs_v6, input wire [16:0] fs_len,
    input wire [15:0] fs_gso_size, input wire fs_needs_csum, input wire [15:0] fs_csum_start,
    input wire [15:0] fs_csum_offset,
    input wire rot_load, input wire [255:0] rot_data_next, input wire [31:0] rot_mask_next,
    input wire [7:0] rot_off_next, input wire [7:0] rot_end_next, input wire rot_last_next,
    output wire pr_busy, output wire pr_done, output wire pr_drop, output wire pr_cut, output wire [16:0] pr_cut_at,
    output wire [7:0] pr_need_end, output wire pr_tp_we, output wire [5:0] pr_tp_slot, output wire [1023:0] pr_tp_data,
    output wire pr_rec_we, output wire [5:0] pr_rec_slot, output wire [83:0] pr_rec_data, output wire pr_byp_valid,
    output wire [5:0] pr_byp_slot, output wire [1023:0] pr_byp_hdr, output wire [83:0] pr_byp_rec,
    output wire pr_byp_early, output wire pr_byp_sums, output wire [3:0] pr_byp_l4_code, output wire [6:0] pr_byp_l3,
    output wire [6:0] pr_byp_l4, output wire [7:0] pr_byp_h, output wire pr_sums_next, output wire ev_parse_drop,
    output wire [3:0] ev_parse_reason
);
    wire rot_valid;
    wire [255:0] rot_data;
    wire [31:0] rot_mask;
    wire [7:0] rot_off;
    $copy_wires
    tso_rot_copy$2 u_copy (.clk(clk), .core_rst(core_rst), $copy_inputs .rot_load(rot_load),
        .rot_data_next(rot_data_next), .rot_mask_next(rot_mask_next), .rot_off_next(rot_off_next),
        .rot_end_next(rot_end_next), .rot_last_next(rot_last_next), .rot_valid(rot_valid), .rot_data(rot_data),
        .rot_mask(rot_mask), .rot_off(rot_off), $copy_links);
    tso_parser$2 u_parser (.clk(clk), .core_rst(core_rst), .scan_en(scan_en), .fs_valid(fs_valid), .fs_slot(fs_slot),
        .fs_gso(fs_gso), .fs_v6(fs_v6), .fs_len(fs_len), .fs_gso_size(fs_gso_size), .fs_needs_csum(fs_needs_csum),
        .fs_csum_start(fs_csum_start), .fs_csum_offset(fs_csum_offset), .pk_rot_valid(rot_valid),
        .pk_rot_data(rot_data), .pk_rot_mask(rot_mask), .pk_rot_off(rot_off), $parser_links,
        .pr_busy(pr_busy), .pr_done(pr_done), .pr_drop(pr_drop), .pr_cut(pr_cut), .pr_cut_at(pr_cut_at),
        .pr_need_end(pr_need_end), .pr_tp_we(pr_tp_we), .pr_tp_slot(pr_tp_slot), .pr_tp_data(pr_tp_data),
        .pr_rec_we(pr_rec_we), .pr_rec_slot(pr_rec_slot), .pr_rec_data(pr_rec_data), .pr_byp_valid(pr_byp_valid),
        .pr_byp_slot(pr_byp_slot), .pr_byp_hdr(pr_byp_hdr), .pr_byp_rec(pr_byp_rec), .pr_byp_early(pr_byp_early),
        .pr_byp_sums(pr_byp_sums), .pr_byp_l4_code(pr_byp_l4_code), .pr_byp_l3(pr_byp_l3), .pr_byp_l4(pr_byp_l4),
        .pr_byp_h(pr_byp_h), .pr_sums_next(pr_sums_next), .ev_parse_drop(ev_parse_drop),
        .ev_parse_reason(ev_parse_reason));
endmodule
GROUP
}

old_form=$(copy_form "$work/tso_rot_copy_old.v") || fail "the copy of the rotated beat at $revision has neither known form of outputs"
new_form=$(copy_form "$work/tso_rot_copy.v") || fail "the copy of the rotated beat in $new_dir has neither known form of outputs"
write_group $old_form _old group_old > "$work/group_old.v"
write_group $new_form "" group_new > "$work/group_new.v"

cat > "$work/gate.v" <<'GATE'
// Clock gate model for the equivalence check: the clock passes ungated
module tso_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);
  assign gclk = clk;
endmodule
GATE

reads=""
for file in tso_rot_copy_old.v tso_parser_old.v tso_rot_copy.v tso_parser.v gate.v group_old.v group_new.v; do
    reads="${reads}read_verilog -sv $work/$file
"
done

cat > "$work/equiv.ys" <<YOSYS
${reads}hierarchy -check
proc
flatten
opt_clean
async2sync
equiv_make group_old group_new equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
YOSYS

if timeout "$limit" yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 \
    && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
    echo "parser_equiv: PASS, the copy and parser equal their source at $revision ($(grep -m1 'Of those cells' "$work/equiv.log" | sed 's/^ *//'), by name-matched induction)"
    exit 0
fi
echo "parser_equiv: the name-matched induction did not prove every match ($work/equiv.log)"

# Induction over stated relations, for a copy of the first form against one of the second
relational() {
    python3 "$root/scripts/parser_step.py" top "$work" || return 1
    cat > "$work/pre.ys" <<YOSYS
${reads}read_verilog -sv -formal $work/proof_top.v
hierarchy -check -top proof_top
proc
flatten
opt_clean
write_rtlil $work/pre.il
YOSYS
    timeout "$limit" yosys -q -l "$work/pre.log" "$work/pre.ys" > /dev/null 2>&1 || { echo "parser_equiv: yosys could not flatten the groups ($work/pre.log)"; return 1; }
    python3 "$root/scripts/parser_step.py" cut "$work" || return 1
    for check in step base vacuity; do
        case $check in
            step) netlist=step.il; cut="setundef -undriven -anyseq; opt -fast"; command="sat -prove-asserts -set-assumes -verify" ;;
            base) netlist=base.il; cut=""; command="sat -seq 1 -set-init-zero -prove-asserts -verify" ;;
            vacuity) netlist=step.il; cut="setundef -undriven -anyseq; opt -fast"; command="sat -set-assumes" ;;
        esac
        cat > "$work/$check.ys" <<YOSYS
read_rtlil $work/$netlist
read_verilog -sv -formal $root/scripts/formal/parser_relations.v
hierarchy -top proof_top
proc
flatten
chformal -lower
opt_clean
$cut
$command
YOSYS
        timeout "$limit" yosys -q -l "$work/$check.log" "$work/$check.ys" > /dev/null 2>&1
        status=$?
        [ $status -eq 124 ] && { echo "parser_equiv: the $check check timed out after $limit s"; return 1; }
        case $check in
            step|base)
                if [ $status -ne 0 ] || ! grep -q "SAT proof finished - no model found: SUCCESS!" "$work/$check.log"; then
                    echo "parser_equiv: the $check check failed ($work/$check.log)"
                    return 1
                fi ;;
            vacuity)
                if [ $status -ne 0 ] || ! grep -q "SAT solving finished - model found" "$work/$check.log"; then
                    echo "parser_equiv: the relations admit no state ($work/$check.log)"
                    return 1
                fi ;;
        esac
    done
}
if [ "$old_form" = end ] && [ "$new_form" = have ]; then
    if relational; then
        echo "parser_equiv: PASS, the copy and parser equal their source at $revision (induction over the stated relations: step, all-zero base and a state that meets them)"
        exit 0
    fi
    echo "parser_equiv: the induction over the stated relations did not pass, trying dprove"
else
    echo "parser_equiv: no stated relations between these forms of the copy, trying dprove"
fi

cat > "$work/miter.ys" <<YOSYS
${reads}hierarchy -check
proc
flatten
opt -fast
miter -equiv -flatten group_old group_new miter
hierarchy -top miter
opt
memory_map
techmap
opt -fast
dffunmap
aigmap
opt_clean
setundef -zero -init
write_aiger $work/miter.aig
YOSYS

yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || fail "yosys could not build the miter ($work/miter.log)"
(cd "$work" && timeout "$limit" yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove -v" > "$work/dprove.log" 2>&1)
status=$?
if [ $status -eq 124 ]; then
    echo "parser_equiv: dprove timed out after $limit s ($work/dprove.log), trying pdr"
elif [ $status -ne 0 ]; then
    fail "dprove stopped with status $status ($work/dprove.log)"
elif grep -q "Networks are equivalent" "$work/dprove.log"; then
    echo "parser_equiv: PASS, the copy and parser equal their source at $revision ($(grep 'Networks are equivalent' "$work/dprove.log"))"
    exit 0
elif grep -q "Networks are not equivalent" "$work/dprove.log"; then
    fail "the copy and parser differ from their source at $revision ($(grep 'asserted in frame' "$work/dprove.log" | head -1))"
else
    echo "parser_equiv: dprove did not decide ($work/dprove.log), trying pdr"
fi

(cd "$work" && timeout "$limit" yosys-abc -c "read_aiger $work/miter.aig; print_stats; pdr -v" > "$work/pdr.log" 2>&1)
status=$?
[ $status -eq 124 ] && fail "pdr timed out after $limit s ($work/pdr.log)"
[ $status -eq 0 ] || fail "pdr stopped with status $status ($work/pdr.log)"
if grep -q "Property proved" "$work/pdr.log"; then
    echo "parser_equiv: PASS, the copy and parser equal their source at $revision (pdr: $(grep 'Property proved' "$work/pdr.log" | head -1))"
    exit 0
fi
if grep -q "asserted in frame" "$work/pdr.log"; then
    fail "the copy and parser differ from their source at $revision ($(grep 'asserted in frame' "$work/pdr.log" | head -1))"
fi
fail "pdr did not decide ($work/pdr.log)"
