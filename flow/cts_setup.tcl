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

# Find the core clock's sinks
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks {}
foreach pin [$port_net getITerms] {
    if {[$pin isInputSignal]} {
        lappend sinks $pin
    }
}

# Hang the sinks on a root net, from which the H-tree is built
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach pin $sinks {
    $pin disconnect
    $pin connect $root_net
}

# Build the core clock's H-tree
source [file join [file dirname [info script]] cts_tree.tcl]
odb::dbNet_destroy $root_net

# Drive the halves' groups from the clk pin by a trunk of three stages
# The pin sits at the southwest corner, far from most loads. The first buffer stands at the pin, because the port's driver took 30 ps and 91 ps of slew into a long first span. The path from the pin through the centre to a half's centre is cut in three equal spans, so the last stage stands short of the centre and drives a group's first-level buffers in a half's centre directly, where the trunk of release 1.0 ended in the centre and each half's arm began with a repeater, a stage more. The spans are about 100 um, so the second stage drives two buffers and the third two or three, which kept the slew of the trunk routed alone at 57 ps with four (run 021's trial).
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set tree_x [expr {([lindex $by_x 0 0] + [lindex $by_x end 0]) / 2}]
set tree_y [expr {([lindex $by_y 0 1] + [lindex $by_y end 1]) / 2}]
set trunk_length [expr {abs($tree_x - $port_x) + abs($tree_y - $port_y)}]
set arm_length 0
foreach half $::root_halves {
    set arm_length [expr {max($arm_length, abs([lindex $half 0] - $tree_x) + abs([lindex $half 1] - $tree_y))}]
}
set path_length [expr {$trunk_length + $arm_length}]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set ::trunk_nets [list [$port_net getName]]
proc trunk_point {fraction} {
    upvar 1 port_x port_x port_y port_y tree_x tree_x tree_y tree_y
    return [list [expr {round($port_x + ($tree_x - $port_x) * $fraction)}] [expr {round($port_y + ($tree_y - $port_y) * $fraction)}]]
}
proc trunk_buffer {name point input_net} {
    upvar 1 block block trunk_master trunk_master
    lassign $point x y
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    lappend ::trunk_nets [$net getName]
    return $net
}
set first_net [trunk_buffer clk_trunk_buf_1 [trunk_point 0.0] $port_net]
set second_point [trunk_point [expr {min(1.0, $path_length / 3.0 / $trunk_length)}]]
set third_point [trunk_point [expr {min(1.0, 2.0 * $path_length / 3.0 / $trunk_length)}]]

# Give each third-stage buffer three of a half's first-level buffers, or two where they stand over 80 um from it
# The east half's first-level buffers stand about 98 um from the third stage and the west half's about 71 um. Over that span a third-stage buffer with three loads read 60.2 and 65.0 ps of slew and one with two 56.4 and 56.8 ps (run 021).
set ::root_groups {}
foreach half $::root_halves {
    lassign $half half_x half_y loads
    set points {}
    foreach load $loads {
        set box [[[lindex $load 2 0] getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [centre $points] heads_x heads_y
    set span [expr {abs($heads_x - [lindex $third_point 0]) + abs($heads_y - [lindex $third_point 1])}]
    set limit [expr {$span > 80 * $dbu ? 2 : 3}]
    set groups [split_points $loads $limit]
    foreach group $groups {
        lappend ::root_groups [list $half_x $half_y $group]
    }
    utl::info FLW 932 "cts_setup: [llength $loads] first-level buffers [expr {$span / $dbu}] um from the third stage, in [llength $groups] groups of at most $limit"
}
set third 0
set second 0
for {set start 0} {$start < [llength $::root_groups]} {incr start 2} {
    incr second
    set second_net [trunk_buffer clk_trunk_buf_2_$second $second_point $first_net]
    foreach group [lrange $::root_groups $start [expr {$start + 1}]] {
        incr third
        set third_net [trunk_buffer clk_trunk_buf_3_$third $third_point $second_net]
        foreach load [lindex $group 2] {
            foreach pin [lindex $load 2] {
                $pin disconnect
                $pin connect $third_net
            }
        }
    }
}
if {$second > 4} {
    utl::error FLW 914 "cts_setup: $second second-stage trunk buffers, over the first stage's four loads"
}
utl::info FLW 935 "cts_setup: trunk of 1, $second and $third buffers over [expr {$path_length / $dbu}] um from the pin through ([expr {double($tree_x) / $dbu}], [expr {double($tree_y) / $dbu}]) to the halves' centres"

# Keep the trunk and the tree at double spacing on M5 to M7
# The kit's width tables allow no width between the minimum and 0.16 um on M6 and M7, and the kit's extraction rules hold one width on each layer, so a wider wire reads the minimum width's resistance in sign-off's extraction (run 021's trial). create_ndr takes pairs of a layer or layer range and a value: written as M5:0.048, the rule of release 1.0 was dropped with ODB-1009 and left those nets at the default width and spacing.
# The trunk and the first-level arms take the rule clk_trunk, and the tree's other nets the same spacing as clk_tree, so that the two sets can be told apart in a route. The global router sees neither (flow/clock_rules.tcl).
create_ndr -name clk_trunk -spacing {M5 0.048 M6:M7 0.064}
create_ndr -name clk_tree -spacing {M5 0.048 M6:M7 0.064}
set trunk_rule_nets [concat $::trunk_nets $::arm_nets]
foreach name $trunk_rule_nets {
    assign_ndr -ndr clk_trunk -net $name
}
set others 0
foreach name $::tree_nets {
    if {$name ni $trunk_rule_nets} {
        assign_ndr -ndr clk_tree -net $name
        incr others
    }
}
utl::info FLW 938 "cts_setup: double spacing on [llength $trunk_rule_nets] trunk and first-level arm nets (clk_trunk) and $others other tree nets (clk_tree)"

# Build the ring clock's tree with the tree builder
# The core clock's tree is complete, so the builder gets only the ring clock's net.
set ring_net [[$block findBTerm ring_clk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
    -clk_nets [list [$ring_net getName]]]
