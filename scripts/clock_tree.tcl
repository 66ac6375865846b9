# Clock tree insertion, skew and slew

# One corner and one mode per session, named by clock_tree.sh in the environment
set script_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $script_dir]
set corner [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : ""}]
set mode [expr {[info exists ::env(CLOCK_TREE_MODE)] ? $::env(CLOCK_TREE_MODE) : ""}]
set odb_file [expr {[info exists ::env(CLOCK_TREE_ODB)] ? $::env(CLOCK_TREE_ODB) : ""}]
set spef_file [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
array set limit {insertion 350.0 skew 80.0 slew 60.0}
foreach name {insertion skew slew} {
    set variable CLOCK_TREE_MAX_[string toupper $name]
    if {[info exists ::env($variable)]} {
        set limit($name) $::env($variable)
    }
}
set label "$corner $mode"

proc say {message} {
    global label
    puts "clock_tree: $label: $message"
    flush stdout
}

# Stop the session on anything that cannot be read
proc give_up {message} {
    global label
    puts "CLOCK_TREE ERROR $label: $message"
    flush stdout
    exit 1
}

proc picoseconds {seconds} {
    return [expr {$seconds * 1e12}]
}

proc verdict {value bound} {
    return [expr {$value > $bound ? "FAIL" : "pass"}]
}

if {$corner ni {SS TT FF}} {
    give_up "corner '$corner' is not one of SS, TT, FF"
}
if {$mode ni {func shift}} {
    give_up "mode '$mode' is not one of func, shift"
}
set sdc_file $project_root/constraints/tso_$mode.sdc
foreach file [list $odb_file $sdc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl] {
    if {$file eq "" || ![file readable $file]} {
        give_up "cannot read '$file'"
    }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
    give_up "cannot read SPEF '$spef_file'"
}

# Read the database
say "reading $odb_file"
if {[catch {read_db $odb_file} message]} {
    give_up "read_db failed: $message"
}
set block [ord::get_db_block]

# Find the threshold flavours in use
set masters [dict create]
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set flavours {}
dict for {name count} $masters {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> tag]} {
        set flavour [dict get {L LVT SL SLVT R RVT} $tag]
        if {$flavour ni $flavours} {
            lappend flavours $flavour
        }
    }
}

# Load this corner's libraries only
# The SRAM macros have a typical view alone, which stands in at every corner.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour [lsort $flavours] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            give_up "expected one $group $flavour $corner library, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    lappend libraries $library_dir/$macro.lib
}
say "loading [llength $libraries] libraries for [join [lsort $flavours] {, }] at $corner"
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        give_up "read_liberty $library failed: $message"
    }
}

# Check that every cell with signal pins has a timing model
set physical {}
dict for {name count} $masters {
    if {[sta::find_liberty_cell $name] ne "NULL"} {
        continue
    }
    set signals 0
    foreach terminal [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals} {
        give_up "no $corner timing model for $name ($count instances)"
    }
    lappend physical "$name $count"
}
if {[llength $physical]} {
    say "physical-only cells without a timing model: [join $physical {, }]"
}

# Read or estimate the parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef_file ne ""} {
    say "reading parasitics from $spef_file"
    if {[catch {read_spef $spef_file} message]} {
        give_up "read_spef failed: $message"
    }
    set parasitics "SPEF [file tail $spef_file]"
} else {
    say "no SPEF given, so parasitics are estimated from placement"
    set parasitics "estimated from placement"
    if {[info exists ::env(CLOCK_TREE_WIRE_RC)] && $::env(CLOCK_TREE_WIRE_RC) ne ""} {
        if {![file readable $::env(CLOCK_TREE_WIRE_RC)] || [catch {source $::env(CLOCK_TREE_WIRE_RC)} message]} {
            give_up "cannot read the wire figures in $::env(CLOCK_TREE_WIRE_RC)"
        }
        say "wire figures from $::env(CLOCK_TREE_WIRE_RC)"
        append parasitics ", wires as [file tail $::env(CLOCK_TREE_WIRE_RC)] sets them"
    }
    if {[info exists ::env(CLOCK_TREE_CLOCK_LAYER)] && $::env(CLOCK_TREE_CLOCK_LAYER) ne ""} {
        if {[catch {set_wire_rc -clock -layer $::env(CLOCK_TREE_CLOCK_LAYER)} message]} {
            give_up "set_wire_rc -clock -layer $::env(CLOCK_TREE_CLOCK_LAYER) failed: $message"
        }
        say "clock wires estimated on $::env(CLOCK_TREE_CLOCK_LAYER)"
        append parasitics ", clock wires on $::env(CLOCK_TREE_CLOCK_LAYER)"
    }
    estimate_parasitics -placement
}

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
say "reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
    give_up "read_sdc failed: $message"
}

