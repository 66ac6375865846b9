# Clock tree setup

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M5 and above at about 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# Left on, the tree builder gives the SRAMs a tree of their own and delays the register tree to match it. The pins are hung on the register tree once it is built.
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}
utl::info FLW 931 "cts_setup: took [dict size $::sram_clock_nets] SRAM clock pins off the tree"

# Size the clock gates to drive their registers directly
# No tree is built below a gate, so each one needs a leaf buffer's drive.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gates $inst
    }
}

# Clone each clock gate for every 25 um tile that its registers occupy
# Placement spreads a gate's registers over up to 140 um, and a tree below the gate then lags the ungated leaves by 150 ps or more. A clone in each tile drives a compact group at one gate delay below the leaf level.
set tile [expr {25 * $dbu}]
set clones 0
foreach gate $gates {
    set groups [dict create]
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set box [[$pin getInst] getBBox]
        set key [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]]
        dict lappend groups $key $pin
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set index 0
    dict for {key pins} $groups {
        incr index
        if {$index == 1} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
            foreach terminal {CLK ENA SE} {
                [$clone findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
            }
            set clock_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone_$index"]
            $clock_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clock_net
            foreach pin $pins {
                $pin disconnect
                $pin connect $clock_net
            }
            incr clones
        }
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            set box [[$pin getInst] getBBox]
            incr sum_x [$box xMin]
            incr sum_y [$box yMin]
        }
        $clone setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $clone setPlacementStatus PLACED
    }
}
utl::info FLW 934 "cts_setup: sized [llength $gates] clock gates to [$gate_master getName] and added $clones clones, one for each 25 um tile of registers"

# Find the core clock's sinks and their centroid
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks {}
set sum_x 0
set sum_y 0
foreach pin [$port_net getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    set box [[$pin getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sinks $pin
}
set centroid_x [expr {$sum_x / [llength $sinks]}]
set centroid_y [expr {$sum_y / [llength $sinks]}]

# Place the trunk from the clk pin to the centroid
# The pin sits at the southwest corner, far from most loads. Buffers at most 110 um apart carry the clock there on M5 and above, and the tree is built from the last buffer's output (the tap).
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set length [expr {abs($centroid_x - $port_x) + abs($centroid_y - $port_y)}]
set stages [expr {max(1, int(ceil(double($length) / (110.0 * $dbu))))}]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set ::trunk_nets [list [$port_net getName]]
set input_net $port_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {round($port_x + ($centroid_x - $port_x) * $fraction)}]
    set y [expr {round($port_y + ($centroid_y - $port_y) * $fraction)}]
    set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_buf_$stage"]
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    if {$stage == $stages} {
        set output_net [odb::dbNet_create $block clk_tap]
    } else {
        set output_net [odb::dbNet_create $block "clk_trunk_$stage"]
        lappend ::trunk_nets [$output_net getName]
    }
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
}
foreach pin $sinks {
    $pin disconnect
    $pin connect $input_net
}
utl::info FLW 935 "cts_setup: trunk of $stages buffers over [expr {$length / $dbu}] um to ([expr {double($centroid_x) / $dbu}], [expr {double($centroid_y) / $dbu}]), tap drives [llength $sinks] sinks"

# Keep the trunk at double spacing on M5 and M6
# The kit's width tables allow no width between the minimum and five times it on M5 and above, so the rule widens the spacing alone. create_ndr rejects a list of three layers (ODB-1006), so M7 keeps the default spacing.
create_ndr -name clk_trunk -spacing {M5:0.048 M6:0.064}
foreach name $::trunk_nets {
    assign_ndr -ndr clk_trunk -net $name
}

# Build trees from the tap and on the ring clock
# The tree uses SLVT buffers, because the path from the corner pin to the farthest register would take about 40 ps more in LVT than the insertion limit allows. Nets behind the clock gates are left out, so each gate drives its registers directly.
set ring_net [[$block findBTerm ring_clk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
    -clk_nets [list clk_tap [$ring_net getName]]]
