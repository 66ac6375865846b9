# Floorplan and scan check

set script_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $script_dir]
if {[info exists ::env(FLOW_RESULTS)]} {
    set results $::env(FLOW_RESULTS)
} else {
    set results $project_root/build/flow/results/asap7/tso/base
}
set config_file $project_root/flow/config.mk
set failures 0
set open_items 0

# Read the misses that signoff/pending lists under the check's own keys
set pending_keys {}
if {[file exists $project_root/signoff/pending]} {
    set handle [open $project_root/signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}

# Report one checked item
# A miss listed in signoff/pending under the item's name, with underscores for spaces, is reported
# as open and does not fail the check, as the sign-off command treats its own pending items.
proc check {item ok detail} {
    global failures open_items pending_keys
    if {$ok} {
        puts "PASS $item: $detail"
    } elseif {[lsearch -exact $pending_keys [string map {" " _} $item]] >= 0} {
        puts "OPEN $item: $detail (listed in signoff/pending)"
        incr open_items
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Open a database of its own
proc open_database {path} {
    if {![file exists $path]} {
        return ""
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Read the flow settings
set settings [dict create]
if {[file exists $config_file]} {
    set handle [open $config_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $handle
}
puts "Checking $config_file"
foreach {name expected} {DIE_AREA {0 0 335.731 169.866} CORE_AREA {2.052 2.16 333.72 167.67} MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    check "setting $name" [expr {$value eq $expected}] "$value, planned $expected"
}

# Starting utilization on the floorplan
set floorplan_path $results/2_floorplan.odb
puts "Checking $floorplan_path"
set floorplan_db [open_database $floorplan_path]
if {$floorplan_db eq ""} {
    check "floorplan database" 0 "$floorplan_path is missing"
} else {
    set block [[$floorplan_db getChip] getBlock]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $cell_area / $core_area}]
    check "starting utilization" [expr {abs($utilization - 54.0) <= 1.0}] \
        "[format %.2f $utilization]% of the core (cells, taps and macros), planned 54% within a point"
}

set placed_path $results/3_place.odb
puts "Checking $placed_path"
set placed_db [open_database $placed_path]
if {$placed_db eq ""} {
    check "placed database" 0 "$placed_path is missing"
    puts "floorplan check: $failures failed"
    exit 1
}
set tech [$placed_db getTech]
set block [[$placed_db getChip] getBlock]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    check "$name outline" [expr {abs($ratio - 2.0) <= 0.1}] \
        "[microns [$box dx]] x [microns [$box dy]] um, width over height [format %.3f $ratio], planned 2 within 5% with the long side east-west"
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts "INFO placed utilization: [format %.2f [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]% after placement repair"

# Find the macros
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set key 0
            foreach index [regexp -all -inline {\[[0-9]+\\?\]} [$inst getName]] {
                regexp {[0-9]+} $index number
                set key [expr {$key * 64 + $number}]
            }
            lappend found [list $key $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}
set banks [macros_of $block fakeram_256x64]
set templates [macros_of $block fakeram7_64x256]
set records [macros_of $block fakeram7_64x28]
check "macro count" [expr {[llength $banks] == 16 && [llength $templates] == 4 && [llength $records] == 3}] \
    "[llength $banks] fakeram_256x64, [llength $templates] fakeram7_64x256, [llength $records] fakeram7_64x28, planned 16, 4 and 3"
set macros [concat $banks $templates $records]

# Check grids, status and overlap of every macro
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [expr {max(1, round([$tech getManufacturingGrid] * $dbu / 1000.0))}]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_offset [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_offset}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set status [$inst getPlacementStatus]
    set inside [expr {$x >= [$core xMin] && $y >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0 && ($x - [$core xMin]) % $site_width == 0 && ($y - [$core yMin]) % $row_height == 0}]
    set off_track 0
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$pin getBBox]
        if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_offset) % $track_pitch != 0} {
            incr off_track
        }
    }
    check "macro $name placement" [expr {$status in {FIRM LOCKED COVER} && $inside && $on_grid && $off_track == 0}] \
        "at ([microns $x], [microns $y]) [$inst getOrient], $status, [expr {$inside ? "inside" : "outside"}] the core, [expr {$on_grid ? "on" : "off"}] the manufacturing, site and row grids, $off_track pins off the M4 tracks"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
