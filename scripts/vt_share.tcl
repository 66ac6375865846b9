#!/usr/bin/env tclsh
# Threshold voltage share

# Run from a shell as 'vt_share.tcl [DATABASE] [LIMIT_PCT]'; the script starts openroad on itself.
if {[info commands ord::get_db] eq ""} {
    set project_root [file dirname [file dirname [file normalize [info script]]]]
    set results $project_root/build/flow/results/asap7/tso/base
    if {[info exists ::env(FLOW_RESULTS)]} {
        set results $::env(FLOW_RESULTS)
    }
    set ::env(VT_SHARE_ODB) [expr {$argc > 0 ? [lindex $argv 0] : "$results/6_final.odb"}]
    set ::env(VT_SHARE_LIMIT) [expr {$argc > 1 ? [lindex $argv 1] : 28}]
    if {$argc > 2 || ![string is double -strict $::env(VT_SHARE_LIMIT)]} {
        puts stderr "usage: [info script] \[DATABASE\] \[SLVT_LIMIT_PCT\]"
        exit 2
    }
    set status [catch {exec openroad -exit -no_init -no_splash [file normalize [info script]] >@ stdout 2>@ stderr} message options]
    if {$status} {
        set error_code [dict get $options -errorcode]
        if {[lindex $error_code 0] eq "CHILDSTATUS"} {
            exit [lindex $error_code end]
        }
        puts "VT_SHARE FAIL openroad did not run: $message"
        exit 1
    }
    exit 0
}

set odb_file $::env(VT_SHARE_ODB)
set limit $::env(VT_SHARE_LIMIT)

# Read the database
if {![file readable $odb_file]} {
    puts "VT_SHARE FAIL cannot read '$odb_file'"
    exit 1
}
puts "vt_share: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
    puts "VT_SHARE FAIL read_db: $message"
    exit 1
}
set block [ord::get_db_block]

# Sort masters into SRAM macros, physical-only cells and logic
# A physical-only cell has no signal pin: taps, fillers and decaps, which the flow adds in LVT.
set counts [dict create]
set physical_masters [dict create]
set unknown [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macro
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        dict incr unknown $name
        continue
    }
    set signals 0
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    set kind [expr {$signals ? "logic" : "physical"}]
    if {$kind eq "physical"} {
        dict incr physical_masters "$name ([$master getType])"
    }
    dict incr counts $kind,$flavour
}
if {[dict size $unknown]} {
    dict for {name count} $unknown {
        puts "vt_share: $count instances of $name, which has no threshold suffix"
    }
    puts "VT_SHARE FAIL [dict size $unknown] masters with no _L, _SL or _R suffix"
    exit 1
}

proc count {key} {
    global counts
    return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

# Report the shares
set macros [count macro]
puts "vt_share: $macros SRAM macros left out"
dict for {name number} $physical_masters {
    puts "vt_share: physical-only $name: $number, counted"
}
puts [format "%-28s %8s %8s %8s %8s %7s" cells LVT SLVT RVT total SLVT_%]
foreach {title kinds} {"all standard cells" {logic physical} "without physical-only cells" logic} {
    set sums {L 0 SL 0 R 0}
    foreach kind $kinds {
        foreach flavour {L SL R} {
            dict incr sums $flavour [count $kind,$flavour]
        }
    }
    set total [expr {[dict get $sums L] + [dict get $sums SL] + [dict get $sums R]}]
    if {$total == 0} {
        puts "VT_SHARE FAIL no standard cells in $odb_file"
        exit 1
    }
    set share($title) [expr {100.0 * [dict get $sums SL] / $total}]
    puts [format "%-28s %8d %8d %8d %8d %6.2f%%" $title [dict get $sums L] [dict get $sums SL] [dict get $sums R] $total $share($title)]
}

# Judge the share over every standard cell
set judged $share(all\ standard\ cells)
if {$judged > $limit} {
    puts [format "VT_SHARE FAIL SLVT %.2f%% of standard cells is over %s%%" $judged $limit]
    exit 1
}
puts [format "VT_SHARE PASS SLVT %.2f%% of standard cells, limit %s%%" $judged $limit]
exit 0
