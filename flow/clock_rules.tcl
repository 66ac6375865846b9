# Clock non-default rules around the global router

# Take the non-default rules off the tree's nets below the first-level arms, and keep each rule's name on its net
# The global router sees the rule of the trunk and the first-level arms, clk_trunk, so that it plans their routes with room for the spacing. Hidden, as in run 021, it planned the west third-stage trunk net at 17.6 fF, and the detailed router routed that net twice as long and at 88.2 ps of slew. With the rule shown on those 48 nets of run 021's tree, the global route of the whole block ended without overflow after 23 extra iterations in 7.5 min; with every tree net's rule shown it was still removing overflow after 31 extra iterations (25 min), so the rule of the tree's other nets, clk_tree, is hidden from the global router and put back for the detailed router by restore_clock_rules.
proc hide_clock_rules {} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] eq "clk_trunk"} {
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
