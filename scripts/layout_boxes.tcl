# Instance boxes for the layout picture

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

# Write the outline, then one line per placed instance
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set master [$inst getMaster]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    }
    set unit [lindex [split [$inst getName] /] 0]
    puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
