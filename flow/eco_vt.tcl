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

# The reference register that the constraints chose for the core clock's port budgets
proc reference_register {} {
    if {![info exists ::core_clock] || [set at [lsearch -exact $::core_clock -reference_pin]] < 0} {
        return "none"
    }
    return [get_full_name [lindex $::core_clock [expr {$at + 1}]]]
}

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

# Where asked (ECO_USEFUL_SKEW), give the clock buffer of the registers and clock gates on the last setup misses its slower threshold twin, where every register and clock gate behind that buffer, every port path and the clock tree keep their margins
# B0's last misses after its routed step (run 019) end on registers that are clocked early: u_egress/m_axis_tdata[69] at 268 ps, 53 ps before its launching register, behind a leaf buffer whose nine registers have 75 ps of hold slack and 280 ps of setup slack on the paths that they launch. The swap keeps the layout, so it needs no route; it goes up from the register's clock buffer to the one that drives it, below the trunk, and is undone where a margin is lost.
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

    # Worst setup and hold slack of the paths from the inputs and to the outputs, which the port budgets time from the reference register, and the endpoint of the worst setup path
    # The search leaves out the clocks and the scan controls, because a search from an input that gates the clock ahead of the reference pin can run without end. A port pin's own slack is no measure: the unused desc_data inputs read -632 ps there with no path behind them.
    proc port_slacks {} {
        set inputs {}
        foreach port [all_inputs] {
            if {[get_full_name $port] ni {clk ring_clk scan_en scan_mode}} {
                lappend inputs $port
            }
        }
        set slacks {}
        set endpoint ""
        foreach side {max min} {
            set worst 1e9
            foreach search [list [list -from $inputs] [list -to [all_outputs]]] {
                foreach path [find_timing_paths {*}$search -path_delay $side -sort_by_slack] {
                    set slack [get_property $path slack]
                    if {$slack < $worst} {
                        set worst $slack
                        if {$side eq "max"} {
                            set endpoint [get_full_name [get_property $path endpoint]]
                        }
                    }
                }
            }
            lappend slacks $worst
        }
        return [list {*}$slacks $endpoint]
    }

    # Read the constraints again, so that the port budgets take the reference register that sign-off would take on the tree as it now is
    # The constraints choose the register nearest the clock's mean arrival when they are read, and a slower buffer moves that mean. Reading them again also times the whole block afresh, because the incremental worst slack after a clock buffer swap can be stale: release 1.0's b0 step closed at -1093.94 ps that way, where sign-off read -0.125 ps.
    proc read_constraints {} {
        read_sdc $::env(FLOW_SDC_FILE)
    }

    # Every pin of the clock net at a pin, and with below, of the nets behind its buffers and clock gates
    proc clock_net_pins {pin {below 0}} {
        set found {}
        set net [$pin net]
        if {$net eq "NULL"} {
            return {}
        }
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            lappend found $other
            if {!$below || [$other is_driver] || [$other is_top_level_port]} {
                continue
            }
            set cell [[$other instance] liberty_cell]
            if {$cell eq "NULL"} {
                continue
            }
            set input [get_property $other lib_pin_name]
            if {([string match BUF* [$cell name]] && $input eq "A") || ([string match ICG* [$cell name]] && $input eq "CLK")} {
                foreach output [get_pins -of_objects [$other instance] -filter "direction == output"] {
                    lappend found {*}[clock_net_pins $output 1]
                }
            }
        }
        $pins finish
        return $found
    }

    # Late rise latency (ps) of the core clock at a sink at the slow corner, read as scripts/clock_tree.tcl reads it
    proc slow_latency {pin} {
        set latency ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ clk ([v^]) \(clock prop} [$path tag] -> corner mark] || $corner ne "slow"} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock clk] time $edge]}]]
            if {$latency eq "" || $time > $latency} {
                set latency $time
            }
        }
        $paths finish
        return $latency
    }

    # The driver of the clock net at the register or clock gate of an endpoint
    proc clock_driver {endpoint} {
        set pin [get_pins -quiet $endpoint]
        if {$pin eq ""} {
            return NULL
        }
        set term [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            return NULL
        }
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                return [$other getInst]
            }
        }
        return NULL
    }

    # Earliest and latest sink of the core clock
    proc tree_extent {latencies} {
        set sorted [lsort -real [dict values $latencies]]
        return [list [lindex $sorted 0] [lindex $sorted end]]
    }

    # Measure the core clock's sinks at SS, the register and macro clock pins that pass no clock on
    set max_clock_slew 60.0
    set max_insertion 350.0
    set max_skew 80.0
    set latencies [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match ICG* [[[$pin instance] liberty_cell] name]]} {
            continue
        }
        set latency [slow_latency $pin]
        if {$latency ne ""} {
            dict set latencies [get_full_name $pin] $latency
        }
    }
    lassign [tree_extent $latencies] earliest latest
    utl::info FLW 983 "eco_vt: clock tree at SS with [dict size $latencies] sinks: insertion [format %.1f $latest] ps (limit $max_insertion), skew [format %.1f [expr {$latest - $earliest}]] ps (limit $max_skew), clock pin slew limit $max_clock_slew ps; port budgets from [reference_register]"

    set tried [dict create]
    set skew_swaps 0
    set trials 0
    set trial_seconds 0.0
    # The endpoints are named first, since a path object does not outlive a swap
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set position -1
    foreach endpoint $endpoints {
        incr position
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

            # Read the margins before the swap
            set start [clock milliseconds]
            lassign [register_slacks $registers] setup hold launch
            lassign [port_slacks] port_setup port_hold port_endpoint
            set slews [dict create]
            foreach pin [concat [clock_net_pins [get_pins $name/A]] [clock_net_pins [get_pins $name/Y] 1]] {
                dict set slews [get_full_name $pin] [get_property $pin slew_max]
            }

            # Swap, and time the block with its constraints read again
            $driver swapMaster $twin
            read_constraints
            set reference [reference_register]
            lassign [register_slacks $registers] new_setup new_hold new_launch
            lassign [port_slacks] new_port_setup new_port_hold port_endpoint

            # Measure the slew, the insertion and the skew that the swap changes
            set worst_slew 0.0
            set slew_misses 0
            set insertion 0.0
            set insertion_misses 0
            set swapped_latencies $latencies
            foreach pin [concat [clock_net_pins [get_pins $name/A]] [clock_net_pins [get_pins $name/Y] 1]] {
                set pin_name [get_full_name $pin]
                set slew [get_property $pin slew_max]
                set worst_slew [expr {max($worst_slew, $slew)}]
                if {$slew > $max_clock_slew && (![dict exists $slews $pin_name] || $slew > [dict get $slews $pin_name])} {
                    incr slew_misses
                }
                if {[dict exists $latencies $pin_name]} {
                    set latency [slow_latency $pin]
                    dict set swapped_latencies $pin_name $latency
                    set insertion [expr {max($insertion, $latency)}]
                    if {$latency > $max_insertion && $latency > [dict get $latencies $pin_name]} {
                        incr insertion_misses
                    }
                }
            }
            lassign [tree_extent $swapped_latencies] new_earliest new_latest
            set skew [expr {$latest - $earliest}]
            set new_skew [expr {$new_latest - $new_earliest}]

            # Keep the swap where its registers gain setup and keep their margins, the port paths keep theirs or lose nothing below them, and no clock pin slew, sink insertion or skew ends over the specification's limits and worse than before
            set misses {}
            if {$new_setup <= $setup} {
                lappend misses "no setup gained"
            }
            if {$new_hold < $hold_margin} {
                lappend misses "register hold"
            }
            if {$new_launch < $setup_margin} {
                lappend misses "launched paths"
            }
            # A port path that the swap slows a little through the buffer's input net, behind a sibling buffer that a later trial will take, is left to that trial
            # Taps that share a net otherwise block each other: on b0r, clk_tap_buf_106 and clk_tap_buf_108 gain 3.7 and 3.9 ps behind themselves, and each costs the other's clock gates 0.1 ps at -1.7 ps.
            set deferred ""
            if {$new_port_setup < min($port_setup, $setup_margin)} {
                set sibling [clock_driver $port_endpoint]
                if {$sibling ne "NULL" && [lsearch -exact [lrange $endpoints [expr {$position + 1}] end] $port_endpoint] >= 0
                    && [regexp {^BUF\w+_ASAP7_75t_SL$} [[$sibling getMaster] getName]] && ![dict exists $tried [$sibling getName]]
                    && [[$sibling findITerm A] getNet] eq [[$driver findITerm A] getNet]} {
                    set deferred [$sibling getName]
                } else {
                    lappend misses "port setup"
                }
            }
            if {$new_port_hold < min($port_hold, $hold_margin)} {
                lappend misses "port hold"
            }
            if {$slew_misses} {
                lappend misses "clock slew"
            }
            if {$insertion_misses} {
                lappend misses "insertion"
            }
            if {$new_skew > $max_skew && $new_skew > $skew} {
                lappend misses "skew"
            }
            if {[llength $misses]} {
                $driver swapMaster $master
                read_constraints
            }
            set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
            incr trials
            set trial_seconds [expr {$trial_seconds + $seconds}]
            set figures "[llength $registers] registers: setup [format %.1f $setup] to [format %.1f $new_setup] ps, hold [format %.1f $new_hold] ps, launched paths [format %.1f $new_launch] ps; ports: setup [format %.1f $port_setup] to [format %.1f $new_port_setup] ps, hold [format %.1f $port_hold] to [format %.1f $new_port_hold] ps; clock at SS: slew [format %.1f $worst_slew] ps, insertion [format %.1f $insertion] ps, skew [format %.1f $new_skew] ps; port budgets from $reference; [format %.0f $seconds] s"
            if {![llength $misses]} {
                set latencies $swapped_latencies
                set earliest $new_earliest
                set latest $new_latest
                incr skew_swaps
                utl::info FLW 980 "eco_vt: $name to [$twin getName][expr {$deferred eq "" ? "" : " (port setup left to $deferred)"}], $figures"
                if {[get_property [get_pins $endpoint] slack_max] >= $setup_margin} {
                    break
                }
            } else {
                utl::info FLW 982 "eco_vt: $name kept as [$master getName] ([join $misses {, }]), $figures"
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    utl::info FLW 981 "eco_vt: $skew_swaps of $trials clock buffers swapped to their slower twin for the registers on setup misses, [format %.0f [expr {$trials ? $trial_seconds / $trials : 0}]] s a trial"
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

# Time the block as sign-off does, with the constraints read again on the swapped tree
read_sdc $::env(FLOW_SDC_FILE)
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
utl::info FLW 984 "eco_vt: constraints read again, port budgets from [reference_register], worst setup path [format %.2f [get_property $worst slack]] ps to [get_full_name [get_property $worst endpoint]] from [get_full_name [get_property $worst startpoint]]"
report_worst_slack -max
report_worst_slack -min
