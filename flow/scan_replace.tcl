# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the shift enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    utl::error FLW 901 "scan_replace: port scan_en is missing or unconnected"
}
set scan_en_net [$scan_en_port getNet]

# Collect the flops. DFFHQx4 and DFFLQx4 are barred in synthesis because they have no scan twin.
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $name]} {
        continue
    }
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        utl::error FLW 902 "scan_replace: [$inst getName] is a $name, which has no scan equivalent"
    }
    lappend flops [list $inst SDF${edge}${drive}_ASAP7_75t_${vt}]
}

# Swap each flop for its scan twin
# odb cannot swap masters whose pin lists differ, so each flop is rebuilt under its own name with its nets.
set count 0
foreach entry $flops {
    lassign $entry flop scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "scan_replace: master $scan_name is not loaded"
    }
    set name [$flop getName]
    $flop rename "${name}_unscanned"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin [$flop getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $flop
    [$scan_flop findITerm SE] connect $scan_en_net
    incr count
}

utl::info FLW 904 "scan_replace: $count flops replaced by scan flops, SE on [$scan_en_net getName]"
