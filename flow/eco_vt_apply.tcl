# Threshold swaps on the routed block

# Read the routed block alone, without the flow's global routing state
read_db $::env(RESULTS_DIR)/6_0_base.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed instance to its new master
set handle [open $::env(RESULTS_DIR)/6_0_eco_vt_swaps.txt]
set swaps 0
foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        utl::error FLW 967 "eco_vt_apply: $name is not a $old in the routed block"
    }
    set master [$db findMaster $new]
    set box [$inst getBBox]
    set location [$inst getLocation]
    $inst swapMaster $master
    if {[$inst getLocation] ne $location || [$master getWidth] != [$box getDX]} {
        utl::error FLW 968 "eco_vt_apply: $name changed its place or width"
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
            utl::error FLW 966 "eco_vt_apply: [$net getName] on $name has no routed wire"
        }
    }
    incr swaps
}
close $handle
utl::info FLW 969 "eco_vt_apply: $swaps instances swapped to another threshold"

# Write the block as the round's filled result, since its wires and fill are unchanged
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
