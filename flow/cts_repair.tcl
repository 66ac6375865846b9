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

# Split a group at its median across its longer side until it is small and compact
proc split_pin_group {points limit span} {
    set by_x [lsort -integer -index 0 $points]
    set by_y [lsort -integer -index 1 $points]
    set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
    set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
    if {[llength $points] <= $limit && $width + $height <= $span} {
        return [list $points]
    }
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pin_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_pin_group [lrange $sorted $half end] $limit $span]]
}

# Drive each compact group of one clock gate pin from a buffer of its own, net by net
# The clones of one gate spread over up to 140 um of the gate's net, which placement buffered for the gate alone. A buffer next to each group keeps the long wire off the clone pins, and the repair below then sees only the wire to the buffers.
proc buffer_gate_pins {terminal pattern master suffix group_limit group_span} {
    upvar 1 block block
    set pins [dict create]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set pin [$inst findITerm $terminal]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend pins [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
    }
    set added 0
    set buffered_nets 0
    dict for {net_name points} $pins {
        set groups [split_pin_group $points $group_limit $group_span]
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
            set name "${net_name}_${suffix}_$index"
            set buffer [odb::dbInst_create $block $master "${name}_buf"]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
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
    return [list $added $buffered_nets]
}

# Buffer the clock gates' scan enable pins
# The placement estimate read 270 ps at the farthest clone where the extracted net gave 537 ps (run 013), so repair_design never saw these nets.
lassign [buffer_gate_pins SE * [$db findMaster BUFx4f_ASAP7_75t_L] gate_se 8 [expr {20 * $dbu}]] added buffered_nets
utl::info FLW 937 "scan_enable_buffers: $added buffers on $buffered_nets clock gate scan enable nets"

# Buffer the egress gates' enable pins
# m_axis_tready reaches each egress entry's enable (take or core_rst) and its 9 slice gates, whose clones spread over the egress. Repair strung five buffers in series on one such net (run 020). The clones stand one to each 25 um tile, so a group spans up to 40 um, where the scan enable's 20 um left two or three pins to a buffer.
lassign [buffer_gate_pins ENA u_egress/* [$db findMaster BUFx6f_ASAP7_75t_SL] gate_ena 8 [expr {40 * $dbu}]] added buffered_nets
utl::info FLW 939 "enable_buffers: $added buffers on $buffered_nets egress clock gate enable nets"

# Stand the MAC ready input's buffer at its pin
# Placement drew the port's buffer 76 um in from the east edge to its loads, so the port's external driver took that wire (42 ps and 63 ps of slew at SS). At the pin, the buffer drives the wire instead.
set ready_port [$block findBTerm m_axis_tready]
set ready_loads [[$ready_port getNet] getITerms]
if {[llength $ready_loads] != 1} {
    utl::error FLW 912 "cts_repair: m_axis_tready drives [llength $ready_loads] pins, where its buffer alone was expected"
}
set ready_buffer [[lindex $ready_loads 0] getInst]
set ready_master [$db findMaster BUFx6f_ASAP7_75t_SL]
$ready_buffer swapMaster $ready_master
set pin_box [[lindex [$ready_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set ready_x [expr {min([$pin_box xMin], [$core xMax]) - [$ready_master getWidth]}]
set ready_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$ready_master getHeight] / 2}]
$ready_buffer setLocation $ready_x $ready_y
$ready_buffer setPlacementStatus PLACED
utl::info FLW 940 "cts_repair: [$ready_buffer getName] of m_axis_tready moved to ([expr {double($ready_x) / $dbu}], [expr {double($ready_y) / $dbu}]) as [$ready_master getName]"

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
