#!/usr/bin/env python3
"""B0 change count and frozen A0 structure

Reads the routed A0 database and the block that each step of the B0 round wrote, in order, and checks:
- the logic instances (cells with a signal pin, as scripts/vt_share.tcl sorts them) that the steps
  added, removed, resized, re-thresholded or moved, each counted once over all steps, are at most
  LIMIT percent of the A0 block's logic instances;
- every SRAM macro has the same origin and orientation in A0 and in the last step's block;
- the clock root is the same: the clk pin's shapes, and the trunk from it up to its tap (each cell on
  the chain of single-load nets from the pin, and the first cell whose output fans out), with the same
  names, masters, places, orientations and nets.

Fill, decap and tap cells are neither counted nor compared, since every step removes and places them again.
Prints B0_CHANGES PASS or B0_CHANGES FAIL with the reasons, and exits 1 on a failure or on anything unread.
"""

import argparse
import os
import subprocess
import sys
import tempfile

DUMP_TCL = r"""
set out [open $::env(B0_CHANGES_OUT) w]
if {[catch {read_db $::env(B0_CHANGES_ODB)} message]} {
    puts "B0_CHANGES ERROR read_db: $message"
    exit 1
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } else {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        set kind [expr {$signals ? "logic" : "physical"}]
    }
    puts $out [join [list inst $kind [$inst getName] [$master getName] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]] "\t"]
}

# The clk pin's shapes
set bterm [$block findBTerm clk]
if {$bterm eq "NULL"} {
    puts "B0_CHANGES ERROR no clk pin"
    exit 1
}
foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
        puts $out [join [list pin clk [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
}

# The trunk: follow single-load nets from the pin, and stop after the first cell whose output fans out
set net [$bterm getNet]
set depth 0
while {$net ne "NULL" && $depth < 20} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    puts $out [join [list trunk_net $depth [$net getName] [llength $loads] [$net getSigType]] "\t"]
    if {[llength $loads] != 1} {
        break
    }
    set inst [[lindex $loads 0] getInst]
    puts $out [join [list trunk_cell $depth [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]] "\t"]
    set next "NULL"
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set next [$term getNet]
        }
    }
    set net $next
    incr depth
}
close $out
puts "B0_CHANGES DUMPED"
exit 0
"""


def dump(odb):
    """Run openroad on one database and return its listing"""
    if not os.path.isfile(odb):
        raise RuntimeError(f"cannot read {odb}")
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "dump.tcl")
        out = os.path.join(work, "dump.tsv")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, B0_CHANGES_ODB=odb, B0_CHANGES_OUT=out)
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                env=env, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or "B0_CHANGES DUMPED" not in result.stdout:
            lines = [line for line in (result.stdout + result.stderr).splitlines() if "B0_CHANGES" in line or "ERROR" in line]
            raise RuntimeError(f"openroad could not list {odb}: {'; '.join(lines[-3:]) or 'status ' + str(result.returncode)}")
        listing = {"logic": {}, "macro": {}, "physical": 0, "pin": [], "trunk": []}
        with open(out) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inst":
                    kind, name = fields[1], fields[2]
                    if kind == "physical":
                        listing["physical"] += 1
                    else:
                        listing[kind][name] = tuple(fields[3:7])
                elif fields[0] == "pin":
                    listing["pin"].append(tuple(fields[2:]))
                elif fields[0] in ("trunk_net", "trunk_cell"):
                    listing["trunk"].append(tuple(fields))
                else:
                    raise RuntimeError(f"unparsed line in the listing of {odb}: {line.strip()}")
    return listing


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("a0", help="routed A0 database")
    parser.add_argument("steps", nargs="+", help="the database of each step of the B0 round, in order")
    parser.add_argument("--limit", type=float, default=4.0, help="largest share of changed logic instances, in percent")
    args = parser.parse_args()

    try:
        listings = [dump(args.a0)] + [dump(path) for path in args.steps]
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"B0_CHANGES FAIL {error}")
        return 1

    failures = []
    a0 = listings[0]
    base = len(a0["logic"])
    if base == 0:
        print("B0_CHANGES FAIL the A0 database has no logic instances")
        return 1

    # Every logic instance that any step changed, counted once
    # A step is named by the flow variant folder that holds its database (b0r, b0).
    names = [os.path.basename(os.path.dirname(os.path.abspath(path))) for path in args.steps]
    changed = {}
    for number, (before, after) in enumerate(zip(listings, listings[1:]), start=1):
        kinds = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
        for name in set(before["logic"]) | set(after["logic"]):
            old = before["logic"].get(name)
            new = after["logic"].get(name)
            if old == new:
                continue
            if old is None:
                kind = "added"
            elif new is None:
                kind = "removed"
            elif old[0] != new[0]:
                kind = "resized"
            else:
                kind = "moved"
            kinds[kind] += 1
            changed.setdefault(name, kind)
        print(f"b0_changes: step {number}, {names[number - 1]} ({args.steps[number - 1]}): "
              + ", ".join(f"{count} {kind}" for kind, count in kinds.items())
              + f"; {len(after['logic'])} logic instances")
    share = 100.0 * len(changed) / base
    steps = f"{len(names)} step{'s' if len(names) != 1 else ''}"
    print(f"b0_changes: {len(changed)} logic instances changed over 1 round of {steps} ({', '.join(names)}), "
          f"{share:.2f}% of the A0 block's {base} (limit {args.limit}%)")
    if share > args.limit:
        failures.append(f"{len(changed)} changed logic instances are {share:.2f}% of {base}, over {args.limit}%")

    # Macros and the clock root, A0 against the last step
    last = listings[-1]
    if set(a0["macro"]) != set(last["macro"]):
        failures.append("the SRAM macros differ in name between A0 and the last step")
    moved_macros = [name for name in a0["macro"] if name in last["macro"] and a0["macro"][name] != last["macro"][name]]
    for name in moved_macros:
        failures.append(f"macro {name} at {a0['macro'][name]} in A0 and {last['macro'][name]} after the round")
    print(f"b0_changes: {len(a0['macro'])} SRAM macros compared by master, origin and orientation, {len(moved_macros)} differ")
    if not a0["pin"]:
        failures.append("the clk pin has no shapes in A0")
    if sorted(a0["pin"]) != sorted(last["pin"]):
        failures.append("the clk pin's shapes differ between A0 and the last step")
    trunk_cells = [entry for entry in a0["trunk"] if entry[0] == "trunk_cell"]
    if not trunk_cells:
        failures.append("no clock trunk cell found behind the clk pin in A0")
    if a0["trunk"] != last["trunk"]:
        differences = [f"{old} / {new}" for old, new in zip(a0["trunk"], last["trunk"]) if old != new]
        if len(a0["trunk"]) != len(last["trunk"]):
            differences.append(f"{len(a0['trunk'])} trunk entries in A0, {len(last['trunk'])} after the round")
        failures.append("the clock trunk differs: " + "; ".join(differences[:3]))
    print(f"b0_changes: clk pin with {len(a0['pin'])} shapes and a trunk of {len(trunk_cells)} cells "
          f"({', '.join(entry[2] for entry in trunk_cells)}) compared")

    if failures:
        for failure in failures:
            print(f"B0_CHANGES FAIL {failure}")
        return 1
    print("B0_CHANGES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
