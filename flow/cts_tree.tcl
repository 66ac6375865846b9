# Core clock H-tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set ::tree_master [$db findMaster BUFx24_ASAP7_75t_SL]
set ::leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set ::clock_block $block

# Collect the sinks that the trunk's tap drives
set tap_net [$block findNet clk_tap]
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

# Move a point off the macros to the nearest macro edge
proc free_point {x y {tries 0}} {
    if {$tries > 8} {
        return [list $x $y]
    }
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set candidates [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $candidates] 0] distance x y
            return [free_point $x $y [expr {$tries + 1}]]
        }
    }
    return [list $x $y]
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

# Split a list of points at its median across its longer side until each part is small enough
proc split_points {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set by_x [lsort -integer -index 0 $points]
    set by_y [lsort -integer -index 1 $points]
    set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
    set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_points [lrange $sorted $half end] $limit]]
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
# Each load is {x y pins}. Each buffer is returned as a load of the level above. A repeated arm gets a second buffer at the midpoint to its loads. An arm without a head starts at its repeater, which the trunk's tap drives directly: the head buffers of run 014 stood at the tap itself and added a stage of about 20 ps to every path.
set ::tree_nets {}
set ::tap_drivers {}
proc drive_loads {x y loads limit name {repeat 0} {head 1}} {
    set drivers {}
    set index 0
    foreach part [split_points $loads $limit] {
        if {![llength $part]} {
            continue
        }
        set input ""
        if {$head || !$repeat} {
            set buffer [add_buffer $::tree_master "clk_tree_buf${name}_$index" $x $y "clk_tree${name}_$index"]
            set net [[$buffer findITerm Y] getNet]
            lappend ::tree_nets [$net getName]
            set input [$buffer findITerm A]
        }
        if {$repeat} {
            lassign [centre $part] load_x load_y
            set repeater [add_buffer $::tree_master "clk_tree_rep${name}_$index" \
                [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}] "clk_tree_rep${name}_${index}_out"]
            if {$input eq ""} {
                set input [$repeater findITerm A]
            } else {
                [$repeater findITerm A] connect $net
            }
            set net [[$repeater findITerm Y] getNet]
            lappend ::tree_nets [$net getName]
        }
        foreach load $part {
            foreach pin [lindex $load 2] {
                $pin disconnect
                $pin connect $net
            }
        }
        lappend drivers [list $x $y [list $input]]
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
    foreach member $members {
        lassign $member x y gate pin
        if {$gate} {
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
    return $drivers
}

# Build the tree by halving the sinks' bounding box across its longer side, then quartering twice
# A region's buffers stand at its centre, and the centres of its parts lie at equal distances from it, so every path from the root to a tap region has the same length and the same number of stages. Each arm has buffers of its own, at most four loads each, because a buffer driving several arms at once gave 77 ps of slew.
set ::tree_splits {2 4 4}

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
        set span [expr {abs(($part_x0 + $part_x1) / 2 - $x) + abs(($part_y0 + $part_y1) / 2 - $y)}]
        if {[llength $loads]} {
            lappend drivers {*}[drive_loads $x $y $loads 4 ${name}_$index [expr {$span > $::repeater_span}] \
                [expr {$depth > 0}]]
        }
        incr index
    }
    return $drivers
}

# Hang the tree on the trunk's tap
set by_x [lsort -integer -index 0 $sinks]
set by_y [lsort -integer -index 1 $sinks]
set roots [build_region [lindex $by_x 0 0] [lindex $by_y 0 1] [lindex $by_x end 0] [lindex $by_y end 1] 0 "" $sinks]
foreach root $roots {
    [lindex $root 2 0] connect $tap_net
}
utl::info FLW 936 "cts_tree: [llength $::tree_nets] tree buffers ([llength $::tap_drivers] at the taps), $::leaf_count leaf buffers, [llength $roots] on the trunk's tap"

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

# Hang each group of SRAM clock pins on a buffer fed from the parent net of the nearest tap buffer
# The buffer stands at the depth of the tap buffers, so the SRAMs are clocked with the registers' last stage.
set index 0
foreach cluster $clusters {
    lassign [centre $cluster] center_x center_y
    set feed ""
    set best 0
    foreach driver $::tap_drivers {
        lassign $driver x y pins
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$feed eq "" || $distance < $best} {
            set feed [[lindex $pins 0] getNet]
            set best $distance
        }
    }
    set buffer [add_buffer $::tree_master "sram_clkbuf_$index" $center_x $center_y "sram_clk_$index"]
    [$buffer findITerm A] connect $feed
    set net [[$buffer findITerm Y] getNet]
    lappend ::tree_nets [$net getName]
    foreach member $cluster {
        [lindex $member 2] connect $net
    }
    utl::info FLW 933 "cts_tree: sram_clkbuf_$index drives [llength $cluster] SRAM clock pins from [$feed getName], [expr {$best / $dbu}] um from the nearest tap buffer"
    incr index
}