# Hold the shift enable at the scan flops instead of at the port
# With SE held at 1, OpenSTA keeps only the falling CLK to GCLK arc of the kit's clock gate, so every gated flop would lose its rising clock. The gates' enables are left free, which passes the clock as a gate that is open in shift does.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enables
    say "shift: scan_en held at [llength $scan_enables] scan flop SE pins and left free at the clock gates"
}
sta::worst_slack_cmd max

# Collect every pin of the clock network
# A clock pin whose instance passes the clock on from an output is part of the tree, and any other is a sink.
set tree_pins {}
set tree_cells [dict create]
set sinks {}
set foreign {}
foreach inst [get_cells *] {
    set inputs {}
    set passes 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![sta::is_clock $pin]} {
            continue
        }
        if {[$pin is_driver]} {
            set passes 1
            lappend tree_pins $pin
        } else {
            lappend inputs $pin
        }
    }
    $pins finish
    if {![llength $inputs]} {
        continue
    }
    if {$passes} {
        lappend tree_pins {*}$inputs
        dict set tree_cells [get_full_name $inst] [[$inst liberty_cell] name]
    } else {
        lappend sinks {*}$inputs
    }
}
set registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
}
set register_sinks {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} {
        lappend register_sinks $pin
        dict unset registers $name
    } else {
        lappend foreign $pin
    }
}
set unclocked [dict keys $registers]
say "clock network: [llength $tree_pins] tree pins on [dict size $tree_cells] cells, [llength $register_sinks] register and macro clock pins"
if {[llength $foreign]} {
    say "note: [llength $foreign] clock pins that are no register clock pin, first [get_full_name [lindex $foreign 0]]"
}

# Check that every SRAM macro is clocked
set block_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend block_masters [[$inst getMaster] getName]
    }
}
set macro_names {}
foreach inst [get_cells *] {
    if {[$inst liberty_cell] ne "NULL" && [[$inst liberty_cell] name] in $block_masters} {
        lappend macro_names [get_full_name $inst]
    }
}
if {[llength $macro_names] != [llength $block_masters]} {
    give_up "found [llength $macro_names] of the database's [llength $block_masters] SRAM macros in the timing network"
}
set clocked [dict create]
foreach pin $register_sinks {
    dict set clocked [get_full_name [$pin instance]] 1
}
foreach name $macro_names {
    if {![dict exists $clocked $name]} {
        give_up "SRAM macro $name has no clocked clock pin"
    }
}
say "[llength $macro_names] SRAM macros, all clocked"

# Tell whether a sink is behind a clock gate, walking up through buffers and inverters
set gated_net [dict create]
proc behind_gate {net} {
    global gated_net tree_cells
    set name [get_full_name $net]
    if {[dict exists $gated_net $name]} {
        return [dict get $gated_net $name]
    }
    set result 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_driver] || [$pin is_top_level_port]} {
            continue
        }
        set driver [$pin instance]
        set cell [[$driver liberty_cell] name]
        if {[string match ICG* $cell]} {
            set result 1
        } elseif {[dict exists $tree_cells [get_full_name $driver]]} {
            set inputs [$driver pin_iterator]
            while {[$inputs has_next]} {
                set input [$inputs next]
                if {![$input is_driver] && [sta::is_clock $input] && [$input net] ne "NULL"} {
                    set result [behind_gate [$input net]]
                }
            }
            $inputs finish
        }
    }
    $pins finish
    dict set gated_net $name $result
    return $result
}

# Late rise arrival at a pin, per clock, less the clock edge that launched it
proc late_rise {pin} {
    set found [dict create]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
            continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        if {![dict exists $found $clock] || $latency > [lindex [dict get $found $clock] 0]} {
            dict set found $clock [list $latency $edge]
        }
    }
    $paths finish
    return $found
}

# Measure insertion delay at every sink
set arrivals [dict create]
set unreached [dict create]
set inverted 0
foreach pin $register_sinks {
    set gated [behind_gate [$pin net]]
    set found [late_rise $pin]
    if {![dict size $found]} {
        foreach clock [get_property $pin clocks] {
            dict lappend unreached [get_name $clock] [list [get_full_name $pin] $gated]
        }
        continue
    }
    dict for {clock entry} $found {
        lassign $entry latency edge
        if {$edge eq "fall"} {
            incr inverted
        }
        dict lappend arrivals $clock [list [picoseconds $latency] $gated [get_full_name $pin]]
    }
}
if {$inverted} {
    say "note: $inverted sinks see their rise from the falling clock edge, and their latency counts from that edge"
}

# Write every sink's latency to a file when asked, for study of a tree
if {[info exists ::env(CLOCK_TREE_DUMP)] && $::env(CLOCK_TREE_DUMP) ne ""} {
    set dump [open $::env(CLOCK_TREE_DUMP) w]
    dict for {clock entries} $arrivals {
        foreach entry $entries {
            puts $dump "$clock $entry"
        }
    }
    close $dump
    say "sink latencies written to $::env(CLOCK_TREE_DUMP)"
}

