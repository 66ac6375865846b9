# Closing ECO on the routed block

# Read the routed block of the base flow with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]

# Keep the repair to the flow's cells
# The run target sources no stage script, so the list is applied here. Without it the repair of run 014 drove 139 um of wire from an HB1xp67.
set_dont_use $::env(DONT_USE_CELLS)

# Threshold swaps chosen by eco_vt.tcl on the same block, where the round is given them (ECO_VT_FIRST)
# They are made before the parasitics are read, so that the repair below times the swapped cells' nets with their routed wires. Threshold twins share their layout, so the wires stay as they are and the swapped cells are not rerouted. The routed B0 round of run 019, which ran on the threshold round's block, stalled at -14.3 ps without them.
if {[info exists ::env(ECO_VT_FIRST)] && $::env(ECO_VT_FIRST)} {
    set db [ord::get_db]
    set handle [open $::env(RESULTS_DIR)/6_0_eco_vt_swaps.txt]
    set vt_swaps 0
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign $line name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
            utl::error FLW 978 "eco: $name is not a $old in the block"
        }
        $inst swapMaster [$db findMaster $new]
        incr vt_swaps
    }
    close $handle
    utl::info FLW 979 "eco: $vt_swaps threshold swaps made ahead of the repair"
}

# Extracted parasitics of the routed block at each corner
# Sign-off's own extraction, where the round is given it: the flow's extraction read the first round of run 017 40 ps better than sign-off on one path, and sign-off's own SPEF made the flow read what sign-off reads (-20.35 against -20.349 ps). Otherwise the flow's SPEF, one set of extraction rules for both corners.
foreach corner $::env(CORNERS) {
    if {[info exists ::env(ECO_SIGNOFF_SPEF_SLOW)] && $::env(ECO_SIGNOFF_SPEF_SLOW) ne ""} {
        set spef [expr {$corner eq "fast" ? $::env(ECO_SIGNOFF_SPEF_FAST) : $::env(ECO_SIGNOFF_SPEF_SLOW)}]
    } else {
        set spef $::env(RESULTS_DIR)/6_0_base.spef
    }
    log_cmd read_spef -corner $corner $spef
}

# Constraints as sign-off reads them, with the tree built, read after the parasitics
# The constraints place the outside world at the clock's mean arrival (at_mean_arrival), which they measure when they are read: read before the parasitics, they measured it without the clock wires and read the m_axis_tready paths to the u_egress clock gates 8.9 ps better than sign-off did (run 019).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# Record every instance's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# Split the clock drivers whose register clock pins are over the slew threshold at any corner
# The threshold sits below sign-off's 60 ps at TT, because the slow corner's slew is the larger.
set reroute [dict create]
set drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS)} {
        continue
    }
    set clock_net [[sta::sta_to_db_pin $pin] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    foreach driver_pin [$clock_net getITerms] {
        if {[$driver_pin isOutputSignal]} {
            dict set drivers [[$driver_pin getInst] getName] [$driver_pin getInst]
        }
    }
}
set splits 0
dict for {name driver} $drivers {
    set master [$driver getMaster]
    if {![string match ICG* [$master getName]] && ![string match BUF* [$master getName]]} {
        continue
    }
    set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
    set net [[$driver findITerm $output] getNet]
    set sinks {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend sinks [list [lindex [[$pin getInst] getLocation] 0] $pin]
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set copy [odb::dbInst_create $block $master "${name}_eco_split"]
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            dict set reroute [[$pin getNet] getName] [$pin getNet]
        }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_eco_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm $output] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
        set pin [lindex $entry 1]
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $pin disconnect
        $pin connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    dict set reroute [$net getName] $net
    incr splits
}
utl::info FLW 951 "eco: split $splits clock drivers with register clock pins over $::env(ECO_CLOCK_SLEW_PS) ps"

# Routing layers and capacity as the flow's global route set them
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental


# Keep the weakest buffers out of the slew and setup repair
# The repair times each net that it creates or changes as a point (EST-0027, wire load models), so a BUFx2 that it puts on a long wire looks fast. The second closing round of run 014 split such a wire behind a BUFx2 with a second BUFx2 and missed setup by 47.2 ps. An estimate on the global routes is no way out on a routed block: it reads 90 ps worse than the SPEF and stops on nets whose routes it cannot rebuild (RSZ-0074).
set weak_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
set_dont_use $weak_buffers

# Buffer the scan enable nets, with the case analysis lifted for the repair alone
# A small slew margin, since the round times the nets that it changes without their wires (run 017: place20993/A at 334.7 ps against 320)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 3 -verbose
set_case_analysis 0 [get_ports scan_en]

