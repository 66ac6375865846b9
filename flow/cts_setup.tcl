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

# Drive the halves' groups from the clk pin by a trunk of four stages
# The pin sits at the southwest corner, far from most loads. The first buffer stands at the pin, because the port's driver took 30 ps and 91 ps of slew into a long first span. The longest path, from the pin through the centre to the east half's first-level buffers, is cut in four equal spans of about 80 um. With three stages its spans were about 100 um, and the east half's last span of 98 to 115 um read 56 to 79 ps of slew with two loads (run 022), where a trunk of four stages routed alone read at most 37 ps on that span and 51 ps on any (run 022's trial). It cost 6.4 ps of the latest sink's insertion in the placement estimate. The second stage drives two buffers, the third two and the fourth two or three.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set tree_x [expr {([lindex $by_x 0 0] + [lindex $by_x end 0]) / 2}]
set tree_y [expr {([lindex $by_y 0 1] + [lindex $by_y end 1]) / 2}]
set trunk_length [expr {abs($tree_x - $port_x) + abs($tree_y - $port_y)}]

# Each half's path runs from the pin through the centre to the centre of its first-level buffers, as placed
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set path_length 0
set halves {}
foreach half $::root_halves {
    lassign $half half_x half_y loads
    set points {}
    foreach load $loads {
        lappend points [inst_centre [[lindex $load 2 0] getInst]]
    }
    lassign [centre $points] heads_x heads_y
    set arm [expr {abs($heads_x - $tree_x) + abs($heads_y - $tree_y)}]
    set path_length [expr {max($path_length, $trunk_length + $arm)}]
    lappend halves [list $heads_x $heads_y $arm $loads]
}
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set ::trunk_nets [list [$port_net getName]]
proc trunk_buffer {name point input_net} {
    upvar 1 block block trunk_master trunk_master
    lassign [free_point {*}$point] x y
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
# The point at a distance along the path of a half: on the line from the pin to the centre, then on the line from the centre to the half's first-level buffers
# A trunk buffer stands at the free point nearest to its point, since the centre lies on the banks.
proc path_point {distance heads_x heads_y arm} {
    upvar 1 port_x port_x port_y port_y tree_x tree_x tree_y tree_y trunk_length trunk_length
    if {$distance <= $trunk_length} {
        set fraction [expr {double($distance) / $trunk_length}]
        return [list [expr {round($port_x + ($tree_x - $port_x) * $fraction)}] [expr {round($port_y + ($tree_y - $port_y) * $fraction)}]]
    }
    set fraction [expr {min(1.0, double($distance - $trunk_length) / max($arm, 1))}]
    return [list [expr {round($tree_x + ($heads_x - $tree_x) * $fraction)}] [expr {round($tree_y + ($heads_y - $tree_y) * $fraction)}]]
}

# Cut the longest path in four equal spans: the second and third stages stand on the line to the centre, and each half's fourth stage at three spans along its own path
set span [expr {$path_length / 4.0}]
set second_point [path_point [expr {round($span)}] 0 0 1]
set third_point [path_point [expr {round(2 * $span)}] 0 0 1]
set ::root_groups {}
# Move a first-level buffer whose arm runs on from the fourth stage through the buffer's place without turning back to the free point on that path that cuts it into two equal spans
# The path keeps its length, so the tree stays balanced; an arm that turns back at the buffer keeps it where it stands. The east half's nine first-level buffers stood together at the east mouth of the 11 um channel between u_segmenter/template[0] and the record SRAMs, and the trunk reached their pins on M2 to M5 for 12 to 39 um of each net (run 022).
proc head_point {tx ty cx cy rx ry} {
    set step [[ord::get_db_block] getDefUnits]
    set total [expr {abs($rx - $tx) + abs($ry - $ty)}]
    if {abs($cx - $tx) + abs($cy - $ty) + abs($rx - $cx) + abs($ry - $cy) - $total > 2 * $step} {
        return [list $cx $cy]
    }
    set best {}
    for {set x [expr {min($tx, $rx)}]} {$x <= max($tx, $rx)} {incr x $step} {
        for {set y [expr {min($ty, $ry)}]} {$y <= max($ty, $ry)} {incr y $step} {
            if {![is_free $x $y]} {
                continue
            }
            set first [expr {abs($x - $tx) + abs($y - $ty)}]
            set best [better_point $best [list [expr {abs(2 * $first - $total)}] [expr {abs($x - $cx) + abs($y - $cy)}] $x $y]]
        }
    }
    if {![llength $best]} {
        return [list $cx $cy]
    }
    return [lrange $best 2 3]
}
foreach half $halves {
    lassign $half heads_x heads_y arm loads
    set fourth_point [path_point [expr {round(3 * $span)}] $heads_x $heads_y $arm]
    lassign [free_point {*}$fourth_point] fx fy
    set moved {}
    foreach load $loads {
        set head [[lindex $load 2 0] getInst]
        lassign [inst_centre $head] cx cy
        set repeater ""
        foreach pin [[[$head findITerm Y] getNet] getITerms] {
            if {[$pin isInputSignal] && [string match clk_tree_rep* [[$pin getInst] getName]]} {
                set repeater [$pin getInst]
            }
        }
        if {$repeater eq ""} {
            lappend moved $load
            continue
        }
        lassign [inst_centre $repeater] rx ry
        lassign [head_point $fx $fy $cx $cy $rx $ry] px py
        if {$px != $cx || $py != $cy} {
            $head setLocation [expr {$px - [[$head getMaster] getWidth] / 2}] [expr {$py - [[$head getMaster] getHeight] / 2}]
            utl::info FLW 916 "cts_setup: [$head getName] moved to ([expr {double($px) / $dbu}], [expr {double($py) / $dbu}]), [expr {(abs($px - $fx) + abs($py - $fy)) / $dbu}] um from the fourth stage and [expr {(abs($rx - $px) + abs($ry - $py)) / $dbu}] um from its repeater"
        }
        lappend moved [list $px $py [lindex $load 2]]
    }
    set loads $moved
    set reach 0
    foreach load $loads {
        set reach [expr {max($reach, abs([lindex $load 0] - $fx) + abs([lindex $load 1] - $fy))}]
    }
    set limit [expr {$reach > 75 * $dbu ? 2 : 3}]
    set groups [split_points $loads $limit]
    foreach group $groups {
        lappend ::root_groups [list $fourth_point $group]
    }
    utl::info FLW 932 "cts_setup: [llength $loads] first-level buffers [expr {$reach / $dbu}] um from the fourth stage, in [llength $groups] groups of at most $limit"
}
set first_net [trunk_buffer clk_trunk_buf_1 [path_point 0 0 0 1] $port_net]
set counts {0 0 0}
for {set a 0} {$a < [llength $::root_groups]} {incr a 4} {
    lset counts 0 [expr {[lindex $counts 0] + 1}]
    set second_net [trunk_buffer clk_trunk_buf_2_[lindex $counts 0] $second_point $first_net]
    for {set b $a} {$b < min($a + 4, [llength $::root_groups])} {incr b 2} {
        lset counts 1 [expr {[lindex $counts 1] + 1}]
        set third_net [trunk_buffer clk_trunk_buf_3_[lindex $counts 1] $third_point $second_net]
        foreach group [lrange $::root_groups $b [expr {$b + 1}]] {
            lassign $group fourth_point members
            lset counts 2 [expr {[lindex $counts 2] + 1}]
            set fourth_net [trunk_buffer clk_trunk_buf_4_[lindex $counts 2] $fourth_point $third_net]
            foreach load $members {
                foreach pin [lindex $load 2] {
                    $pin disconnect
                    $pin connect $fourth_net
                }
            }
        }
    }
}
if {[lindex $counts 0] > 4} {
    utl::error FLW 914 "cts_setup: [lindex $counts 0] second-stage trunk buffers, over the first stage's four loads"
}
utl::info FLW 935 "cts_setup: trunk of 1, [join $counts { , }] buffers in spans of [expr {$span / $dbu}] um over [expr {$path_length / $dbu}] um from the pin through ([expr {double($tree_x) / $dbu}], [expr {double($tree_y) / $dbu}])"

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
