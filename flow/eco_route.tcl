# Closing ECO route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_repaired.odb 6_0_eco_repaired.sdc

set block [ord::get_db_block]
set free_file $::env(RESULTS_DIR)/6_0_eco_free_nets.txt
set log_file $::env(LOG_DIR)/6_0_eco_route.log

# Free the nets that an earlier attempt named, and route them again globally
set free {}
if {[file readable $free_file]} {
    set handle [open $free_file]
    set free [lsort -unique [split [string trim [read $handle]]]]
    close $handle
}
if {[llength $free] > 0} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -start_incremental
    foreach name $free {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    utl::info FLW 956 "eco: wires taken off [llength $free] more nets named by earlier attempts"
}

# Put the clock rules back for the detailed router
source [file join [file dirname [info script]] clock_rules.tcl]
restore_clock_rules

# Route the nets without wires
# A router that stops on a pin without an access point (DRT-1231) has already taken the wires out of this session's block. The attempt therefore records every net on the named pins' cells and stops, and the next attempt starts again from the repaired block with those nets freed too.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    set pins {}
    set handle [open $log_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    if {[llength $pins] == 0} {
        utl::error FLW 953 "eco: detailed route failed: $message"
    }
    set named {}
    foreach pin $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 957 "eco: detailed route named $pin, whose cell is not in the block"
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend named [$net getName]
            }
        }
    }
    set handle [open $free_file a]
    puts $handle [join $named "\n"]
    close $handle
    utl::error FLW 954 "eco: detailed route stopped on pins without an access point ([join $pins {, }]); their cells' nets are recorded for the next attempt"
}

# Stop on a route that ends with violations, so that no GDS is written from it
set drc_file $::env(REPORTS_DIR)/6_0_eco_drc.rpt
if {[file exists $drc_file] && [file size $drc_file] > 0} {
    set handle [open $drc_file]
    set markers [regexp -all {violation type} [read $handle]]
    close $handle
    if {$markers > 0} {
        utl::error FLW 955 "eco: detailed route ended with $markers violations ($drc_file)"
    }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
