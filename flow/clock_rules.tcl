# Clock non-default rules around the global router

# Take the non-default rules off for the global router, and keep each rule's name on its net
# With the rule on the trunk and the first-level arms alone, the trial global routes of the tree step's block ended without overflow after 21 and 23 extra iterations, but the flow's global route of run 022 charged each such net a usage of about 200 on edges of 22 to 27 tracks, at the third-stage stack, the east half's centre and the arms' pins, and still held 17 such edges after 37 iterations. With every tree net's rule shown it was still removing overflow after 31 extra iterations in run 021, and the wide rule stopped it on GRT-0228. The rules are therefore hidden from every global route, and the detailed router, which the rules are for, gets them back from restore_clock_rules.
proc hide_clock_rules {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            continue
        }
        set property [odb::dbStringProperty_find $net tso_clock_rule]
        if {$property eq "NULL"} {
            odb::dbStringProperty_create $net tso_clock_rule [$rule getName]
        } else {
            $property setValue [$rule getName]
        }
        $net setNonDefaultRule NULL
        incr count
    }
    utl::info FLW 941 "clock_rules: took the non-default rule off $count nets for the global router"
}

# Put each net's kept rule back
proc restore_clock_rules {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        set property [odb::dbStringProperty_find $net tso_clock_rule]
        if {$property eq "NULL"} {
            continue
        }
        set rule [$block findNonDefaultRule [$property getValue]]
        if {$rule eq "NULL"} {
            utl::error FLW 913 "clock_rules: [$net getName] keeps rule [$property getValue], which the block does not hold"
        }
        $net setNonDefaultRule $rule
        incr count
    }
    utl::info FLW 942 "clock_rules: put the non-default rule back on $count nets"
}
