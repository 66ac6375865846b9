# Detailed routing setup

# Put the clock rules back for the detailed router
source [file join [file dirname [info script]] clock_rules.tcl]
restore_clock_rules
