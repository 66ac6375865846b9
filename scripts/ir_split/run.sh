#!/bin/sh
# Grid trials and the split of the worst drop by where it is lost (runs/015-second-closing-round.rst)
# Each trial rebuilds the grid on a clock-tree database and analyzes it with the flow's analyze_power_grid, the kit's resistances and the instance powers of a sign-off run, mapped onto the clock-tree database's cells.
# IR_CTS_ODB is that clock-tree database, IR_FINAL_ODB the routed database of the same run, IR_POWER_TSV the sign-off's power/instances.tsv for it, and IR_WORK the work folder.
# The trials t0 (the grid of run 013), t1 to t4 (grid variants) and final (flow/pdn.tcl) each write STEM.NET.voltage.csv, STEM.NET.current.csv and STEM.NET.sp, which split.py reads.
# Feed points: sources.txt holds run 013's (427 on VDD, 434 on VSS), sources_t4.txt those of signoff/tso.toml (448 and 455, with the three added M7 pairs), sources_dense.txt a trial with twice as many.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$(dirname "$here")")
cts=${IR_CTS_ODB:-$root/build/flow/results/asap7/tso/r013/4_cts.odb}
final=${IR_FINAL_ODB:-$root/build/flow/results/asap7/tso/r013/6_final.odb}
export IR_POWER_TSV=${IR_POWER_TSV:-$root/build/signoff/tso/power/instances.tsv}
work=${IR_WORK:-$root/build/ir_split}
mkdir -p "$work"
cp "$here"/*.tcl "$here"/*.py "$here"/sources*.txt "$work"/
cp "$root/flow/pdn.tcl" "$work/pdn.tcl"
cd "$work"

# Dump instances and build the power files
echo "dumping instances"
DB=$cts OUT=cts_insts.tsv openroad -no_splash -threads 2 -exit dump_insts.tcl > dump_cts.log 2>&1
DB=$final OUT=final_insts.tsv openroad -no_splash -threads 2 -exit dump_insts.tcl > dump_final.log 2>&1
python3 powers.py

# Run one trial: stem, grid script, power file, feed points
trial() {
    echo "trial $1: $2, $3, $4"
    TRIAL_SPICE=1 TRIAL_WRITE=1 TRIAL_DB=$cts TRIAL_PDN=$2 TRIAL_STEM=$1 TRIAL_POWER=$3 TRIAL_SOURCES=$4 \
        openroad -no_splash -threads 1 -exit trial.tcl > $1.log 2>&1
    grep -E '^(GRID|POWER|SOURCES)|Worstcase IR drop' $1.log
}
trial t0 pdn_current.tcl power_a0.tsv sources.txt
trial t1 pdn_t1.tcl power_a0.tsv sources.txt
trial t2 pdn_t2.tcl power_a0.tsv sources.txt
trial t3 pdn_t2.tcl power_a0.tsv sources_dense.txt
trial t4 pdn_t4.tcl power_a0.tsv sources_t4.txt
trial final pdn.tcl power_a0.tsv sources_t4.txt

# Rerun the best grid at B0 power and with the sign-off's present feed points
TRIAL_KEEP_GRID=1 TRIAL_DB=t4.odb TRIAL_PDN=none TRIAL_STEM=t4b0 TRIAL_POWER=power_b0.tsv TRIAL_SOURCES=sources_t4.txt \
    openroad -no_splash -threads 1 -exit trial.tcl > t4b0.log 2>&1
TRIAL_KEEP_GRID=1 TRIAL_DB=t4.odb TRIAL_PDN=none TRIAL_STEM=t4u TRIAL_POWER=power_a0.tsv TRIAL_SOURCES=sources.txt \
    openroad -no_splash -threads 1 -exit trial.tcl > t4u.log 2>&1

# Split the worst drops
for net in VDD VSS; do
    python3 split.py t0 $net sources.txt > split_t0_$net.txt
    python3 split.py t4 $net sources_t4.txt > split_t4_$net.txt
done
echo "done"
