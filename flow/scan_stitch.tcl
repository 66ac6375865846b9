# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7
set ring_chain 7
set band [expr {round(3.0 * [$block getDefUnits])}]

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    global scan_clock_port
    set name [$net getName]
    if {[info exists scan_clock_port($name)]} {
        return $scan_clock_port($name)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            set driver [$pin getInst]
            set inputs {}
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] ni {ENA SE}} {
                    lappend inputs $input
                }
            }
            if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
                set port [clock_port [[lindex $inputs 0] getNet]]
            }
        }
    }
    set scan_clock_port($name) $port
    return $port
}

# Return the net on a port, making one if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 921 "scan_stitch: port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Collect the scan flops by clock domain
# A synchronizer's first stage travels with its second stage, so that no chain ends on it and it feeds nothing in the chain but its own second stage.
set units(clk) {}
set units(ring_clk) {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    incr flop_count
    set name [$inst getName]
    if {[regexp {^(.*sync[^/.]*[/.])stage2([^A-Za-z0-9_].*)?$} $name -> prefix suffix]
            && [$block findInst ${prefix}stage1${suffix}] ne "NULL"} {
        continue
    }
    set members [list $inst]
    if {[regexp {^(.*sync[^/.]*[/.])stage1([^A-Za-z0-9_].*)?$} $name -> prefix suffix]} {
        set second [$block findInst ${prefix}stage2${suffix}]
        if {$second eq "NULL"} {
            utl::error FLW 922 "scan_stitch: synchronizer stage $name has no second stage"
        }
        lappend members $second
    }
    set clock_pin [$inst findITerm CLK]
    set domain [expr {[$clock_pin getNet] eq "NULL" ? "" : [clock_port [$clock_pin getNet]]}]
    if {![info exists units($domain)]} {
        utl::error FLW 923 "scan_stitch: $name is clocked from '$domain', not clk or ring_clk"
    }
    set box [$inst getBBox]
    lappend units($domain) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}

# Order a stripe of flops up its west half and back down its east half
# Within each half, bands 3 um tall alternate direction, so successive flops sit close together and both chain ends come back to the south edge for the scan pins.
proc order_stripe {stripe band} {
    set by_x [lsort -integer -index 0 $stripe]
    set middle [expr {[llength $by_x] / 2}]
    set halves [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]]
    set ordered {}
    foreach half $halves direction {1 -1} {
        set keyed {}
        foreach unit $half {
            lassign $unit x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 == 0 ? $x : -$x}]
            lappend keyed [list [expr {$direction * $row}] [expr {$direction * $along}] $unit]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }
    }
    set flops {}
    foreach unit $ordered {
        lappend flops {*}[lindex $unit 2]
    }
    return $flops
}

# Cut the core domain into stripes of equal flop count, west to east
set core_units [lsort -integer -index 0 $units(clk)]
set core_flops 0
foreach unit $core_units {
    incr core_flops [llength [lindex $unit 2]]
}
set chains {}
set stripe {}
set taken 0
set chain 0
foreach unit $core_units {
    lappend stripe $unit
    incr taken [llength [lindex $unit 2]]
    if {$chain < $core_chains - 1 && $taken >= round(double($core_flops) * ($chain + 1) / $core_chains)} {
        lappend chains [order_stripe $stripe $band]
        set stripe {}
        incr chain
    }
}
lappend chains [order_stripe $stripe $band]
if {[llength $chains] != $core_chains} {
    utl::error FLW 924 "scan_stitch: made [llength $chains] core chains, expected $core_chains"
}
lappend chains [order_stripe $units(ring_clk) $band]

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so each stage inverts. A chain of odd length gets an inverter at its end, so that every chain passes data unchanged.
set inverter [$db findMaster INVx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach flops $chains {
    set domain [expr {$index == $ring_chain ? "ring_clk" : "clk"}]

    # Free scan_out from the tie cell that the RTL leaves on it
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            foreach pin [$old_net getITerms] {
                set tie [$pin getInst]
                if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
    }

    # Chain the flops
    set previous [port_net $block "scan_in\[$index\]"]
    set length 0
    set last_location ""
    foreach flop $flops {
        set location [$flop getLocation]
        if {$last_location ne ""} {
            set length [expr {$length + abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            $output connect $previous
        }
    }

    # Restore the polarity and drive scan_out
    set out_net [odb::dbNet_create $block "scan_out_${index}_chain"]
    set inverted [expr {[llength $flops] % 2}]
    if {$inverted} {
        set last [lindex $flops end]
        set flip [odb::dbInst_create $block $inverter "scan_out_${index}_polarity"]
        set location [$last getLocation]
        $flip setLocation [lindex $location 0] [lindex $location 1]
        $flip setPlacementStatus PLACED
        [$flip findITerm A] connect $previous
        [$flip findITerm Y] connect $out_net
    } else {
        odb::dbNet_destroy $out_net
        set out_net $previous
    }
    $out_port connect $out_net

    puts $report "chain $index $domain [llength $flops] [expr {$inverted ? "inverter" : "direct"}]"
    foreach flop $flops {
        puts $report "  [$flop getName]"
    }
    utl::info FLW 925 "scan_stitch: chain $index ($domain) has [llength $flops] flops over [expr {$length / [$block getDefUnits]}] um"
    incr index
}
close $report
file copy -force $::env(REPORTS_DIR)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains_stitched.txt

# Check that every flop is on a chain and shifts on scan_en
set stitched 0
foreach flops $chains {
    incr stitched [llength $flops]
}
if {$stitched != $flop_count} {
    utl::error FLW 926 "scan_stitch: stitched $stitched of $flop_count scan flops"
}
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach flops $chains {
    foreach flop $flops {
        if {[[$flop findITerm SE] getNet] ne $scan_en_net} {
            utl::error FLW 927 "scan_stitch: SE of [$flop getName] is not on scan_en"
        }
    }
}
utl::info FLW 928 "scan_stitch: $stitched flops on [llength $chains] chains"
