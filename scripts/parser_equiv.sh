#!/bin/sh
# Sequential equivalence of the parser against its source at an earlier commit
#
# Usage: scripts/parser_equiv.sh REVISION [PARSER_FILE]
#
# Compares rtl/tso_parser.v at REVISION with PARSER_FILE (the working tree's parser by default) in
# two ways, and passes if either proves them equal:
# 1. Yosys's equivalence flow matches the two netlists' registers and wires by name (equiv_make),
#    proves each match by SAT over one cycle (equiv_simple) and then by induction over the
#    matched registers (equiv_induct). It passes only when equiv_status reports every match
#    proven. This suits a change that keeps the registers and regroups the logic between them.
# 2. Otherwise, a miter of the two, both starting from all-zero registers, goes to ABC's dprove,
#    which asks whether any input sequence makes an output differ. It passes only on "Networks are
#    equivalent"; a difference, an undecided proof or a time-out fails.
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

[ $# -ge 1 ] || fail "usage: scripts/parser_equiv.sh REVISION [PARSER_FILE]"
revision=$1
new=${2:-$root/rtl/tso_parser.v}
for tool in git yosys yosys-abc timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$new" ] || fail "no parser at $new"
mkdir -p "$work" || fail "cannot make $work"

git -C "$root" show "$revision:rtl/tso_parser.v" > "$work/old.v" 2>/dev/null || fail "no rtl/tso_parser.v at $revision"
sed -i 's/^module tso_parser (/module tso_parser_old (/' "$work/old.v"
grep -q '^module tso_parser_old (' "$work/old.v" || fail "cannot rename the parser at $revision"

cat > "$work/gate.v" <<'EOF'
// Clock gate model for the equivalence check: the clock passes ungated
module tso_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);
  assign gclk = clk;
endmodule
EOF

cat > "$work/equiv.ys" <<EOF
read_verilog -sv $work/old.v
read_verilog -sv $new
read_verilog -sv $work/gate.v
hierarchy -check
proc
flatten
opt_clean
async2sync
equiv_make tso_parser_old tso_parser equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert
EOF

if timeout "$limit" yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 \
    && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
    echo "parser_equiv: PASS, the parser equals its source at $revision ($(grep -m1 'Of those cells' "$work/equiv.log" | sed 's/^ *//'), by name-matched induction)"
    exit 0
fi
echo "parser_equiv: the name-matched induction did not prove every match ($work/equiv.log), trying dprove"

cat > "$work/miter.ys" <<EOF
read_verilog -sv $work/old.v
read_verilog -sv $new
read_verilog -sv $work/gate.v
hierarchy -check
proc
flatten
opt -fast
miter -equiv -flatten tso_parser_old tso_parser miter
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
EOF

yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || fail "yosys could not build the miter ($work/miter.log)"
(cd "$work" && timeout "$limit" yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove -v" > "$work/dprove.log" 2>&1)
status=$?
[ $status -eq 124 ] && fail "dprove timed out after $limit s ($work/dprove.log)"
[ $status -eq 0 ] || fail "dprove stopped with status $status ($work/dprove.log)"
if grep -q "Networks are equivalent" "$work/dprove.log"; then
    echo "parser_equiv: PASS, the parser equals its source at $revision ($(grep 'Networks are equivalent' "$work/dprove.log"))"
    exit 0
fi
if grep -q "Networks are not equivalent" "$work/dprove.log"; then
    fail "the parser differs from its source at $revision ($(grep 'asserted in frame' "$work/dprove.log" | head -1))"
fi
fail "dprove did not decide ($work/dprove.log)"
