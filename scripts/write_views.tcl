# Hand-off views

# Sessions are chosen by scripts/write_views.sh, one step and at most one corner each, because
# Liberty can't be unloaded and a second corner in the session would give every view the slow
# corner's delays.
set step $::env(VIEWS_STEP)
set database $::env(VIEWS_DB)
set out_dir $::env(VIEWS_OUT)
set placed [expr {[info exists ::env(VIEWS_PLACED)] && $::env(VIEWS_PLACED)}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set script_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $script_dir]
set top tso_top
set spef_file $out_dir/$top.spef

proc note {text} {
    puts "views: $text"
    flush stdout
}

proc fail {text} {
    puts "views: ERROR $text"
    exit 1
}

# Put a title line ahead of a written text view
proc add_title {path opening {closing ""}} {
    set handle [open $path]
    set body [read $handle]
    close $handle
    set handle [open $path w]
    puts $handle "$opening written by scripts/write_views.tcl from [file tail $::database]$closing"
    puts -nonewline $handle $body
    close $handle
}

# Read the kit's Liberty for one corner
# Only the threshold flavours that the database uses are read. The SRAM macros have a typical view
# only, which stands for every corner.
proc read_corner {corner} {
    global platform_dir
    set lib_dir $platform_dir/lib/NLDM
    set flavours {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macros [$master getName] 1
        } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> tag]} {
            dict set flavours [dict get {L LVT SL SLVT R RVT} $tag] 1
        }
    }
    set files {}
    foreach flavour [dict keys $flavours] {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    foreach macro [dict keys $macros] {
        lappend files $lib_dir/$macro.lib
    }
    foreach file $files {
        if {![file exists $file]} {
            fail "no Liberty file $file"
        }
        read_liberty $file
    }
    note "$corner: [llength $files] Liberty files, flavours [dict keys $flavours], macros [dict keys $macros]"
}

# Load the parasitics that the database allows
proc read_parasitics {} {
    global placed platform_dir spef_file
    if {$placed} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        note "parasitics estimated from placement"
    } else {
        if {![file exists $spef_file]} {
            fail "no extracted parasitics in $spef_file"
        }
        read_spef $spef_file
        note "parasitics read from [file tail $spef_file]"
        report_parasitic_annotation
    }
}

# Write each port's worst setup and hold slack in the session's timing, for the comparison of a view with flat timing
proc write_port_slacks {path} {
    set rows {}
    foreach port [get_ports *] {
        lappend rows [join [list [get_full_name $port] [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min]] "\t"]
    }
    set handle [open $path w]
    puts $handle [join [lsort $rows] "\n"]
    close $handle
    set count [llength $rows]
    note "port slacks of $count ports written to [file tail $path]"
}