check "macro overlap" [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Check that every supply pin is on its net
set floating {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
check "supply pins" [expr {[llength $floating] == 0}] \
    "[llength $floating] supply pins off their net [lrange $floating 0 4]"

# Check the bank groups
# Within a group the west column has its pins east (MY, or R180 in row A) and the east column its pins west (R0, or MX in row A). Row A is flipped north-south.
set channel_min [expr {round(13.5 * $dbu)}]
set channel_max [expr {round(14.5 * $dbu)}]
set flush [expr {round(2.2 * $dbu)}]
set bank_channels {}
if {[llength $banks] == 16} {
    for {set group 0} {$group < 4} {incr group} {
        lassign [lrange $banks [expr {4 * $group}] [expr {4 * $group + 3}]] west_b east_b west_a east_a
        set orientations [list [$west_b getOrient] [$east_b getOrient] [$west_a getOrient] [$east_a getOrient]]
        check "bank group $group orientation" [expr {$orientations eq {MY R0 R180 MX}}] \
            "row B west, row B east, row A west, row A east are [join $orientations {, }], planned MY, R0, R180, MX"
        set channel [expr {[[$east_b getBBox] xMin] - [[$west_b getBBox] xMax]}]
        set aligned [expr {[[$west_a getBBox] xMin] == [[$west_b getBBox] xMin] && [[$east_a getBBox] xMin] == [[$east_b getBBox] xMin]}]
        set stacked [expr {[[$west_a getBBox] yMin] - [[$west_b getBBox] yMax]}]
        set top_gap [expr {[$core yMax] - [[$west_a getBBox] yMax]}]
        check "bank group $group position" [expr {$channel >= $channel_min && $channel <= $channel_max && $aligned
                && $stacked >= 0 && $stacked < $row_height && $top_gap < $flush && [[$east_a getBBox] yMin] == [[$west_a getBBox] yMin]}] \
            "pin channel [microns $channel] um (planned 14), rows [expr {$aligned ? "aligned" : "not aligned"}], row A [microns $stacked] um above row B, [microns $top_gap] um below the north edge"
        lappend bank_channels [list [[$west_b getBBox] xMax] [[$east_b getBBox] xMin] [[$west_b getBBox] yMin]]
    }
    set first_gap [expr {[[[lindex $banks 0] getBBox] xMin] - [$core xMin]}]
    set spread 0
    for {set group 1} {$group < 4} {incr group} {
        set gap [expr {[[[lindex $banks [expr {4 * $group}]] getBBox] xMin] - [[[lindex $banks [expr {4 * $group - 3}]] getBBox] xMax]}]
        set spread [expr {max($spread, $gap)}]
    }
    check "bank row" [expr {$first_gap < $site_width && $spread < $row_height}] \
        "groups start [microns $first_gap] um from the west edge and stand back to back ([microns $spread] um at most between them)"
}

# Check the template block and the records
if {[llength $templates] == 4} {
    lassign $templates west_lower east_lower west_upper east_upper
    set orientations [list [$west_lower getOrient] [$east_lower getOrient] [$west_upper getOrient] [$east_upper getOrient]]
    check "template orientation" [expr {$orientations eq {MY R0 R180 MX}}] \
        "lower west, lower east, upper west, upper east are [join $orientations {, }], planned MY, R0, R180, MX"
    set channel [expr {[[$east_lower getBBox] xMin] - [[$west_lower getBBox] xMax]}]
    set east_gap [expr {[$core xMax] - [[$east_upper getBBox] xMax]}]
    set top_gap [expr {[$core yMax] - [[$east_upper getBBox] yMax]}]
    set stacked [expr {[[$west_upper getBBox] yMin] - [[$west_lower getBBox] yMax]}]
    check "template position" [expr {abs($channel - 52 * $dbu) <= $dbu / 2 && $east_gap < $site_width && $top_gap < $flush && $stacked >= 0 && $stacked < $flush}] \
        "pin channel [microns $channel] um (planned 52), [microns $east_gap] um from the east edge, [microns $top_gap] um below the north edge, upper row [microns $stacked] um above the lower"
    set template_channel [list [[$west_lower getBBox] xMax] [[$east_lower getBBox] xMin] [[$west_lower getBBox] yMin]]
    set template_west [[$west_lower getBBox] xMin]
    set template_bottom [[$west_lower getBBox] yMin]
    foreach record $records {
        set box [$record getBBox]
        check "record [$record getName]" [expr {[$record getOrient] eq "R0" && [$box yMax] <= $template_bottom && [$box xMin] >= $template_west}] \
            "[$record getOrient] at ([microns [$box xMin]], [microns [$box yMin]]), planned R0 south of the templates"
    }
}

# Check the keep-out rows around the macros
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set crowded 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax]
                && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            incr crowded
        }
    }
}
check "macro keep-out" [expr {$crowded == 0}] "$crowded rows within [microns $halo] um of a macro"

