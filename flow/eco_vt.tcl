# Closing threshold swaps on the routed block

# Read the routed block with sign-off's own extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Read sign-off's parasitics at each corner
# The second round's repair read u_pack/rot_q[148] to the u_fields_gate clone's enable 40 ps better than sign-off did, because the slew buffer that it had put on that path was timed without a wire (EST-0027). With sign-off's extraction of the routed block, the round reads what sign-off reads (run 017).
foreach corner $::env(CORNERS) {
    set spef [expr {$corner eq "fast" ? $::env(ECO_SIGNOFF_SPEF_FAST) : $::env(ECO_SIGNOFF_SPEF_SLOW)}]
    log_cmd read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# Record every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Open the global router's incremental mode, whose callbacks every master swap reaches
# Without it, repair_timing's first swap stopped on a signal 11 in GlobalRouter::addDirtyNet. With it, the swapped cells' nets lost their routed wires, so this session only chooses the swaps, and eco_vt_apply.tcl makes them on the routed block as it was read (run 017).
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Swap thresholds on the setup misses
# A threshold twin has the same layout, so the routed wires stay as they are and the round needs no new route.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp -verbose

# Give the drivers of pins near the slew limit their fastest threshold
set slew_limit [expr {0.95 * $::env(ECO_MAX_SLEW_PS)}]
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
}
set slew_swaps 0
dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        continue
    }
    $inst swapMaster $twin
    incr slew_swaps
}
utl::info FLW 961 "eco_vt: [dict size $drivers] drivers of pins over [format %.0f $slew_limit] ps of slew, $slew_swaps swapped to SLVT"

# Check that only thresholds changed, and list the swaps
set handle [open $::env(RESULTS_DIR)/6_0_eco_vt_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        utl::error FLW 962 "eco_vt: $name was added"
    }
    lassign [dict get $before $name] master x y
    set now [[$inst getMaster] getName]
    if {[list $x $y] ne [$inst getLocation]} {
        utl::error FLW 963 "eco_vt: $name moved"
    }
    if {$now ne $master} {
        regsub {_ASAP7_75t_(L|SL|R)$} $master {} old_base
        regsub {_ASAP7_75t_(L|SL|R)$} $now {} new_base
        if {$old_base ne $new_base} {
            utl::error FLW 964 "eco_vt: $name changed from $master to $now, not to a threshold twin"
        }
        puts $handle [list $name $master $now]
        incr swaps
    }
}
close $handle
if {[dict size $before] != [llength [$block getInsts]]} {
    utl::error FLW 965 "eco_vt: the instance count changed"
}
utl::info FLW 960 "eco_vt: $swaps instances to swap to another threshold, none added or moved"
report_worst_slack -max
report_worst_slack -min
