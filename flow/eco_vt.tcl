# Closing threshold swaps on the routed block

# Read the routed block with sign-off's own extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

# Read sign-off's parasitics at each corner
# The second round's repair read u_pack/rot_q[148] to the u_fields_gate clone's enable 40 ps better than sign-off did, because the slew buffer that it had put on that path was timed without a wire (EST-0027). With sign-off's extraction of the routed block, the round reads what sign-off reads (run 017).
foreach corner $::env(CORNERS) {
    set spef [expr {$corner eq "fast" ? $::env(ECO_SIGNOFF_SPEF_FAST) : $::env(ECO_SIGNOFF_SPEF_SLOW)}]
    log_cmd read_spef -corner $corner $spef
}

# Constraints as sign-off reads them, with the tree built, read after the parasitics
# The constraints place the outside world at the clock's mean arrival (at_mean_arrival), which they measure when they are read: read before the parasitics, they measured it without the clock wires and read the m_axis_tready paths to the u_egress clock gates 8.9 ps better than sign-off did (run 019).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# Record every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Open the global router's incremental mode, whose callbacks every master swap reaches
# Without it, repair_timing's first swap stopped on a signal 11 in GlobalRouter::addDirtyNet. With it, the swapped cells' nets lost their routed wires, so this session only chooses the swaps, and eco_vt_apply.tcl makes them on the routed block as it was read (run 017).
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Swap thresholds on the setup misses
# A threshold twin has the same layout, so the routed wires stay as they are and the round needs no new route.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp -verbose

# Give the drivers of pins near the slew limit their fastest threshold
set slew_limit [expr {0.95 * $::env(ECO_MAX_SLEW_PS)}]
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
}
set slew_swaps 0
dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        continue
    }
    $inst swapMaster $twin
    incr slew_swaps
}
utl::info FLW 961 "eco_vt: [dict size $drivers] drivers of pins over [format %.0f $slew_limit] ps of slew, $slew_swaps swapped to SLVT"

# Where asked (ECO_USEFUL_SKEW), give the clock buffer of the registers and clock gates on the last setup misses its slower threshold twin, where every register and clock gate behind that buffer keeps its margins
# B0's last misses after its routed step (run 019) end on registers that are clocked early: u_egress/m_axis_tdata[69] at 268 ps, 53 ps before its launching register, behind a leaf buffer whose nine registers have 75 ps of hold slack and 280 ps of setup slack on the paths that they launch. The swap keeps the layout, so it needs no route; it goes up from the register's clock buffer to the one that drives it, below the trunk, and is undone where any register behind the buffer loses setup or hold margin.
if {[info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW)} {
    set hold_margin $::env(ECO_SKEW_HOLD_MARGIN)
    set setup_margin $::env(ECO_SETUP_MARGIN)
    # The registers and clock gates behind a clock buffer's or a clock gate's output, through other buffers and gates; empty if anything else is behind it
    proc clock_registers {inst output} {
        set registers {}
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set load [$term getInst]
            set name [[$load getMaster] getName]
            if {[string match BUF* $name]} {
                set below [clock_registers $load Y]
            } elseif {[string match ICG* $name] && [[$term getMTerm] getName] eq "CLK"} {
                set below [clock_registers $load GCLK]
                if {[llength $below]} {
                    lappend below $load
                }
            } elseif {([string match *DFF* $name] || [string match SDF* $name]) && [[$term getMTerm] getName] eq "CLK"} {
                set below [list $load]
            } else {
                return {}
            }
            if {[llength $below] == 0} {
                return {}
            }
            lappend registers {*}$below
        }
        return $registers
    }
    # Worst setup and hold slack at the registers' data pins, and worst setup slack of the paths that they launch
    proc register_slacks {registers} {
        set setup 1e9
        set hold 1e9
        set launch 1e9
        foreach register $registers {
            set name [$register getName]
            foreach pin [get_pins -quiet $name/*] {
                if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
                    continue
                }
                set value [get_property $pin slack_max]
                if {$value ne "" && $value < $setup} {
                    set setup $value
                }
                set value [get_property $pin slack_min]
                if {$value ne "" && $value < $hold} {
                    set hold $value
                }
            }
            foreach path [find_timing_paths -from [get_cells $name] -path_delay max] {
                set value [get_property $path slack]
                if {$value < $launch} {
                    set launch $value
                }
            }
        }
        return [list $setup $hold $launch]
    }
    set tried [dict create]
    set skew_swaps 0
    # The endpoints are named first, since a path object does not outlive a swap
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
        set register [[sta::sta_to_db_pin [get_pins $endpoint]] getInst]
        set clock_term [$register findITerm CLK]
        if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
            continue
        }
        set net [$clock_term getNet]
        for {set level 0} {$level < 2} {incr level} {
            set driver NULL
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {^(BUF\w+)_ASAP7_75t_SL$} [[$driver getMaster] getName] -> base]} {
                break
            }
            set name [$driver getName]
            if {[string match clk_trunk* $name] || [string match clk_tree* $name] || [dict exists $tried $name]} {
                break
            }
            dict set tried $name 1
            set registers [clock_registers $driver Y]
            set twin [$db findMaster ${base}_ASAP7_75t_L]
            set master [$driver getMaster]
            if {[llength $registers] == 0 || $twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
                break
            }
            lassign [register_slacks $registers] setup hold launch
            $driver swapMaster $twin
            lassign [register_slacks $registers] new_setup new_hold new_launch
            if {$new_setup > $setup && $new_hold >= $hold_margin && $new_launch >= $setup_margin} {
                incr skew_swaps
                utl::info FLW 980 "eco_vt: $name to [$twin getName], [llength $registers] registers: setup [format %.1f $setup] to [format %.1f $new_setup] ps, hold [format %.1f $new_hold] ps, launched paths [format %.1f $new_launch] ps"
                if {[get_property [get_pins $endpoint] slack_max] >= $setup_margin} {
                    break
                }
            } else {
                $driver swapMaster $master
                utl::info FLW 982 "eco_vt: $name kept as [$master getName], [llength $registers] registers: setup [format %.1f $setup] to [format %.1f $new_setup] ps, hold [format %.1f $new_hold] ps, launched paths [format %.1f $new_launch] ps"
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    utl::info FLW 981 "eco_vt: $skew_swaps clock buffers swapped to their slower twin for the registers on setup misses"
}

# Check that only thresholds changed, and list the swaps
set handle [open $::env(RESULTS_DIR)/6_0_eco_vt_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        utl::error FLW 962 "eco_vt: $name was added"
    }
    lassign [dict get $before $name] master x y
    set now [[$inst getMaster] getName]
    if {[list $x $y] ne [$inst getLocation]} {
        utl::error FLW 963 "eco_vt: $name moved"
    }
    if {$now ne $master} {
        regsub {_ASAP7_75t_(L|SL|R)$} $master {} old_base
        regsub {_ASAP7_75t_(L|SL|R)$} $now {} new_base
        if {$old_base ne $new_base} {
            utl::error FLW 964 "eco_vt: $name changed from $master to $now, not to a threshold twin"
        }
        puts $handle [list $name $master $now]
        incr swaps
    }
}
close $handle
if {[dict size $before] != [llength [$block getInsts]]} {
    utl::error FLW 965 "eco_vt: the instance count changed"
}
utl::info FLW 960 "eco_vt: $swaps instances to swap to another threshold, none added or moved"
report_worst_slack -max
report_worst_slack -min
