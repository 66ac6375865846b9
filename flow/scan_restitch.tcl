# Scan chain order by clock driver

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stitched_path $::env(REPORTS_DIR)/scan_chains_stitched.txt
set report_path $::env(REPORTS_DIR)/scan_chains.txt

# Read the chain headers that the stitch wrote
# The stitch keeps a report of its own, because this step writes scan_chains.txt anew, and a rerun of the tree step starts again from the stitched order.
set headers {}
set listed [dict create]
set handle [open $stitched_path]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)$} $line -> index domain length ending]} {
        lappend headers [list $index $domain $length $ending]
        dict set listed $index {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        dict lappend listed $index $name
    }
}
close $handle
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {[llength $headers] != $chain_count || $chain_count == 0} {
    utl::error FLW 948 "scan_restitch: $stitched_path lists [llength $headers] chains for $chain_count scan inputs"
}

# Find the flop or port that drives a scan input, through the buffers that repair added
proc scan_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list flop $inst]
        }
        if {![string match BUF* $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Trace every chain from its scan input
set next [dict create]
set first [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    lassign $source kind origin
    if {$kind eq "port"} {
        dict set first $origin $inst
    } elseif {$kind eq "flop"} {
        if {[dict exists $next [$origin getName]]} {
            utl::error FLW 941 "scan_restitch: [$origin getName] feeds two scan inputs"
        }
        dict set next [$origin getName] $inst
    } else {
        utl::error FLW 942 "scan_restitch: the scan input of [$inst getName] has no flop or port behind it"
    }
}

# Group a chain's flops by the net on their clock pins, keeping both ends and each synchronizer pair in place
# A shift path between registers of one leaf buffer or clock gate sees no skew, so it needs no hold buffer. The location order of the stitch put about 1,000 hold buffers on shift paths between groups (run 015).
proc group_chain {flops} {
    set units {}
    foreach flop $flops {
        set name [$flop getName]
        if {[llength $units] && [regexp {^(.*sync[^/.]*[/.])stage2([^A-Za-z0-9_].*)?$} $name]} {
            lset units end 1 [concat [lindex $units end 1] [list $flop]]
            continue
        }
        lappend units [list [[[$flop findITerm CLK] getNet] getName] [list $flop]]
    }
    set groups [dict create]
    foreach unit [lrange $units 1 end-1] {
        dict lappend groups [lindex $unit 0] [lindex $unit 1]
    }
    set ordered [lindex $units 0 1]
    dict for {key members} $groups {
        foreach member $members {
            lappend ordered {*}$member
        }
    }
    lappend ordered {*}[lindex $units end 1]
    return $ordered
}

# Count the shift paths that change clock net, and the chain's length between flops
proc chain_figures {flops} {
    set changes 0
    set length 0
    set previous ""
    foreach flop $flops {
        if {$previous ne ""} {
            if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
                incr changes
            }
            lassign [$flop getLocation] x y
            lassign [$previous getLocation] previous_x previous_y
            incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous $flop
    }
    return [list $changes $length]
}

# Chain each group in its new order and write the report again
set report [open $report_path.new w]
set moved 0
set chained 0
foreach header $headers {
    lassign $header index domain length ending
    set port "scan_in\[$index\]"
    if {![dict exists $first $port]} {
        utl::error FLW 943 "scan_restitch: no flop on $port"
    }
    set flops [list [dict get $first $port]]
    while {[dict exists $next [[lindex $flops end] getName]]} {
        lappend flops [dict get $next [[lindex $flops end] getName]]
    }
    set names {}
    foreach flop $flops {
        lappend names [$flop getName]
    }
    if {$names ne [dict get $listed $index]} {
        utl::error FLW 944 "scan_restitch: chain $index in the netlist differs from $stitched_path"
    }
    incr chained [llength $flops]
    set ordered [group_chain $flops]
    if {[llength $ordered] != [llength $flops]} {
        utl::error FLW 945 "scan_restitch: chain $index lost flops in grouping"
    }
    lassign [chain_figures $flops] changes_before length_before
    for {set position 1} {$position < [llength $ordered]} {incr position} {
        set flop [lindex $ordered $position]
        set source [[[lindex $ordered [expr {$position - 1}]] findITerm QN] getNet]
        set pin [$flop findITerm SI]
        if {[$pin getNet] ne $source} {
            $pin disconnect
            $pin connect $source
            incr moved
        }
    }
    lassign [chain_figures $ordered] changes_after length_after
    puts $report "chain $index $domain $length $ending"
    foreach flop $ordered {
        puts $report "  [$flop getName]"
    }
    utl::info FLW 946 "scan_restitch: chain $index has $changes_before clock net changes over [expr {$length_before / $dbu}] um before, $changes_after over [expr {$length_after / $dbu}] um after"
}
close $report
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    utl::error FLW 949 "scan_restitch: the chains hold $chained of $scan_flops scan flops"
}
file rename -force $report_path.new $report_path

# Remove the buffers that drove scan inputs alone
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
}
utl::info FLW 947 "scan_restitch: moved $moved scan inputs and removed $removed buffers left without loads"