# Put a repeater halfway to the load pins that stay near the slew limit, where asked
# Their slew comes from the wire's resistance, which neither a larger driver nor the slew repair above cures: run 018's first round left net25520, a BUFx16f driving 49 fF of wire, at 327.9 ps at two scan enable buffers, and a BUFx10 net with 70 loads at 324.0 ps at FF.
if {[info exists ::env(ECO_SLEW_REPEAT)] && $::env(ECO_SLEW_REPEAT)} {
    unset_case_analysis [get_ports scan_en]
    set repeat_limit [expr {0.97 * $::env(ECO_MAX_SLEW_PS)}]
    set far_loads [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $repeat_limit} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        dict lappend far_loads [$net getName] $pin
    }
    set dbu [$block getDbUnitsPerMicron]
    set repeaters 0
    dict for {name pins} $far_loads {
        set net [$block findNet $name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            utl::warn FLW 971 "eco: $name has pins over [format %.1f $repeat_limit] ps of slew and no cell driving it"
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $pins]
        set x [expr {($driver_x + $sum_x / double($count)) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / double($count)) / 2.0 / $dbu}]
        incr repeaters
        insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $::env(ECO_REPEATER_CELL) \
            -location [list $x $y] -buffer_name eco_slew_rep_$repeaters -net_name eco_slew_net_$repeaters
        utl::info FLW 972 "eco: eco_slew_rep_$repeaters at ([format %.1f $x], [format %.1f $y]) drives $count pins of $name"
    }
    set_case_analysis 0 [get_ports scan_en]
    utl::info FLW 973 "eco: $repeaters repeaters on nets with load pins over [format %.1f $repeat_limit] ps of slew"
}

# Repair setup, then hold, to small margins
set sequence {}
if {[info exists ::env(ECO_SETUP_SEQUENCE)] && $::env(ECO_SETUP_SEQUENCE) ne ""} {
    set sequence [list -sequence $::env(ECO_SETUP_SEQUENCE)]
}
# The rebuffering move builds each net's tree from its global route, and stops the whole repair (RSZ-0074) on a net whose route reaches too few of its pins: the routed B0 round of run 019 stopped so on u_unpack/net23856 (a route to 1 of 34 pins) and u_egress/_4444_. Such a net and its driver are kept as they stand, and the repair runs again from where it stopped. A dont_touch did not keep the move off u_unpack/net23856, so a net named twice makes the repair run on without buffering; a third stop ends the setup repair where it stands, with a warning, and sign-off judges the block.
set log_name $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set kept {}
set kept_drivers {}
set skip {}
while {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp {*}$skip {*}$sequence -verbose} message]} {
    set net ""
    set pin ""
    if {[file readable $log_name]} {
        set handle [open $log_name]
        foreach line [split [read $handle] "\n"] {
            regexp {\[ERROR RSZ-0074\] .* for pin '([^']+)' and net '([^']+)'} $line -> pin net
        }
        close $handle
    }
    if {$net eq "" || [llength $kept] >= 10} {
        utl::error FLW 975 "eco: setup repair failed: $message"
    }
    if {[lsearch -exact $kept $net] >= 0} {
        if {$skip ne ""} {
            utl::warn FLW 976 "eco: setup repair stopped on $net a third time (RSZ-0074); it ends here"
            report_worst_slack -max
            break
        }
        set skip -skip_buffering
        utl::warn FLW 977 "eco: setup repair stopped on $net again (RSZ-0074); it runs on without buffering"
        continue
    }
    lappend kept $net
    lappend kept_drivers [get_cells [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set_dont_touch [get_nets $net]
    set_dont_touch [lindex $kept_drivers end]
    utl::warn FLW 974 "eco: setup repair stopped on $net, whose global route does not reach its pins (RSZ-0074); the net and its driver are kept as they stand and the repair runs again"
}
if {[llength $kept] > 0} {
    unset_dont_touch [get_nets $kept]
    unset_dont_touch $kept_drivers
}
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize only the new and resized cells: every other cell is locked where it stands
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins were added, resized or moved, so that the router redoes them
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $reroute {
    dict set touched $name $net
}

# Take the wires off every signal net instead, where asked
# The router then redoes the whole block on the incremental global route's guides, as the base flow's detailed route did.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 950 "eco: $changed instances added, resized or moved; wires taken off [dict size $touched] nets"

# Leave the last overflow to the detailed router
# The B0 round's upsizing left the incremental global route with congestion (GRT-0116), which stops the round before the router that can resolve it is tried. The route step stops on any violation it leaves.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# Rename every net that shares its name with a cell
# The flow's clock repeaters and clock gate scan enable buffers were given their output net's name, which a Verilog netlist cannot hold (run 014).
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
utl::info FLW 958 "eco: renamed $renamed nets that shared a cell's name"

# Save the repaired block with its guides, so that every routing attempt starts from it
write_db $::env(RESULTS_DIR)/6_0_eco_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_repaired.sdc
