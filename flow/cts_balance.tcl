# Clock gates and SRAM clocks on the built tree

set block [ord::get_db_block]
set db [ord::get_db]

# Tell whether a clock net comes from the clk port through buffers alone
proc from_clock_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} {
            return 1
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set driver [$pin getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [from_clock_port [$input getNet]]
            }
        }
    }
    return 0
}

# Find the nets that feed the leaf buffers of the ungated core tree, with the place of their drivers
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set input ""
    set output ""
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            set input $pin
        } elseif {[$pin isOutputSignal]} {
            set output $pin
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set drives_flop 0
    foreach load [[$output getNet] getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
            set drives_flop 1
            break
        }
    }
    if {$drives_flop && [$input getNet] ne "NULL" && [from_clock_port [$input getNet]]} {
        lappend leaves [list {*}[$inst getLocation] [$input getNet]]
    }
}

# Group the SRAM clock pins that meet in one channel
set clusters {}
dict for {name net_name} $::sram_clock_nets {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) < 25 * [$block getDefUnits]} {
            lset clusters $i [concat [lindex $clusters $i] [list [list $x $y $pin]]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend clusters [list [list $x $y $pin]]
    }
}

# Hang each group of SRAM clock pins on a buffer of its own in its channel
# The buffer joins the input net of the nearest leaf buffer of the register tree, so that the SRAMs are clocked at the registers' latency with a short branch.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set index 0
foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    set center_x [expr {$sum_x / [llength $cluster]}]
    set center_y [expr {$sum_y / [llength $cluster]}]
    set feed ""
    set best 0
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$feed eq "" || $distance < $best} {
            set feed $net
            set best $distance
        }
    }
    if {$feed eq ""} {
        utl::error FLW 932 "cts_repair: no register leaf net to hang the SRAM clocks on"
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block "sram_clk_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    foreach member $cluster {
        [lindex $member 2] connect $clock_net
    }
    utl::info FLW 933 "cts_repair: sram_clkbuf_$index drives [llength $cluster] SRAM clock pins from [$feed getName], [expr {$best / [$block getDefUnits]}] um from the nearest leaf buffer"
    incr index
}