# Measure slew at every tree and sink pin, per clock
set slews [dict create]
set slew_pins [dict create]
set over_slew {}
foreach pin [concat $tree_pins $register_sinks] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit(slew)} {
        lappend over_slew [list $slew $pin]
    }
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $slews $name] || $slew > [lindex [dict get $slews $name] 0]} {
            dict set slews $name [list $slew [get_full_name $pin] [dict exists $tree_cells [get_full_name [$pin instance]]]]
        }
        dict incr slew_pins $name
    }
}

# Judge each clock
set failures 0
if {[llength $unclocked]} {
    puts "CLOCK_TREE FAIL $label: [llength $unclocked] register clock pins receive no clock, first [lindex $unclocked 0]"
    incr failures
}
set format "%-3s %-6s %-9s %6s %6s %9s %-4s %8s %-4s %8s %-4s %8s %8s %8s"
puts [format $format corner mode clock sinks gated insert_ps "" skew_ps "" slew_ps "" mean_ps gated_ps ungated_ps]
foreach clock {clk ring_clk} {
    # Count sinks that see a clock but no rising edge, which STA then never checks on that edge
    if {[dict exists $unreached $clock]} {
        set missing [dict get $unreached $clock]
        set behind 0
        foreach entry $missing {
            incr behind [lindex $entry 1]
        }
        puts "CLOCK_TREE FAIL $label $clock: [llength $missing] sinks ($behind behind clock gates) have no propagated rise arrival, first [lindex $missing 0 0]"
        incr failures
    }
    if {![dict exists $arrivals $clock]} {
        puts "CLOCK_TREE ERROR $label: clock $clock reaches no register or macro clock pin"
        incr failures
        continue
    }
    set entries [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $entries 0] early _ early_pin
    lassign [lindex $entries end] late _ late_pin
    set skew [expr {$late - $early}]
    set total 0.0
    set gated_total 0.0
    set gated_count 0
    foreach entry $entries {
        lassign $entry latency gated
        set total [expr {$total + $latency}]
        if {$gated} {
            set gated_total [expr {$gated_total + $latency}]
            incr gated_count
        }
    }
    set count [llength $entries]
    set mean [expr {$total / $count}]
    set gated_mean [expr {$gated_count ? [format %.1f [expr {$gated_total / $gated_count}]] : "-"}]
    set ungated_count [expr {$count - $gated_count}]
    set ungated_mean [expr {$ungated_count ? [format %.1f [expr {($total - $gated_total) / $ungated_count}]] : "-"}]
    lassign [dict get $slews $clock] slew slew_pin
    set results [list [verdict $late $limit(insertion)] [verdict $skew $limit(skew)] [verdict $slew $limit(slew)]]
    puts [format $format $corner $mode $clock $count $gated_count [format %.1f $late] [lindex $results 0] \
        [format %.1f $skew] [lindex $results 1] [format %.1f $slew] [lindex $results 2] [format %.1f $mean] $gated_mean $ungated_mean]
    puts "    latest sink   [format %6.1f $late] ps  $late_pin"
    puts "    earliest sink [format %6.1f $early] ps  $early_pin"
    puts "    worst slew    [format %6.1f $slew] ps  $slew_pin ([dict get $slew_pins $clock] pins read)"
    foreach result $results figure {insertion skew slew} value [list $late $skew $slew] {
        if {$result eq "FAIL"} {
            puts "CLOCK_TREE FAIL $label $clock $figure [format %.1f $value] ps over $limit($figure) ps"
            incr failures
        }
    }
}
# Name the drivers of the pins over the slew limit, worst first, so that a repair knows which arms to mend
if {[llength $over_slew]} {
    set drivers [dict create]
    foreach entry [lsort -real -decreasing -index 0 $over_slew] {
        lassign $entry slew pin
        set driver "-"
        set fanout 0
        set net [$pin net]
        if {$net ne "NULL"} {
            set fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
            set pins [$net pin_iterator]
            while {[$pins has_next]} {
                set other [$pins next]
                if {[$other is_driver] && ![$other is_top_level_port]} {
                    set driver "[get_full_name [$other instance]] [[[$other instance] liberty_cell] name]"
                }
            }
            $pins finish
        }
        dict lappend drivers $driver [list $slew [get_full_name $pin] $fanout]
    }
    say "[llength $over_slew] clock pins over $limit(slew) ps of slew, on [dict size $drivers] nets"
    set shown 0
    dict for {driver entries} $drivers {
        if {[incr shown] > 40} {
            break
        }
        lassign [lindex $entries 0] slew name fanout
        puts "    over slew [format %6.1f $slew] ps  $name, driven by $driver, fanout $fanout, [llength $entries] pins over"
    }
}
say "limits: insertion $limit(insertion) ps, skew $limit(skew) ps, slew $limit(slew) ps; parasitics $parasitics"

if {$failures} {
    puts "CLOCK_TREE $label FAIL ($failures)"
    exit 1
}
puts "CLOCK_TREE $label PASS"
exit 0
