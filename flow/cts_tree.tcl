# Core clock H-tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set ::tree_master [$db findMaster BUFx24_ASAP7_75t_SL]
set ::leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set ::clock_block $block

# Collect the sinks on the root net, which the trunk replaces
set tap_net [$block findNet clk_root]
set sinks {}
foreach pin [$tap_net getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gate [string match ICG* [[[$pin getInst] getMaster] getName]]
    lappend sinks [list $x $y $gate $pin]
}

# Find the macro boxes with their halo, where no tree buffer can stand
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
            [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
    }
}

# Tell whether a point lies in the core and off every macro's halo
set core [$block getCoreArea]
set ::core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc is_free {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 0
    }
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Move a point off the macros to the nearest free point, searched in rings of 1 um
# The banks abut in pairs, so the nearest edge of one macro can lie inside the next one. Moving to the nearest edge, as release 1.0 and run 021 did, went back and forth between two abutting banks and left the north arm's repeater of the west half inside them, for the placer to put 40 um from its loads (run 021).
proc free_point {x y} {
    if {[is_free $x $y]} {
        return [list $x $y]
    }
    set step [[ord::get_db_block] getDefUnits]
    for {set ring 1} {$ring <= 400} {incr ring} {
        for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
            set dy [expr {$ring - abs($dx)}]
            foreach sign {1 -1} {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $sign * $dy * $step}]
                if {[is_free $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    utl::error FLW 915 "cts_tree: no free point within 400 um of ([expr {$x / $step}], [expr {$y / $step}])"
}

# Keep the better of two candidate points, each {cost tie x y}: the lower cost, then the lower tie
proc better_point {best key} {
    if {![llength $best] || [lindex $key 0] < [lindex $best 0]
        || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        return $key
    }
    return $best
}

# Find the free point for an arm's repeater that makes the longer of its two spans shortest
# One span runs from the arm's head to the repeater, the other from the repeater to its farthest load. The point is searched on a 1 um grid over the box of the head and the loads; among equal points the one nearest the midpoint of the head and the loads' centre wins.
proc repeater_point {head_x head_y loads} {
    set step [[ord::get_db_block] getDefUnits]
    set xs [list $head_x]
    set ys [list $head_y]
    foreach load $loads {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
    }
    lassign [centre $loads] centre_x centre_y
    set mid_x [expr {($head_x + $centre_x) / 2}]
    set mid_y [expr {($head_y + $centre_y) / 2}]
    set best {}
    for {set x [tcl::mathfunc::min {*}$xs]} {$x <= [tcl::mathfunc::max {*}$xs]} {incr x $step} {
        for {set y [tcl::mathfunc::min {*}$ys]} {$y <= [tcl::mathfunc::max {*}$ys]} {incr y $step} {
            if {![is_free $x $y]} {
                continue
            }
            set span [expr {abs($x - $head_x) + abs($y - $head_y)}]
            foreach load $loads {
                set span [expr {max($span, abs($x - [lindex $load 0]) + abs($y - [lindex $load 1]))}]
            }
            set best [better_point $best [list $span [expr {abs($x - $mid_x) + abs($y - $mid_y)}] $x $y]]
        }
    }
    if {![llength $best]} {
        return [free_point $mid_x $mid_y]
    }
    return [lrange $best 2 3]
}

# Place a clock buffer at a point, with a new net on its output
proc add_buffer {master name x y net_name} {
    lassign [free_point $x $y] x y
    set buffer [odb::dbInst_create $::clock_block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::clock_block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Split a list of points across its longer side into as few parts as the limit allows
# Each cut keeps the parts' sizes in proportion to the number of parts on either side, so nine loads under a limit of four make three parts of three, where halving made four.
proc split_points {points limit} {
    set count [llength $points]
    if {$count <= $limit} {
        return [list $points]
    }
    set parts [expr {($count + $limit - 1) / $limit}]
    set by_x [lsort -integer -index 0 $points]
    set by_y [lsort -integer -index 1 $points]
    set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
    set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_points [lrange $sorted $cut end] $limit]]
}

# Find the centre of a list of points
proc centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Drive loads from one point, with as many parallel buffers as the fanout limit needs
# Each load is {x y pins}. Each buffer is returned as a load of the level above. A repeated arm gets a second buffer at the free point that makes the longer of its two spans shortest (repeater_point). The last level's buffers stand at the centre of their own loads, as the tap buffers do, because a last-level arm whose tap buffers stood 40 um beyond its region's centre read 78 ps of slew (run 018), and a repeater at those loads cost the arm's registers a stage (run 021's trial).
set ::tree_nets {}
set ::tap_drivers {}
proc drive_loads {x y loads limit name repeat at_loads} {
    set drivers {}
    set index 0
    foreach part [split_points $loads $limit] {
        if {![llength $part]} {
            continue
        }
        lassign [centre $part] load_x load_y
        set head_x [expr {$at_loads ? $load_x : $x}]
        set head_y [expr {$at_loads ? $load_y : $y}]
        set buffer [add_buffer $::tree_master "clk_tree_buf${name}_$index" $head_x $head_y "clk_tree${name}_$index"]
        set net [[$buffer findITerm Y] getNet]
        lappend ::tree_nets [$net getName]
        set input [$buffer findITerm A]
        if {$repeat} {
            lassign [repeater_point $head_x $head_y $part] repeater_x repeater_y
            set repeater [add_buffer $::tree_master "clk_tree_rep${name}_$index" $repeater_x $repeater_y "clk_tree_rep${name}_${index}_out"]
            [$repeater findITerm A] connect $net
            set net [[$repeater findITerm Y] getNet]
            lappend ::tree_nets [$net getName]
        }
        foreach load $part {
            foreach pin [lindex $load 2] {
                $pin disconnect
                $pin connect $net
            }
        }
        lappend drivers [list $head_x $head_y [list $input]]
        incr index
    }
    return $drivers
}

# Drive the sinks of one tap region
# A clock gate drives its registers as a leaf buffer does, so gated and free registers stand at the same depth. Free registers go to leaf buffers in groups of at most 16. Each tap buffer stands at the centre of its own loads, because a tap region with 70 loads and its buffers at the region's centre gave 74 ps of slew at the farthest clock gates.
set ::leaf_count 0
proc drive_tap_region {members name} {
    set loads {}
    set free {}
    set srams {}
    foreach member $members {
        lassign $member x y gate pin
        if {$gate == 2} {
            lappend srams [list $x $y [list $pin]]
        } elseif {$gate} {
            lappend loads [list $x $y [list $pin]]
        } else {
            lappend free $member
        }
    }
    foreach group [split_points $free 16] {
        if {![llength $group]} {
            continue
        }
        lassign [centre $group] x y
        set leaf [add_buffer $::leaf_master "clk_leaf_buf_$::leaf_count" $x $y "clk_leaf_$::leaf_count"]
        set net [[$leaf findITerm Y] getNet]
        foreach member $group {
            set pin [lindex $member 3]
            $pin disconnect
            $pin connect $net
        }
        lappend loads [list $x $y [list [$leaf findITerm A]]]
        incr ::leaf_count
    }
    set drivers {}
    foreach part [split_points $loads 12] {
        if {![llength $part]} {
            continue
        }
        lassign [centre $part] x y
        set index [llength $::tap_drivers]
        set buffer [add_buffer $::tree_master "clk_tap_buf_$index" $x $y "clk_tap_$index"]
        set net [[$buffer findITerm Y] getNet]
        lappend ::tree_nets [$net getName]
        foreach load $part {
            foreach pin [lindex $load 2] {
                $pin disconnect
                $pin connect $net
            }
        }
        set driver [list $x $y [list [$buffer findITerm A]]]
        lappend drivers $driver
        lappend ::tap_drivers $driver
    }
    return [concat $drivers $srams]
}

# Build the tree by halving the sinks' bounding box across its longer side, then quartering twice
# A region's buffers stand at its centre, and the centres of its parts lie at equal distances from it, so every path from the root to a tap region has the same length and the same number of stages. Each arm has buffers of its own, at most four loads each, because a buffer driving several arms at once gave 77 ps of slew. The halves get no buffers of their own: their loads, in groups of two or three, are the ends of the trunk (flow/cts_setup.tcl).
set ::tree_splits {2 4 4}
set ::root_halves {}
set ::arm_nets {}

# Repeat the arms longer than 60 um at their midpoints
# The routed arms of 80 to 113 um reached 98 ps of slew with four loads in run 013, and the extracted wire takes a 55 ps slew no further than about 75 um. The span is measured between region centres, so every arm of one level is repeated or none is.
set ::repeater_span [expr {60 * $dbu}]
proc build_region {x0 y0 x1 y1 depth name members} {
    if {![llength $members]} {
        return {}
    }
    if {$depth == [llength $::tree_splits]} {
        return [drive_tap_region $members $name]
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[lindex $::tree_splits $depth] == 4} {
        set boxes [list [list $x0 $y0 $x $y] [list $x $y0 $x1 $y] [list $x0 $y $x $y1] [list $x $y $x1 $y1]]
    } elseif {$x1 - $x0 >= $y1 - $y0} {
        set boxes [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
    } else {
        set boxes [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
    }
    set drivers {}
    set index 0
    foreach box $boxes {
        lassign $box part_x0 part_y0 part_x1 part_y1
        set inside {}
        foreach member $members {
            lassign $member member_x member_y
            if {$member_x >= $part_x0 && ($member_x < $part_x1 || $part_x1 == $x1)
                && $member_y >= $part_y0 && ($member_y < $part_y1 || $part_y1 == $y1)} {
                lappend inside $member
            }
        }
        set loads [build_region $part_x0 $part_y0 $part_x1 $part_y1 [expr {$depth + 1}] ${name}_$index $inside]
        set part_x [expr {($part_x0 + $part_x1) / 2}]
        set part_y [expr {($part_y0 + $part_y1) / 2}]
        set span [expr {abs($part_x - $x) + abs($part_y - $y)}]
        if {![llength $loads]} {
        } elseif {$depth == 0} {
            lappend ::root_halves [list $part_x $part_y $loads]
        } else {
            set last [expr {$depth == [llength $::tree_splits] - 1}]
            set first [llength $::tree_nets]
            lappend drivers {*}[drive_loads $x $y $loads 4 ${name}_$index [expr {!$last && $span > $::repeater_span}] $last]
            if {$depth == 1} {
                lappend ::arm_nets {*}[lrange $::tree_nets $first end]
            }
        }
        incr index
    }
    return $drivers
}

# Group the SRAM clock pins that stand within 12 um of each other
set clusters {}
dict for {name net_name} $::sram_clock_nets {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) < 12 * $dbu} {
            lset clusters $i [concat [lindex $clusters $i] [list [list $x $y $pin]]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend clusters [list [list $x $y $pin]]
    }
}

# Give each group of SRAM clock pins a buffer that joins the tree as a load of the tap buffers' level
# The buffer stands at the depth of the tap buffers, so the SRAMs are clocked with the registers' last stage, and the arm above counts it among its four loads.
set index 0
foreach cluster $clusters {
    lassign [centre $cluster] center_x center_y
    set buffer [add_buffer $::tree_master "sram_clkbuf_$index" $center_x $center_y "sram_clk_$index"]
    set net [[$buffer findITerm Y] getNet]
    lappend ::tree_nets [$net getName]
    foreach member $cluster {
        [lindex $member 2] connect $net
    }
    set box [$buffer getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 2 [$buffer findITerm A]]
    utl::info FLW 933 "cts_tree: sram_clkbuf_$index drives [llength $cluster] SRAM clock pins"
    incr index
}

# Build the tree under the root net
set by_x [lsort -integer -index 0 $sinks]
set by_y [lsort -integer -index 1 $sinks]
build_region [lindex $by_x 0 0] [lindex $by_y 0 1] [lindex $by_x end 0] [lindex $by_y end 1] 0 "" $sinks
utl::info FLW 936 "cts_tree: [llength $::tree_nets] tree buffers ([llength $::tap_drivers] at the taps), $::leaf_count leaf buffers, [llength $::root_halves] halves"
