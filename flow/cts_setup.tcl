# Clock tree setup

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Take the SRAM clock pins off the clock net
# The H-tree's sinks are the registers and clock gates. The SRAM pins are hung on the tree once it is built.
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}
utl::info FLW 931 "cts_setup: took [dict size $::sram_clock_nets] SRAM clock pins off the tree"

# Size the clock gates to drive their registers directly
# Each gate stands at the depth of a leaf buffer, so it needs a leaf buffer's drive.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gates $inst
    }
}

# Clone each clock gate for every 25 um tile that its registers occupy, with at most 8 registers a clone
# Placement spreads a gate's registers over up to 140 um. A clone in each tile drives a compact group at the depth of a leaf buffer. A clone with 16 registers took 78 ps at SS against 29 ps for a leaf buffer with as many, so a larger group is cut in two at its median x until each part holds 8 or fewer.
set tile [expr {25 * $dbu}]
set group_limit 8
set clones 0
foreach gate $gates {
    set tiles [dict create]
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set box [[$pin getInst] getBBox]
        set key [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]]
        dict lappend tiles $key [list [$box xMin] $pin]
    }
    set groups [dict create]
    dict for {key members} $tiles {
        set parts [list [lsort -integer -index 0 $members]]
        while {[llength [lindex $parts 0]] > $group_limit} {
            set part [lindex $parts 0]
            set half [expr {[llength $part] / 2}]
            set parts [lreplace $parts 0 0]
            lappend parts [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]
            set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
        }
        set index 0
        foreach part $parts {
            set pins {}
            foreach member $part {
                lappend pins [lindex $member 1]
            }
            dict set groups [list {*}$key [incr index]] $pins
        }
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set index 0
    dict for {key pins} $groups {
        incr index
        if {$index == 1} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
            foreach terminal {CLK ENA SE} {
                [$clone findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
            }
            set clock_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone_$index"]
            $clock_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clock_net
            foreach pin $pins {
                $pin disconnect
                $pin connect $clock_net
            }
            incr clones
        }
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            set box [[$pin getInst] getBBox]
            incr sum_x [$box xMin]
            incr sum_y [$box yMin]
        }
        $clone setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $clone setPlacementStatus PLACED
    }
}
utl::info FLW 934 "cts_setup: sized [llength $gates] clock gates to [$gate_master getName] and added $clones clones, one for each 25 um tile of registers"

# Find the core clock's sinks and the centre of their bounding box
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks {}
set xs {}
set ys {}
foreach pin [$port_net getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    set box [[$pin getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sinks $pin
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]

# Place the trunk from the clk pin to the centre, where the H-tree starts
# The pin sits at the southwest corner, far from most loads. The first buffer stands at the pin, because the port's driver took 30 ps and 91 ps of slew into a long first span, and the others follow at most 120 um apart.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set spans [expr {max(1, int(ceil(double($length) / (120.0 * $dbu))))}]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set ::trunk_nets [list [$port_net getName]]
set input_net $port_net
for {set stage 0} {$stage <= $spans} {incr stage} {
    set fraction [expr {double($stage) / $spans}]
    set x [expr {round($port_x + ($centre_x - $port_x) * $fraction)}]
    set y [expr {round($port_y + ($centre_y - $port_y) * $fraction)}]
    set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_buf_[expr {$stage + 1}]"]
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    if {$stage == $spans} {
        set output_net [odb::dbNet_create $block clk_tap]
    } else {
        set output_net [odb::dbNet_create $block "clk_trunk_[expr {$stage + 1}]"]
        lappend ::trunk_nets [$output_net getName]
    }
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
}
foreach pin $sinks {
    $pin disconnect
    $pin connect $input_net
}
utl::info FLW 935 "cts_setup: trunk of [expr {$spans + 1}] buffers over [expr {$length / $dbu}] um to ([expr {double($centre_x) / $dbu}], [expr {double($centre_y) / $dbu}]), tap drives [llength $sinks] sinks"

# Build the core clock's H-tree from the tap
source [file join [file dirname [info script]] cts_tree.tcl]

# Keep the trunk and the tree at double spacing on M5 and M6
# The kit's width tables allow no width between the minimum and five times it on M5 and above, so the rule widens the spacing alone. create_ndr rejects a list of three layers (ODB-1006), so M7 keeps the default spacing.
create_ndr -name clk_trunk -spacing {M5:0.048 M6:0.064}
lappend ::trunk_nets clk_tap
foreach name [concat $::trunk_nets $::tree_nets] {
    assign_ndr -ndr clk_trunk -net $name
}

# Build the ring clock's tree with the tree builder
# The core clock's tree is complete, so the builder gets only the ring clock's net.
set ring_net [[$block findBTerm ring_clk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
    -clk_nets [list [$ring_net getName]]]