# Check the soft blockages at the channel mouths
set channels [concat $bank_channels [expr {[info exists template_channel] ? [list $template_channel] : {}}]]
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft_boxes [$blockage getBBox]
    }
}
foreach channel $channels {
    lassign $channel x1 x2 y
    set covered 0
    foreach box $soft_boxes {
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] < $y && [$box yMax] > $y} {
            set covered 1
        }
    }
    check "channel mouth at x [microns $x1] to [microns $x2]" $covered \
        "[expr {$covered ? "a soft blockage covers" : "no soft blockage covers"}] the mouth at y [microns $y]"
}

# Check the taps along every row
set tap_reach [expr {round(25.0 * $dbu)}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set worst_reach 0
set worst_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend xs $x
            }
        }
    }
    if {[llength $xs] == 0} {
        set reach [$box dx]
    } else {
        set xs [lsort -integer $xs]
        set reach [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set reach [expr {max($reach, ([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) / 2)}]
        }
    }
    if {$reach > $worst_reach} {
        set worst_reach $reach
        set worst_row [$row getName]
    }
}
check "taps" [expr {$worst_reach <= $tap_reach}] \
    "every row point is within [microns $worst_reach] um of a tap in its row (worst $worst_row), allowed 25"

# Check pin sides and layers
set side_of {}
set wrong_side {}
set wrong_layer {}
set unplaced {}
set min_layer [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set max_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set corner_reach [expr {round(15.0 * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] == 0} {
        lappend unplaced $name
        continue
    }
    set box [lindex $boxes 0]
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < $min_layer || $level > $max_layer} {
        lappend wrong_layer $name
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + $dbu / 10} {
        set side west
    } elseif {$x >= [$die xMax] - $dbu / 10} {
        set side east
    } elseif {$y <= [$die yMin] + $dbu / 10} {
        set side south
    } else {
        set side north
    }
    switch -glob $name {
        desc_* - s_axis_* { set planned west }
        m_axis_* { set planned east }
        ring_* - scan_* { set planned south }
        clk - rst_n { set planned corner }
        default { set planned none }
    }
    if {$planned eq "corner"} {
        set reach [expr {$x - [$die xMin] + $y - [$die yMin]}]
        set ok [expr {$side in {west south} && $reach <= $corner_reach}]
        check "pin $name" $ok "$side edge, [microns $reach] um from the southwest corner along the edges, planned within 15"
    } elseif {$side ne $planned} {
        lappend wrong_side "$name ($side, planned $planned)"
    }
}
check "pins placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
check "pin sides" [expr {[llength $wrong_side] == 0}] \
    "[llength $wrong_side] pins off their planned edge [lrange $wrong_side 0 4]"
check "pin layers" [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] pins outside [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] [lrange $wrong_layer 0 4]"

# Scan chains
# A chain runs from scan_in[i] through SI and QN of each flop to scan_out[i], through any buffers or inverters that repair has added.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}
proc is_inverting {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}
proc repeater_pins {inst} {
    set input ""
    set output ""
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            set input $pin
        } elseif {[$pin isOutputSignal]} {
            set output $pin
        }
    }
    return [list $input $output]
}

# Find what a net feeds in the chain: SI pins and scan_out ports, with the inversions on the way
proc chain_loads {net inversions} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inversions]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend loads [list flop $inst $inversions]
        } elseif {[is_repeater $inst]} {
            set output [lindex [repeater_pins $inst] 1]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend loads {*}[chain_loads [$output getNet] [expr {$inversions + [is_inverting $inst]}]]
            }
        }
    }
    return $loads
}