# Write the clock arrival at each register pin that the port budgets refer to, and the inputs that drive nothing
# The SDC times the ports against a register clock pin at the mean arrival (at_mean_arrival), which a timing view does not contain, so the comparison needs its arrival.
proc write_references {path} {
    set handle [open $path w]
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock label
        set pin [get_pins $::clock_arrival::chosen($key)]
        puts $handle [join [list reference $clock $label [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            puts $handle [join [list unread [$bterm getName]] "\t"]
        }
    }
    close $handle
}

# Tell the SDC whether the clock tree is built
# Before the tree, every clock sink hangs on the clock port's own net.
proc set_tree_state {} {
    set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
    set sinks [llength [$clock_net getITerms]]
    set ::clock_tree_built [expr {$sinks < 64}]
    note "clock port drives $sinks pins, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
    if {!$::placed && !$::clock_tree_built} {
        fail "a routed database without a clock tree"
    }
}

# Read a mode's constraints, and for the functional mode any further file that a stepping adds (VIEWS_EXTRA_SDC, B0's setup uncertainty)
proc read_mode_sdc {mode} {
    read_sdc [mode_sdc $mode]
    if {$mode eq "func" && [info exists ::env(VIEWS_EXTRA_SDC)] && $::env(VIEWS_EXTRA_SDC) ne ""} {
        read_sdc $::env(VIEWS_EXTRA_SDC)
        note "read $::env(VIEWS_EXTRA_SDC) after the functional constraints"
    }
}

proc mode_sdc {mode} {
    global project_root
    set path $project_root/constraints/tso_$mode.sdc
    if {![file exists $path]} {
        fail "no SDC $path"
    }
    return $path
}

note "step $step on $database"
if {$step ne "compare" && ![file exists $database]} {
    fail "no database $database"
}
# The comparison session reads the written views only
if {$step ne "compare"} {
    read_db $database
}
file mkdir $out_dir

switch $step {
    layout {
        # Write the abstract
        write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
        add_title $out_dir/$top.lef "# Abstract"
        note "wrote $top.lef"

        # Write the netlist without taps, fillers and decaps
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signal 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        set signal 1
                    }
                }
                if {!$signal} {
                    lappend physical [$master getName]
                }
            }
        }
        puts "physical-only masters: $physical"
        write_verilog -remove_cells $physical $out_dir/$top.v
        add_title $out_dir/$top.v "// Netlist"
        note "wrote $top.v, leaving out [llength $physical] physical-only masters"

        # Extract parasitics
        # The kit ships one set of extraction rules, so the one SPEF serves every corner.
        if {$placed} {
            note "no SPEF: the database is not routed"
        } else {
            set routed 0
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getWire] ne "NULL"} {
                    incr routed
                }
            }
            if {$routed == 0} {
                fail "the database has no routed net, so it can't be extracted"
            }
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
            write_spef $spef_file
            note "wrote $top.spef from $routed routed nets"
        }
    }
    sdc {
        # Write the mode's constraints as the block was signed off with them
        set mode $::env(VIEWS_MODE)
        read_corner SS
        read_parasitics
        set_tree_state
        read_mode_sdc $mode
        write_sdc -no_timestamp $out_dir/${top}_$mode.sdc
        add_title $out_dir/${top}_$mode.sdc "# $mode mode at the SS corner,"
        note "wrote ${top}_$mode.sdc"
    }
    liberty {
        set corner $::env(VIEWS_CORNER)
        set name ${top}_[string tolower $corner]
        read_corner $corner
        read_parasitics
        set_tree_state

        # Read the functional SDC without its input drivers
        # write_timing_model counts each input's driving cell into the arcs from that input, so the
        # clock port's driver would land in every arc. The drivers are the integrator's.
        set ::views_drivers 0
        rename set_driving_cell views_set_driving_cell
        proc set_driving_cell {args} {
            incr ::views_drivers
        }
        read_mode_sdc func
        rename set_driving_cell {}
        rename views_set_driving_cell set_driving_cell
        note "func SDC read, $::views_drivers set_driving_cell left out"

        # Record flat timing at the ports, then write the timing view
        sta::worst_slack_cmd max
        write_port_slacks $out_dir/logs/ports_flat_$corner.tsv
        write_references $out_dir/logs/references_$corner.tsv
        write_sdc -no_timestamp $out_dir/logs/func_$corner.sdc
        write_timing_model -library_name $name -cell_name $top $out_dir/$name.lib
        add_title $out_dir/$name.lib "/* $corner corner, func mode," " */"
        note "wrote $name.lib"
    }
    compare {
        # Time the block as its Liberty view inside a wrapper with the same ports and constraints, and compare each port's slack with flat timing
        set corner $::env(VIEWS_CORNER)
        set name ${top}_[string tolower $corner]
        foreach path [list $out_dir/$name.lib $out_dir/$top.v $out_dir/logs/ports_flat_$corner.tsv] {
            if {![file exists $path]} {
                fail "no $path"
            }
        }

        # Take the port declarations that follow the netlist's module header, up to its first wire or cell
        set handle [open $out_dir/$top.v]
        set declarations {}
        set inside 0
        while {[gets $handle line] >= 0} {
            if {!$inside} {
                set inside [regexp "^module $top\\M" $line]
                continue
            }
            if {[regexp {^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range port]} {
                lappend declarations [list $direction $range $port]
            } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(} $line]} {
                break
            }
        }
        close $handle
        if {[llength $declarations] == 0} {
            fail "no port declarations for $top in [file tail $out_dir/$top.v]"
        }
        note "$corner: [llength $declarations] port declarations read from [file tail $out_dir/$top.v]"
        set wrapper $out_dir/logs/views_wrapper_$corner.v
        set handle [open $wrapper w]
        puts $handle "// Wrapper for the comparison of the $corner view with flat timing, written by scripts/write_views.tcl"
        puts $handle "module views_top ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
        foreach entry $declarations {
            lassign $entry direction range port
            puts $handle "  $direction $range $port;"
        }
        puts $handle "  $top u_block ([join [lmap entry $declarations {format {.%s(%s)} [lindex $entry 2] [lindex $entry 2]}] {, }]);"
        puts $handle "endmodule"
        close $handle

        read_liberty $out_dir/$name.lib
        read_verilog $wrapper
        link_design views_top
        # Take the flat session's reference arrivals and unread inputs
        set arrival [dict create]
        set unread [dict create]
        set handle [open $out_dir/logs/references_$corner.tsv]
        foreach line [split [string trim [read $handle]] "\n"] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] eq "reference"} {
                lassign $fields - clock label late early
                dict set arrival $label [list $late $early]
            } elseif {[lindex $fields 0] eq "unread"} {
                dict set unread [lindex $fields 1] 1
            }
        }
        close $handle
        if {![dict size $arrival]} {
            fail "$corner: no reference arrival from the flat session"
        }

        # Rewrite the mode's written constraints for the view
        # A port delay against a register clock pin becomes one against the clock port, moved by that pin's arrival: inputs launch later by the late arrival (early for hold), and outputs are captured later by the early arrival (late for hold). Driving cells are left out, as in the view.
        set handle [open $out_dir/logs/func_$corner.sdc]
        set text [read $handle]
        close $handle
        set text [string map [list "\\\n" ""] $text]
        set rewritten {}
        set moved 0
        foreach line [split $text "\n"] {
            if {[string match set_driving_cell* $line]} {
                continue
            }
            if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> command kind value middle label rest]} {
                if {![dict exists $arrival $label]} {
                    fail "$corner: no arrival for the reference pin $label"
                }
                lassign [dict get $arrival $label] late early
                set max [string match *-max* $middle]
                if {$kind eq "input"} {
                    set value [expr {$value + ($max ? $late : $early)}]
                } else {
                    set value [expr {$value - ($max ? $early : $late)}]
                }
                set line "$command $value $middle $rest"
                incr moved
            }
            lappend rewritten $line
        }
        set adjusted $out_dir/logs/views_constraints_$corner.sdc
        set handle [open $adjusted w]
        puts $handle [join $rewritten "\n"]
        close $handle
        note "$corner: $moved port delays moved from their reference pins to the clock port"
        read_sdc $adjusted
        sta::worst_slack_cmd max
        write_port_slacks $out_dir/logs/ports_view_$corner.tsv

        # Compare port by port
        set flat [dict create]
        set handle [open $out_dir/logs/ports_flat_$corner.tsv]
        foreach line [split [string trim [read $handle]] "\n"] {
            lassign [split $line "\t"] port direction setup hold
            dict set flat $port [list $direction $setup $hold]
        }
        close $handle
        set handle [open $out_dir/logs/ports_view_$corner.tsv]
        set view [dict create]
        foreach line [split [string trim [read $handle]] "\n"] {
            lassign [split $line "\t"] port direction setup hold
            dict set view $port [list $direction $setup $hold]
        }
        close $handle
        set problems 0
        set worst [dict create setup {0 -} hold {0 -}]
        set compared [dict create setup 0 hold 0]
        set skipped 0
        set groups [dict create]
        dict for {port entry} $flat {
            if {$port in {clk ring_clk VDD VSS} || [dict exists $unread $port]} {
                incr skipped
                continue
            }
            if {![dict exists $view $port]} {
                note "$corner: port $port is missing from the view's wrapper"
                incr problems
                continue
            }
            foreach check {setup hold} index {1 2} {
                set a [lindex $entry $index]
                set b [lindex [dict get $view $port] $index]
                set a_timed [expr {[string is double -strict $a] && abs($a) < 1e20}]
                set b_timed [expr {[string is double -strict $b] && abs($b) < 1e20}]
                if {$a_timed != $b_timed} {
                    note "$corner: $check at port $port is timed in [expr {$a_timed ? {flat timing} : {the view}}] only ($a against $b)"
                    incr problems
                    continue
                }
                if {!$a_timed} {
                    continue
                }
                dict incr compared $check
                set difference [expr {$b - $a}]
                set group [regsub {\[.*} $port {}]
                if {![dict exists $groups $group $check]} {
                    dict set groups $group $check [list $difference $difference]
                }
                lassign [dict get $groups $group $check] low high
                dict set groups $group $check [list [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
                if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
                    dict set worst $check [list $difference $port $a $b]
                }
            }
        }
        foreach check {setup hold} {
            lassign [dict get $worst $check] difference port a b
            note [format "%s: %s slack at %d ports, largest difference view less flat %+.1f ps at %s (flat %s, view %s)" \
                $corner $check [dict get $compared $check] $difference $port $a $b]
        }
        dict for {group checks} $groups {
            set text {}
            foreach check {setup hold} {
                if {[dict exists $checks $check]} {
                    lassign [dict get $checks $check] low high
                    lappend text [format "%s %+.1f to %+.1f ps" $check [expr {$low * 1.0}] [expr {$high * 1.0}]]
                }
            }
            note "$corner: $group, view less flat: [join $text {, }]"
        }
        note "$corner: $skipped ports left out (clocks, supplies and inputs that drive nothing)"
        if {$problems} {
            fail "$corner: $problems ports could not be compared"
        }
        note "$corner: view compared with flat timing"
    }
    default {
        fail "unknown step $step"
    }
}
