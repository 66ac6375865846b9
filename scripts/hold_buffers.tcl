# Hold buffers by the pin that they serve
# Run as: openroad -exit -no_init -no_splash scripts/hold_buffers.tcl with HOLD_BUFFERS_ODB set to a database.
# A hold buffer is a cell whose name begins with "hold". Each chain of them is followed to the pins that it drives, and the chain is counted once for each kind of pin.

set odb_file $::env(HOLD_BUFFERS_ODB)
if {![file readable $odb_file]} {
    puts "HOLD_BUFFERS FAIL cannot read '$odb_file'"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# Sort a load pin into the kind of path that ends there
proc pin_kind {term} {
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock]} {
        return "SRAM input ($pin)"
    }
    set name [$master getName]
    if {[string match SDF* $name]} {
        return [expr {$pin eq "SI" ? "scan shift (SI)" : ($pin eq "SE" ? "scan enable (SE)" : "flop data ($pin)")}]
    }
    if {[string match ICG* $name]} {
        return "clock gate enable ($pin)"
    }
    if {[string match DFF* $name] || [string match DLL* $name]} {
        return "flop data ($pin)"
    }
    return "logic"
}

# Follow each chain from its first buffer
set counts [dict create]
set buffers 0
set chains 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr buffers

    # Start only at a buffer whose driver is no hold buffer
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set driven_by_hold 0
    foreach term [[$input getNet] getITerms] {
        if {[$term isOutputSignal] && [string match hold* [[$term getInst] getName]]} {
            set driven_by_hold 1
        }
    }
    if {$driven_by_hold} {
        continue
    }
    incr chains
    set length 0
    set kinds [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr length
        foreach term [$current getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            foreach load [[$term getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[string match hold* [[$load getInst] getName]]} {
                    lappend queue [$load getInst]
                } else {
                    dict set kinds [pin_kind $load] 1
                }
            }
        }
    }
    foreach kind [dict keys $kinds] {
        dict incr counts "$kind chains"
        dict incr counts "$kind buffers" $length
    }
}

puts "hold_buffers: $buffers hold buffers in $chains chains in [file tail [file dirname $odb_file]]/[file tail $odb_file]"
set kinds [lsort -unique [lmap key [dict keys $counts] {regsub { (chains|buffers)$} $key {}}]]
puts [format "%-34s %8s %8s" "pin served" chains buffers]
foreach kind $kinds {
    puts [format "%-34s %8d %8d" $kind [dict get $counts "$kind chains"] [dict get $counts "$kind buffers"]]
}
puts "hold_buffers: a chain that serves pins of several kinds is counted under each"
exit 0