# Trace a pin's net back through repeaters and clock gates to a port
proc source_port {net} {
    global source_cache
    set name [$net getName]
    if {[info exists source_cache($name)]} {
        return $source_cache($name)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    foreach pin [$net getITerms] {
        if {$port ne "" || ![$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set input [lindex [repeater_pins $inst] 0]
        } else {
            continue
        }
        if {[$input getNet] ne "NULL"} {
            set port [source_port [$input getNet]]
        }
    }
    set source_cache($name) $port
    return $port
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend plain_flops [$inst getName]
    }
}
check "scan replacement" [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

set off_enable {}
foreach flop $scan_flops {
    set net [[$flop findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
        lappend off_enable [$flop getName]
    }
}
check "scan enable" [expr {[llength $off_enable] == 0}] \
    "[llength $off_enable] SE pins not driven from scan_en [lrange $off_enable 0 4]"

set on_chain [dict create]
set lengths {}
set chain_count 8
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set domain [expr {$chain == 7 ? "ring_clk" : "clk"}]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set problem ""
    set length 0
    set inversions 0
    set last ""
    set wrong_domain 0
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        set problem "scan_in\[$chain\] is unconnected"
    } else {
        set net [$in_port getNet]
        while {$problem eq ""} {
            set loads [chain_loads $net $inversions]
            if {[llength $loads] != 1} {
                set problem "[llength $loads] chain loads after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
                break
            }
            lassign [lindex $loads 0] kind target inversions
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    set problem "ends on $target"
                }
                break
            }
            if {[dict exists $on_chain [$target getName]]} {
                set problem "[$target getName] is reached twice"
                break
            }
            dict set on_chain [$target getName] $chain
            incr length
            incr inversions
            set clock_net [[$target findITerm CLK] getNet]
            if {$clock_net eq "NULL" || [source_port $clock_net] ne $domain} {
                incr wrong_domain
            }
            set last $target
            set net [[$target findITerm QN] getNet]
            if {$net eq "NULL"} {
                set problem "[$target getName] has no QN net"
            }
        }
    }
    set ends_on_first_stage [expr {$last ne "" && [regexp {sync[^/.]*[/.]stage1([^A-Za-z0-9_].*)?$} [$last getName]]}]
    check "scan chain $chain" [expr {$problem eq "" && $wrong_domain == 0 && !$ends_on_first_stage && $inversions % 2 == 0}] \
        "$length flops on $domain[expr {$problem eq "" ? "" : ", $problem"}], $wrong_domain from another domain, [expr {$inversions % 2 ? "inverting" : "non-inverting"}], last [expr {$last eq "" ? "none" : [$last getName]}][expr {$ends_on_first_stage ? " (a synchronizer first stage)" : ""}]"
    lappend lengths $length
}

set core_lengths [lrange $lengths 0 6]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
check "chain balance" [expr {$longest - $shortest <= 2 && [lindex $lengths 7] <= $longest}] \
    "core chains $shortest to $longest flops, ring chain [lindex $lengths 7]"
check "chain coverage" [expr {[dict size $on_chain] == [llength $scan_flops]}] \
    "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"

# Check that each synchronizer's first stage shifts straight into its second stage
set split_pairs {}
foreach flop $scan_flops {
    if {[regexp {^(.*sync[^/.]*[/.])stage1([^A-Za-z0-9_].*)?$} [$flop getName] -> prefix suffix]} {
        set loads [chain_loads [[$flop findITerm QN] getNet] 0]
        set next [expr {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" ? [[lindex $loads 0 1] getName] : ""}]
        if {$next ne "${prefix}stage2${suffix}"} {
            lappend split_pairs [$flop getName]
        }
    }
}
check "synchronizer stages" [expr {[llength $split_pairs] == 0}] \
    "[llength $split_pairs] first stages not followed by their second stage [lrange $split_pairs 0 4]"

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
if {$open_items > 0} {
    puts "floorplan check: $open_items open, listed in signoff/pending, and the rest passed"
    exit 0
}
puts "floorplan check: all passed"
