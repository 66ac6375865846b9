# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_llx [expr {double([$die xMin]) / $dbu}]
set die_lly [expr {double([$die yMin]) / $dbu}]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]

# Collect a bus's pins in bit order
proc bus_pins {block prefix} {
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $prefix} {
            lappend pins [list 0 $name]
        } elseif {[string first "${prefix}\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> bit]} {
            lappend pins [list $bit $name]
        }
    }
    set names {}
    foreach entry [lsort -integer -index 0 $pins] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# Find how far up each side edge is free of macros
# Macros stand flush with the north edge, so pins on the west and east edges go below the lowest macro at that edge.
set margin 4.0
set west_top [expr {$die_ury - $margin}]
set east_top [expr {$die_ury - $margin}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $dbu - $margin}]
    if {double([$box xMin]) / $dbu - $die_llx < 20.0} {
        set west_top [expr {min($west_top, $bottom)}]
    }
    if {$die_urx - double([$box xMax]) / $dbu < 20.0} {
        set east_top [expr {min($east_top, $bottom)}]
    }
}

# Put the payload stream low on the west edge and the descriptors above it
set payload [concat [bus_pins $block s_axis_tdata] [bus_pins $block s_axis_tkeep] \
    [bus_pins $block s_axis_tlast] [bus_pins $block s_axis_tvalid] [bus_pins $block s_axis_tready]]
set descriptor [concat [bus_pins $block desc_data] [bus_pins $block desc_valid] [bus_pins $block desc_ready]]
set west_bottom [expr {$die_lly + 12.0}]
set split [expr {$west_bottom + ($west_top - $west_bottom) * [llength $payload] / double([llength $payload] + [llength $descriptor])}]
set_io_pin_constraint -region left:${west_bottom}-${split} -pin_names $payload -group -order
set_io_pin_constraint -region left:${split}-${west_top} -pin_names $descriptor -group -order

# Put the MAC stream on the east edge below the templates
set mac [concat [bus_pins $block m_axis_tdata] [bus_pins $block m_axis_tkeep] \
    [bus_pins $block m_axis_tlast] [bus_pins $block m_axis_tvalid] [bus_pins $block m_axis_tready]]
set_io_pin_constraint -region right:[expr {$die_lly + $margin}]-${east_top} -pin_names $mac -group -order

# Put the core clock and reset at the southwest corner
set_io_pin_constraint -region bottom:[expr {$die_llx + 3.0}]-[expr {$die_llx + 10.0}] -pin_names {clk rst_n} -group -order

# Put the ring ports in the west half of the south edge
set ring [concat {ring_clk ring_rst_n} [bus_pins $block ring_in_data] [bus_pins $block ring_in_valid] \
    [bus_pins $block ring_out_data] [bus_pins $block ring_out_valid]]
set ring_east [expr {$die_llx + 0.45 * ($die_urx - $die_llx)}]
set_io_pin_constraint -region bottom:[expr {$die_llx + 20.0}]-${ring_east} -pin_names $ring

# Let the scan ports follow the ends of their chains along the south edge
set scan [concat {scan_mode scan_en} [bus_pins $block scan_in] [bus_pins $block scan_out]]
set_io_pin_constraint -region bottom:[expr {$die_llx + 15.0}]-[expr {$die_urx - 5.0}] -pin_names $scan
