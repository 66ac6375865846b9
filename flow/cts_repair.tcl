# Timing repair on the built tree

set block [ord::get_db_block]
set db [ord::get_db]

# Read the constraints again with the tree built
# The port delays count from the mean clock arrival at the registers, which exists only now, and the SDC then propagates the clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Order the scan chains by clock driver
source [file join [file dirname [info script]] scan_restitch.tcl]

set dbu [$block getDefUnits]
set se_master [$db findMaster BUFx4f_ASAP7_75t_L]
set group_limit 8
set group_span [expr {20 * $dbu}]

# Collect the clock gates' scan enable pins by net
set se_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend se_pins [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}

# Split a group at its median across its longer side until it is small and compact
proc split_se_group {points limit span} {
    set by_x [lsort -integer -index 0 $points]
    set by_y [lsort -integer -index 1 $points]
    set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
    set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
    if {[llength $points] <= $limit && $width + $height <= $span} {
        return [list $points]
    }
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_se_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_se_group [lrange $sorted $half end] $limit $span]]
}

# Drive each compact group of clone pins from a buffer of its own
# The clones of one gate spread over up to 140 um of one scan enable net. The placement estimate read 270 ps at the farthest clone where the extracted net gave 537 ps (run 013), so repair_design never saw these nets. A buffer next to each group keeps the long wire off the clone pins, and the repair below then sees only the wire to the buffers.
set added 0
set buffered_nets 0
dict for {net_name points} $se_pins {
    set groups [split_se_group $points $group_limit $group_span]
    if {[llength $groups] < 2} {
        continue
    }
    set net [$block findNet $net_name]
    incr buffered_nets
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach point $group {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set name "${net_name}_gate_se_$index"
        set buffer [odb::dbInst_create $block $se_master "${name}_buf"]
        $buffer setLocation [expr {$x - [$se_master getWidth] / 2}] [expr {$y - [$se_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $group_net
        foreach point $group {
            set pin [lindex $point 2]
            $pin disconnect
            $pin connect $group_net
        }
        incr index
        incr added
    }
}
utl::info FLW 937 "scan_enable_buffers: $added buffers on $buffered_nets clock gate scan enable nets"

# Buffer the scan enable nets of the clock gate clones
# The clones join their gate's scan enable net, which placement buffered for the gate alone, and the functional SDC holds scan_en at 0, so the stock repair skips those nets (556 ps of slew against 320 ps in run 009). The case analysis is lifted for this repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# Connect the supply pins of the tree and repair buffers
global_connect
