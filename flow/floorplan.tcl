# Macro floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set track_offset [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_offset}]

# Snap a coordinate down to the site grid
proc snap_x {x} {
    upvar 1 core_llx origin site_width step
    return [expr {$origin + (($x - $origin) / $step) * $step}]
}

# Find the nearest row-grid height at or below y that puts a macro's pins on the M4 tracks
# Pin rows sit at a 48 nm pitch and rows at 270 nm, so the two grids meet every 2.16 um, and a flipped macro needs the other half of that step.
proc fit_y {inst orientation y} {
    upvar 1 core_lly origin row_height step track_offset track_offset track_pitch pitch
    set master [$inst getMaster]
    set pin_box [[$master findMTerm clk] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$orientation in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set y [expr {$origin + (($y - $origin) / $step) * $step}]
    for {set tries 0} {$tries < 64} {incr tries} {
        if {($y + $pin_y - $track_offset) % $pitch == 0} {
            return $y
        }
        set y [expr {$y - $step}]
    }
    utl::error FLW 910 "floorplan: no row position puts the pins of [$inst getName] on the M4 tracks"
}

# Sort the macros of one master by the array index in their instance names
# A two-level generate gives two indices (group, bank); a flat one gives the bank number alone.
proc find_macros {block master_name hierarchy} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [$inst getName]
        if {![string match "${hierarchy}/*" $name]} {
            utl::error FLW 911 "floorplan: $master_name $name is outside $hierarchy"
        }
        set indices [regexp -all -inline {\[[0-9]+\\?\]} $name]
        set key 0
        foreach index $indices {
            regexp {[0-9]+} $index number
            set key [expr {$key * 64 + $number}]
        }
        lappend found [list $key $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# Place one macro at a lower-left corner in database units
proc place_at {inst x y orientation} {
    upvar 1 dbu dbu
    place_macro -macro_name [$inst getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation -exact
}

set banks [find_macros $block fakeram_256x64 u_buffer]
set templates [find_macros $block fakeram7_64x256 u_segmenter]
set records [find_macros $block fakeram7_64x28 u_segmenter]
if {[llength $banks] != 16 || [llength $templates] != 4 || [llength $records] != 3} {
    utl::error FLW 912 "floorplan: expected 16 banks, 4 templates and 3 records, found [llength $banks], [llength $templates] and [llength $records]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set template_master [[lindex $templates 0] getMaster]
set template_width [$template_master getWidth]
set template_height [$template_master getHeight]
set record_master [[lindex $records 0] getMaster]
set record_height [$record_master getHeight]

# Bank rows along the north edge
# Each group of four banks is a 2 x 2 block with its pin edges on a shared channel. Row A, the upper one, is flipped north-south so that the four clock pins of a group meet mid-channel. Groups stand back to back from the west edge.
set bank_channel [expr {round(14.0 * $dbu)}]
set row_a_y [fit_y [lindex $banks 0] MX [expr {$core_ury - $bank_height}]]
set row_b_y [fit_y [lindex $banks 0] R0 [expr {$row_a_y - $bank_height}]]
set group_width [expr {2 * $bank_width + $bank_channel}]
set bank_channels {}
for {set group 0} {$group < 4} {incr group} {
    set west_x [snap_x [expr {$core_llx + $group * $group_width}]]
    set east_x [snap_x [expr {$west_x + $bank_width + $bank_channel}]]
    set group_banks [lrange $banks [expr {4 * $group}] [expr {4 * $group + 3}]]
    place_at [lindex $group_banks 0] $west_x $row_b_y MY
    place_at [lindex $group_banks 1] $east_x $row_b_y R0
    place_at [lindex $group_banks 2] $west_x $row_a_y R180
    place_at [lindex $group_banks 3] $east_x $row_a_y MX
    lappend bank_channels [list [expr {$west_x + $bank_width}] $east_x $row_b_y]
}

# Template block in the northeast corner
# Same arrangement as a bank group. The four templates bring 2,084 signal pins to their channel, almost four times a bank group's 556, so the channel is widened in proportion to 52 um. An 8 um channel left the pins to escape over the macros on M6 alone, the only free horizontal layer there, and global routing overflowed for 30 iterations.
set template_channel [expr {round(52.0 * $dbu)}]
set east_x [snap_x [expr {$core_urx - $template_width}]]
set west_x [snap_x [expr {$east_x - $template_channel - $template_width}]]
set upper_y [fit_y [lindex $templates 0] MX [expr {$core_ury - $template_height}]]
set lower_y [fit_y [lindex $templates 0] R0 [expr {$upper_y - $template_height}]]
place_at [lindex $templates 0] $west_x $lower_y MY
place_at [lindex $templates 1] $east_x $lower_y R0
place_at [lindex $templates 2] $west_x $upper_y R180
place_at [lindex $templates 3] $east_x $upper_y MX
set template_mouth [list [expr {$west_x + $template_width}] $east_x $lower_y]

# Descriptor records below the templates, pins west toward the segmenter
set record_gap [expr {round(10.0 * $dbu)}]
set record_x $west_x
set record_y [fit_y [lindex $records 0] R0 [expr {$lower_y - $record_gap - $record_height}]]
foreach record $records {
    place_at $record $record_x $record_y R0
    set record_y [fit_y $record R0 [expr {$record_y - $record_height}]]
}

# Fix every macro
# The keep-out around each macro comes from the rows that tapcell cuts at MACRO_ROWS_HALO_X and _Y. An instance halo is left out, because the global placer diverges with it (GPL-0305).
foreach inst [concat $banks $templates $records] {
    $inst setPlacementStatus FIRM
}

# Keep logic out of the channel mouths
# Left open, the placer fills the channel ends with logic and global routing overflows where the buses leave.
set mouth_depth [expr {round(6.0 * $dbu)}]
foreach channel [concat $bank_channels [list $template_mouth]] {
    lassign $channel x1 x2 y
    set blockage [odb::dbBlockage_create $block $x1 [expr {$y - $mouth_depth}] $x2 [expr {$y + $mouth_depth}]]
    $blockage setSoft
}

utl::info FLW 913 "floorplan: placed [llength $banks] banks, [llength $templates] templates and [llength $records] records, [llength $bank_channels] bank channels"
