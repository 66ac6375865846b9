# Grid trial on the clock-tree database
set dbfile $::env(TRIAL_DB)
set pdnfile $::env(TRIAL_PDN)
set stem $::env(TRIAL_STEM)
set powerfile $::env(TRIAL_POWER)
set supply 0.63

read_db $dbfile
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Remove the old grid and its pins
set rebuild [expr {![info exists ::env(TRIAL_KEEP_GRID)]}]
foreach name [expr {$rebuild ? {VDD VSS} : {}}] {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
}
puts "removed old grid"

# Build the grid under trial
if {$rebuild} {
    source $pdnfile
    pdngen
    puts "built grid from $pdnfile"
}

# Check both nets
set grid_ok 1
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name -error_file $stem.$name.grid.rpt} message]} {
        puts "GRID $name FAIL $message"
        set grid_ok 0
    } else {
        puts "GRID $name PASS"
    }
}
if {[info exists ::env(TRIAL_WRITE)]} { write_db $stem.odb }

# Count supply metal per layer
foreach name {VDD VSS} {
    array unset area
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {![info exists area($layer)]} { set area($layer) 0.0 }
            set area($layer) [expr {$area($layer) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        }
    }
    foreach layer [lsort [array names area]] { puts [format "METAL %s %s %.1f" $name $layer $area($layer)] }
}

# Use the kit resistances, ohms per square and per cut
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Impose the instance powers
set powers [dict create]
set stream [open $powerfile]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    dict set powers $name $watts
}
close $stream
set total 0.0
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $powers $name]} {
        set watts [dict get $powers $name]
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        set total [expr {$total + $watts}]
        incr count
    }
}
puts [format "POWER %.4f mW on %d instances" [expr {$total * 1e3}] $count]

# Read the feed points
set sources [dict create]
set stream [open $::env(TRIAL_SOURCES)]
while {[gets $stream line] >= 0} {
    lassign $line name layer x y
    dict lappend sources $name [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $stream

# Feed each net only at its points
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    set vias {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getTopLayer] getName] eq "M7"} {
                    lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Turn the block pins into plain wires
    set port [lindex [$net getBTerms] 0]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach term [$net getBTerms] { foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    } }
    if {$port eq ""} { set port [odb::dbBTerm_create $net ${name}_feed] }
    set pin [odb::dbBPin_create $port]

    # Place a square the strap's width at each point, stretched to the nearest via when it covers none
    set placed 0
    set stretched 0
    foreach point [dict get $sources $name] {
        lassign $point layer x y
        set strap ""
        foreach s $straps {
            lassign $s x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set strap $s; break }
        }
        if {$strap eq ""} { puts "SOURCE $name $x $y lies on no M7 strap"; continue }
        lassign $strap x0 y0 x1 y1
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set left [expr {max($x0, min($x - $width / 2, $x1 - $width))}]
        set low [expr {max($y0, min($y - $width / 2, $y1 - $width))}]
        set right [expr {$left + $width}]
        set high [expr {$low + $width}]
        set best ""
        set inside 0
        foreach v $vias {
            lassign $v vx vy
            if {$vx < $x0 || $vx > $x1 || $vy < $y0 || $vy > $y1} continue
            if {$vx >= $left && $vx <= $right && $vy >= $low && $vy <= $high} { set inside 1; break }
            set distance [expr {abs($vy - $y) + abs($vx - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $vx $vy] }
        }
        if {!$inside && $best ne ""} {
            lassign $best distance vx vy
            set low [expr {min($low, $vy - 1)}]
            set high [expr {max($high, $vy + 1)}]
            incr stretched
        }
        odb::dbBox_create $pin [$tech findLayer $layer] $left $low $right $high
        incr placed
    }
    $pin setPlacementStatus FIRM
    puts "SOURCES $name $placed placed, $stretched stretched to a via"

    analyze_power_grid -net $name -voltage_file $stem.$name.voltage.csv -enable_em -em_outfile $stem.$name.current.csv
    # Write the network for the split, which stops at the macro sinks (map::at)
    if {[info exists ::env(TRIAL_SPICE)]} { catch {write_pg_spice -net $name $stem.$name.sp} message; puts "SPICE $name $message" }
}
puts "TRIAL DONE grid_ok $grid_ok"
