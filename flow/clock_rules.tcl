# Clock non-default rules around the global router

# Take the non-default rules off their nets, and keep each rule's name on its net
# The global router stops on GRT-0228 (an edge usage of 65441 against 3300) where the wide first-level arms leave the half centres side by side. The detailed router, which the rules are for, gets them back from restore_clock_rules.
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
