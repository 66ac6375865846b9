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
set port_spef_file $out_dir/logs/port_nets.spef

# Conditions of the second comparison, between the points at which the views are characterized
set offpoint_transition 30
set offpoint_load 12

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

# Write the port nets of the SPEF into a file of their own, after the header and name map
proc write_port_spef {path} {
    set source [open $::spef_file]
    set handle [open $path w]
    set header 1
    set block {}
    set port 0
    set nets 0
    while {[gets $source line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set header 0
            set block [list $line]
            set port 0
        } elseif {$header} {
            puts $handle $line
        } else {
            lappend block $line
            if {[string match {\*P *} $line]} {
                set port 1
            } elseif {[string match {\*END*} $line]} {
                if {$port} {
                    puts $handle [join $block "\n"]
                    puts $handle ""
                    incr nets
                }
                set block {}
            }
        }
    }
    close $source
    close $handle
    note "wrote the parasitics of $nets port nets to [file tail $path]"
}

# Annotate the port nets again after a change of their loads
# After a set_load on a port, OpenSTA keeps the net's reduced parasitics from the old load or drops
# the port wire: m_axis_tdata[13] read 453.2 ps from 0 to 8 fF and 445.8 ps at 12 fF, and 439.9 ps
# and 477.9 ps once the port nets were read again. So every load change is followed by that read.
proc reload_port_parasitics {} {
    if {$::placed} {
        estimate_parasitics -placement
    } else {
        read_spef $::port_spef_file
    }
}

# Write each port's worst setup and hold slack in the session's timing, rise and fall, for the comparison of a view with flat timing
proc write_port_slacks {path} {
    sta::worst_slack_cmd max
    set rows {}
    foreach port [get_ports *] {
        set row [list [get_full_name $port] [get_property $port direction]]
        foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend row [get_property $port $key]
        }
        lappend rows [join $row "\t"]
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
# With drivers 0, each file is read from a copy in logs/ without its set_driving_cell commands.
proc read_mode_sdc {mode {drivers 1}} {
    set files [list [mode_sdc $mode]]
    if {$mode eq "func" && [info exists ::env(VIEWS_EXTRA_SDC)] && $::env(VIEWS_EXTRA_SDC) ne ""} {
        lappend files $::env(VIEWS_EXTRA_SDC)
    }
    foreach path $files {
        if {!$drivers} {
            set path [copy_without_drivers $path]
        }
        read_sdc $path
        note "read $path"
    }
}

# Copy an SDC into logs/ without its set_driving_cell commands
proc copy_without_drivers {path} {
    if {![file exists $path]} {
        fail "no SDC $path"
    }
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set kept {}
    set dropped 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_driving_cell\M} $line] && [info complete $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    set copy $::out_dir/logs/[file rootname [file tail $path]]_without_drivers.sdc
    set handle [open $copy w]
    puts $handle [join $kept "\n"]
    close $handle
    note "[file tail $path]: $dropped set_driving_cell left out of [file tail $copy]"
    return $copy
}

proc mode_sdc {mode} {
    global project_root
    set path $project_root/constraints/tso_$mode.sdc
    if {![file exists $path]} {
        fail "no SDC $path"
    }
    return $path
}

# Collect the arrival, slew and slack of each port, rise and fall, early and late
# The ports in bounds also get their worst setup slack towards each clock, as their checks are set one clock at a time.
proc port_timing {bounds} {
    sta::worst_slack_cmd max
    set timing [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin [sta::find_pin $name]
        set values [dict create]
        foreach side {max min} {
            foreach edge {rise fall} {
                dict set values arrival_${side}_$edge [get_property $pin arrival_${side}_$edge]
                dict set values slew_${side}_$edge [get_property $pin slew_${side}_$edge]
                dict set values slack_${side}_$edge [get_property $port slack_${side}_$edge]
            }
        }
        if {[dict exists $bounds $name]} {
            foreach clock [all_clocks] {
                foreach edge {rise fall} {
                    set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay max]
                    if {[llength $paths]} {
                        dict set values slack_[get_name $clock]_$edge [sta::time_sta_ui [[lindex $paths 0] slack]]
                    }
                }
            }
        }
        dict set timing $name $values
    }
    return $timing
}

proc port_value {timing port key} {
    if {![dict exists $timing $port $key]} {
        fail "$port has no $key in flat timing"
    }
    set value [dict get $timing $port $key]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        fail "$port has no $key in flat timing ($value)"
    }
    return $value
}

# List the inputs that are no clock source
proc data_inputs {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $sources} {
            lappend ports $port
        }
    }
    return $ports
}

# Read the clocks' uncertainties, the outputs' loads and the asynchronous inputs' bounds from a written SDC
proc written_constraints {path} {
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set found [dict create clocks {} loads {} bounds {}]
    foreach line [split $text "\n"] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
            dict set found clocks $clock $check $value
        } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
            dict set found loads $port $value
        } elseif {[regexp {^set_max_delay -ignore_clock_latency -from (.*) (\S+)$} $line -> from value] && ![string match *-to* $from]} {
            foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
                dict set found bounds $port $value
            }
        }
    }
    return $found
}

# Find the model's outputs with their capacitance
proc model_outputs {path} {
    set handle [open $path]
    set outputs [dict create]
    set pin ""
    set capacitance 0.0
    while {[gets $handle line] >= 0} {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {^\s*capacitance : ([-0-9.eE+]+)} $line -> capacitance
        if {[regexp {timing_type : rising_edge} $line]} {
            dict set outputs $pin $capacitance
        }
    }
    close $handle
    return $outputs
}

# Interpolate a one-dimensional table, beyond its ends too
proc table_value {index values x} {
    set count [llength $index]
    if {$count == 1} {
        return [lindex $values 0]
    }
    set k 0
    while {$k < $count - 2 && $x > [lindex $index [expr {$k + 1}]]} {
        incr k
    }
    lassign [lrange $index $k [expr {$k + 1}]] x0 x1
    lassign [lrange $values $k [expr {$k + 1}]] y0 y1
    return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Take the numbers of a Liberty list
proc number_list {text} {
    return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

proc liberty_list {values} {
    return [join [lmap value $values {format %.5f $value}] ", "]
}

# The check value that gives an input's flat slack against its related clock
proc check_value {check timing port edge period uncertainty} {
    if {$check eq "setup"} {
        return [expr {$period - $uncertainty - [port_value $timing $port arrival_max_$edge] - [port_value $timing $port slack_max_$edge]}]
    }
    return [expr {[port_value $timing $port arrival_min_$edge] - [port_value $timing $port slack_min_$edge] - $uncertainty}]
}

# Set the timing model's arcs from flat timing
# write_timing_model leaves out set_timing_derate, takes each check at one input transition, and
# gives each output one arc for setup and hold, timed with the port wire as a lumped load. So every
# check becomes a table over the input transition, set from the flat slack with the derates, since
# no reader derates a check. Each output gets a late and an early arc over the load, equal to flat
# timing without derates, which the reader derates as the block does. An input under
# set_max_delay -ignore_clock_latency gets its setup checks without the block's clock latency, which
# a view can't leave out by itself.
proc calibrate_model {model view transitions derated nominal loads loaded constraints} {
    set clocks [dict get $constraints clocks]
    set bounds [dict get $constraints bounds]
    set handle [open $model]
    set lines [split [read $handle] "\n"]
    close $handle
    set written {}
    set pin ""
    set capacitance 0.0
    set checks 0
    set outputs 0
    set template 0
    set largest [dict create check {0 -} output {0 -}]
    set i 0
    while {$i < [llength $lines]} {
        set line [lindex $lines $i]
        if {!$template && [regexp {^(\s*)(type|cell) \(} $line -> indent]} {
            lappend written "${indent}lu_table_template(input_transition) \{" \
                "${indent}  variable_1 : constrained_pin_transition;" \
                "${indent}  index_1(\"[liberty_list $transitions]\");" "${indent}\}"
            set template 1
        }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {^\s*capacitance : ([-0-9.eE+]+)} $line -> capacitance
        if {![regexp {^\s*timing\(\)\s*\{} $line]} {
            lappend written $line
            incr i
            continue
        }

        # Take the whole timing group
        set group {}
        set depth 0
        while {$i < [llength $lines]} {
            set part [lindex $lines $i]
            lappend group $part
            incr depth [expr {[regexp -all {\{} $part] - [regexp -all {\}} $part]}]
            incr i
            if {$depth == 0} {
                break
            }
        }
        set related ""
        set type ""
        foreach part $group {
            regexp {related_pin : "([^"]+)"} $part -> related
            regexp {timing_type : (\w+)} $part -> type
        }

        # Split the group into its opening lines, its tables and its closing line
        set opening {}
        set tables [dict create]
        set table ""
        foreach part [lrange $group 0 end-1] {
            if {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $part -> table]} {
                dict set tables $table [list $part]
            } elseif {$table ne ""} {
                dict lappend tables $table $part
            } else {
                lappend opening $part
            }
        }
        set closing [lindex $group end]

        switch -regexp -- $type {
            {^(setup|hold)_rising$} {
                set check [expr {[string match setup* $type] ? "setup" : "hold"}]
                if {![dict exists $clocks $related $check]} {
                    fail "no $check uncertainty for $related, the related clock of $pin"
                }
                set uncertainty [dict get $clocks $related $check]
                set period [get_property [get_clocks $related] period]
                lappend written {*}$opening
                dict for {table body} $tables {
                    if {![regexp {^(rise|fall)_constraint$} $table -> edge] || ![regexp {^(\s*)\w+\(scalar\)} [lindex $body 0] -> indent]
                        || ![regexp {values\("([^"]+)"\)} [lindex $body 1] -> old]} {
                        fail "$pin $type has a table [lindex $body 0], where a scalar constraint was expected"
                    }
                    set values {}
                    foreach transition $transitions {
                        set timing [dict get $derated $transition]
                        if {$check eq "setup" && [dict exists $bounds $pin]} {
                            lappend values [expr {[dict get $bounds $pin] - [port_value $timing $pin arrival_max_$edge] \
                                - [port_value $timing $pin slack_${related}_$edge]}]
                        } else {
                            lappend values [check_value $check $timing $pin $edge $period $uncertainty]
                        }
                    }

                    # Without derates, flat timing must give write_timing_model's own value
                    if {![dict exists $bounds $pin] || $check eq "hold"} {
                        set expected [check_value $check $nominal $pin $edge $period $uncertainty]
                        if {abs($expected - $old) > 0.05} {
                            fail [format "%s %s %s: write_timing_model gives %.3f ps, flat timing without derates %.3f ps" \
                                $pin $type $edge $old $expected]
                        }
                    }
                    set change [expr {[lindex $values 0] - $old}]
                    if {abs($change) > abs([lindex [dict get $largest check] 0])} {
                        dict set largest check [list $change "$pin $check $edge"]
                    }
                    lappend written "$indent${table}(input_transition) \{" \
                        "$indent  index_1(\"[liberty_list $transitions]\");" \
                        "$indent  values(\"[liberty_list $values]\");" "$indent\}"
                    incr checks
                }
                lappend written $closing
            }
            {^rising_edge$} {
                set index [lmap load [dict get $loads $pin] {expr {$capacitance + $load}}]
                set count [llength $index]
                foreach table {cell_rise cell_fall rise_transition fall_transition} {
                    if {![dict exists $tables $table]} {
                        fail "output $pin has no $table"
                    }
                }

                # Take the delays and slews that flat timing gave at each load
                set results [dict create]
                foreach side {max min} {
                    foreach edge {rise fall} {
                        set delays {}
                        set slews {}
                        for {set k 0} {$k < $count} {incr k} {
                            set timing [dict get $loaded $k]
                            lappend delays [port_value $timing $pin arrival_${side}_$edge]
                            lappend slews [port_value $timing $pin slew_${side}_$edge]
                        }
                        dict set results $side cell_$edge $delays
                        dict set results $side ${edge}_transition $slews
                    }
                }

                # Measure the model's own error at the SDC's load
                set load [expr {$capacitance + [dict get $constraints loads $pin]}]
                foreach edge {rise fall} {
                    set body [dict get $tables cell_$edge]
                    regexp {index_1\("([^"]+)"\)} [join $body] -> text
                    regexp {values\("([^"]+)"\)} [join $body] -> values
                    set error [expr {[table_value [number_list $text] [number_list $values] $load] \
                        - [table_value $index [dict get $results max cell_$edge] $load]}]
                    if {abs($error) > abs([lindex [dict get $largest output] 0])} {
                        dict set largest output [list $error "$pin $edge"]
                    }
                }

                # Write the late arc, then the early one as a group for each edge
                # OpenSTA keeps one of two groups with the same pins and edges and drops the other, so the
                # early groups must differ from the late one in their edges. Between parallel arcs a
                # reader takes the later for setup and the earlier for hold.
                set groups {max {cell_rise rise_transition cell_fall fall_transition} min {cell_rise rise_transition} min {cell_fall fall_transition}}
                foreach {side names} $groups {
                    lappend written {*}$opening
                    foreach table $names {
                        set first [lindex [dict get $tables $table] 0]
                        regexp {^(\s*)} $first -> indent
                        lappend written $first "$indent  index_1(\"[liberty_list $index]\");" \
                            "$indent  values(\"[liberty_list [dict get $results $side $table]]\");" "$indent\}"
                    }
                    lappend written $closing
                }
                incr outputs
            }
            {^(min|max)_clock_tree_path$} {
                lappend written {*}$group
            }
            default {
                fail "$pin has a $type arc, which the calibration does not handle"
            }
        }
    }
    set handle [open $view w]
    puts -nonewline $handle [join $written "\n"]
    close $handle
    lassign [dict get $largest check] change where
    note [format "%d checks set from flat timing at %d input transitions, at 0 ps up to %+.1f ps off write_timing_model's (%s)" \
        $checks [llength $transitions] $change $where]
    lassign [dict get $largest output] change where
    note [format "%d outputs given a late and an early arc over the load, write_timing_model's late arc off by up to %+.1f ps at the SDC's load (%s)" \
        $outputs $change $where]
    foreach port [dict keys $bounds] {
        note "$port: setup checks without the block's clock latency, for its set_max_delay -ignore_clock_latency"
    }
}

# Compare the port slacks of a view with those of flat timing, and count the port edges beyond the tolerance
proc compare_slacks {label flat_path view_path left_out tolerance} {
    foreach path [list $flat_path $view_path] kind {flat view} {
        set handle [open $path]
        dict set slacks $kind {}
        foreach line [split [string trim [read $handle]] "\n"] {
            set fields [split $line "\t"]
            if {[llength $fields] != 6} {
                fail "$label: unexpected line in [file tail $path]: $line"
            }
            dict set slacks $kind [lindex $fields 0] [lrange $fields 1 end]
        }
        close $handle
    }
    set problems 0
    set beyond 0
    set worst [dict create setup {0 -} hold {0 -}]
    set compared [dict create setup 0 hold 0]
    set skipped 0
    set groups [dict create]
    dict for {port entry} [dict get $slacks flat] {
        if {$port in {clk ring_clk VDD VSS} || [dict exists $left_out $port]} {
            incr skipped
            continue
        }
        if {![dict exists $slacks view $port]} {
            note "$label: port $port is missing from the view's wrapper"
            incr problems
            continue
        }
        foreach check {setup setup hold hold} edge {rise fall rise fall} index {1 2 3 4} {
            set a [lindex $entry $index]
            set b [lindex [dict get $slacks view $port] $index]
            set a_timed [expr {[string is double -strict $a] && abs($a) < 1e20}]
            set b_timed [expr {[string is double -strict $b] && abs($b) < 1e20}]
            if {$a_timed != $b_timed} {
                note "$label: $check $edge at port $port is timed in [expr {$a_timed ? {flat timing} : {the view}}] only ($a against $b)"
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
                dict set worst $check [list $difference "$port $edge" $a $b]
            }
            if {abs($difference) > $tolerance} {
                incr beyond
                if {$beyond <= 20} {
                    note [format "%s: %s %s at port %s differs by %+.2f ps (flat %s, view %s)" $label $check $edge $port $difference $a $b]
                }
            }
        }
    }
    foreach check {setup hold} {
        lassign [dict get $worst $check] difference port a b
        note [format "%s: %s slack at %d port edges, largest difference view less flat %+.2f ps at %s (flat %s, view %s)" \
            $label $check [dict get $compared $check] $difference $port $a $b]
    }
    dict for {group checks} $groups {
        set text {}
        foreach check {setup hold} {
            if {[dict exists $checks $check]} {
                lassign [dict get $checks $check] low high
                lappend text [format "%s %+.2f to %+.2f ps" $check [expr {$low * 1.0}] [expr {$high * 1.0}]]
            }
        }
        note "$label: $group, view less flat: [join $text {, }]"
    }
    note "$label: $skipped ports left out (clocks, supplies, inputs that drive nothing and constants)"
    if {$problems} {
        fail "$label: $problems ports could not be compared"
    }
    if {[dict get $compared setup] == 0 || [dict get $compared hold] == 0} {
        fail "$label: no setup or no hold slack to compare"
    }
    return $beyond
}

# Read the port directions of a Liberty view
proc view_directions {path} {
    if {![file exists $path]} {
        fail "no Liberty view $path for the port directions"
    }
    set handle [open $path]
    set directions [dict create]
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
            dict set directions $pin $direction
            set pin ""
        }
    }
    close $handle
    if {![dict size $directions]} {
        fail "no pin directions in [file tail $path]"
    }
    return $directions
}

# Read one corner's comparison log into its conditions, summaries and port groups
# Every line must be one that the compare step or OpenSTA is known to write, so a log that a
# failed or changed session left can't pass for a comparison.
proc read_comparison {path corner} {
    if {![file exists $path]} {
        fail "$corner: no comparison log $path"
    }
    set banner {^(OpenSTA \S+ .*Copyright|License GPLv3|This is free software|under certain conditions|This program comes with ABSOLUTELY NO WARRANTY)}
    set label "${corner}(?: at (\[0-9.\]+) ps and (\[0-9.\]+) fF)?"
    set found [dict create]
    set offpoint ""
    set tolerance ""
    set warnings 0
    set number 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        incr number
        if {[string trim $line] eq "" || [regexp $banner $line]} {
            continue
        }

        # Take the warnings that the wrapper's constraints always give
        # The rewritten SDC keeps current_design and the SRAM derates of the flat session, and the view session reads no SRAM library, so OpenSTA warns 347 and 353. Any other warning is unparsed.
        if {[regexp {^Warning (347|353): views_constraints_\w+\.sdc line [0-9]+, } $line]} {
            incr warnings
            continue
        }

        if {[regexp {^views: (step compare on the views in |port slacks of [0-9]+ ports written to )} $line]
            || [regexp "^views: $corner: \[0-9\]+ (port declarations read from |port delays moved from their reference pins)" $line]} {
            continue
        }
        if {[regexp "^views: $corner: view within (\[0-9.\]+) ps of flat timing at every compared port\$" $line -> tolerance]} {
            continue
        }
        if {[regexp "^views: $label: (setup|hold) slack at \[0-9\]+ port edges, largest difference view less flat (\[-+\]\[0-9.\]+) ps at (\\S+) (rise|fall) \\(flat \\S+, view \\S+\\)\$" \
                $line -> transition load check difference port edge]} {
            set condition [comparison_condition $transition $load offpoint $path]
            dict set found $condition summary $check [list $difference "$port $edge"]
        } elseif {[regexp "^views: $label: (\\S+), view less flat: (.*)\$" $line -> transition load group ranges]} {
            set condition [comparison_condition $transition $load offpoint $path]
            foreach range [split $ranges ","] {
                if {![regexp {^\s*(setup|hold) ([-+][0-9.]+) to ([-+][0-9.]+) ps$} $range -> check low high]} {
                    fail "$corner: unparsed range '$range' in line $number of [file tail $path]: $line"
                }
                dict set found $condition groups $group $check [list $low $high]
            }
        } elseif {[regexp "^views: $label: \[0-9\]+ ports left out " $line -> transition load]} {
            comparison_condition $transition $load offpoint $path
        } elseif {[regexp {^views: ERROR (.*)$} $line -> message]} {
            fail "$corner: the comparison in [file tail $path] failed: $message"
        } else {
            fail "$corner: unparsed line $number of [file tail $path]: $line"
        }
    }
    close $handle

    # Require both comparisons, each with both checks, and the step's own pass line
    if {$tolerance eq ""} {
        fail "$corner: [file tail $path] has no line saying the view is within the bound of flat timing"
    }
    foreach condition {own offpoint} {
        if {![dict exists $found $condition groups]} {
            fail "$corner: [file tail $path] lacks the comparison at [condition_label $condition $offpoint]"
        }
        foreach check {setup hold} {
            if {![dict exists $found $condition summary $check]} {
                fail "$corner: [file tail $path] has no $check summary at [condition_label $condition $offpoint]"
            }
        }
    }
    note "$corner: read [file tail $path], $number lines, $warnings known OpenSTA warnings, bound $tolerance ps"
    return [dict create comparisons $found offpoint $offpoint tolerance $tolerance]
}

# Tell the constraints' own comparison from the one between the characterized points
proc comparison_condition {transition load offpoint_name path} {
    upvar $offpoint_name offpoint
    if {$transition eq ""} {
        return own
    }
    if {$offpoint ne "" && $offpoint ne [list $transition $load]} {
        fail "[file tail $path] holds comparisons at two different off-point conditions"
    }
    set offpoint [list $transition $load]
    return offpoint
}

proc condition_label {condition offpoint} {
    if {$condition eq "own"} {
        return "the constraints' transition and load"
    }
    if {$offpoint eq ""} {
        return "a transition and load between the characterized points"
    }
    return "[lindex $offpoint 0] ps and [lindex $offpoint 1] fF"
}

# Write the largest difference of each corner, comparison and interface as an RST table
proc write_comparison_table {path corners} {
    file delete $path
    set columns {{input setup} {input hold} {output setup} {output hold}}
    set rows {}
    set bound ""
    foreach corner $corners {
        set log $::out_dir/logs/compare_$corner.log
        set comparison [read_comparison $log $corner]
        set directions [view_directions $::out_dir/${::top}_[string tolower $corner].lib]
        set tolerance [dict get $comparison tolerance]
        if {$bound ne "" && $bound ne $tolerance} {
            fail "$corner: bound $tolerance ps, other corners $bound ps"
        }
        set bound $tolerance
        foreach condition {own offpoint} {
            set found [dict get $comparison comparisons $condition]

            # Take each group's direction from the view's pins
            set largest [dict create]
            dict for {group checks} [dict get $found groups] {
                set direction ""
                dict for {pin pin_direction} $directions {
                    if {$pin eq $group || [string match "$group\\\[*" $pin]} {
                        if {$direction ne "" && $direction ne $pin_direction} {
                            fail "$corner: group $group has pins of both directions"
                        }
                        set direction $pin_direction
                    }
                }
                if {$direction ni {input output}} {
                    fail "$corner: group $group has no input or output pin in the view"
                }
                dict for {check range} $checks {
                    set column "$direction $check"
                    lassign $range low high
                    set value [expr {abs($low) > abs($high) ? $low : $high}]
                    set sign [expr {$low < 0 && $high > 0 && abs($low) == abs($high) ? "\u00b1" : ""}]
                    if {![dict exists $largest $column] || abs($value) > abs([lindex [dict get $largest $column] 0])} {
                        dict set largest $column [list $value $group $sign]
                    }
                }
            }

            # Hold the groups to the comparison's own summary
            foreach check {setup hold} {
                set worst 0.0
                foreach direction {input output} {
                    if {[dict exists $largest "$direction $check"]} {
                        set worst [expr {max($worst, abs([lindex [dict get $largest "$direction $check"] 0]))}]
                    }
                }
                lassign [dict get $found summary $check] summary where
                if {abs($worst - abs($summary)) > 0.006} {
                    fail [format "%s: %s groups give %.2f ps of %s difference, the summary %s ps at %s" \
                        $corner [condition_label $condition [dict get $comparison offpoint]] $worst $check $summary $where]
                }
                if {abs($summary) > $tolerance} {
                    fail "$corner: $check difference $summary ps at $where is over the bound of $tolerance ps"
                }
            }

            # Add the corner's row
            set cells [list $corner [expr {$condition eq "own" ? "the constraints'" : [format "%s ps, %s fF" {*}[dict get $comparison offpoint]]}]]
            foreach column $columns {
                if {![dict exists $largest $column]} {
                    lappend cells "not compared"
                    continue
                }
                lassign [dict get $largest $column] value group sign
                if {abs($value) < 0.005} {
                    lappend cells "0.00"
                } elseif {$sign ne ""} {
                    lappend cells [format "%s%.2f (``%s``)" $sign [expr {abs($value)}] $group]
                } else {
                    lappend cells [format "%+.2f (``%s``)" $value $group]
                }
            }
            lappend rows $cells
        }
    }

    # Write the table
    set title "Liberty views against flat timing"
    set lines [list $title [string repeat - [string length $title]] ""]
    lappend lines "Largest difference of port slack, view less flat timing, in ps, with the port group where" \
        "it occurs. Each corner is compared at the constraints' own input transition and output load," \
        "and again between the characterized points. The compare step's bound is $bound ps." "" \
        ".. list-table::" "   :header-rows: 1" ""
    foreach cells [linsert $rows 0 [list corner {transition and load} {*}$columns]] {
        lappend lines "   * - [lindex $cells 0]"
        foreach cell [lrange $cells 1 end] {
            lappend lines "     - $cell"
        }
    }
    set handle [open $path w]
    puts $handle [join $lines "\n"]
    close $handle
    note "wrote [file tail $path]: [llength $rows] rows from [llength $corners] comparison logs"
}

switch $step {
    compare { note "step compare on the views in $out_dir" }
    table { note "step table on the comparison logs in $out_dir/logs" }
    default { note "step $step on $database" }
}
# The comparison and the table read the written views and logs only
if {$step ni {compare table}} {
    if {![file exists $database]} {
        fail "no database $database"
    }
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
        read_mode_sdc func 0

        # Record flat timing at the ports
        sta::worst_slack_cmd max
        write_port_slacks $out_dir/logs/ports_flat_$corner.tsv
        write_references $out_dir/logs/references_$corner.tsv
        write_sdc -no_timestamp $out_dir/logs/func_$corner.sdc
        set constraints [written_constraints $out_dir/logs/func_$corner.sdc]

        # Write the timing model, which gives the view its pins and arcs
        set model $out_dir/logs/model_$corner.lib
        write_timing_model -library_name $name -cell_name $top $model
        note "wrote [file tail $model]"

        # Time the checks at each input transition, with the derates
        set inputs [data_inputs]
        set transitions {0 10 20 40 80 160 320}
        set derated [dict create]
        foreach transition $transitions {
            set_input_transition $transition $inputs
            dict set derated $transition [port_timing [dict get $constraints bounds]]
        }
        note "timed the checks at input transitions of $transitions ps"

        # Record flat timing between the characterized points, for the second comparison
        if {!$placed} {
            write_port_spef $port_spef_file
        }
        set_input_transition $offpoint_transition $inputs
        set_load $offpoint_load [all_outputs]
        reload_port_parasitics
        write_port_slacks $out_dir/logs/ports_flat_offpoint_$corner.tsv
        set_input_transition 0 $inputs
        dict for {port load} [dict get $constraints loads] {
            set_load $load [get_ports $port]
        }
        reload_port_parasitics

        # Time the outputs at each load, without the derates
        unset_timing_derate
        set nominal [port_timing {}]
        set loads [dict create]
        set count 0
        dict for {pin capacitance} [model_outputs $model] {
            if {![dict exists $constraints loads $pin]} {
                fail "output $pin has no set_load"
            }
            dict set loads $pin [lsort -real -unique [list 0 2 4 8 16 32 64 128 [dict get $constraints loads $pin]]]
            set count [expr {max($count, [llength [dict get $loads $pin]])}]
        }
        set loaded [dict create]
        for {set k 0} {$k < $count} {incr k} {
            dict for {pin list} $loads {
                set_load [lindex $list [expr {min($k, [llength $list] - 1)}]] [get_ports $pin]
            }
            reload_port_parasitics
            dict set loaded $k [port_timing {}]
        }
        note "timed [dict size $loads] outputs at $count loads each"
        calibrate_model $model $out_dir/$name.lib $transitions $derated $nominal $loads $loaded $constraints
        add_title $out_dir/$name.lib "/* $corner corner, func mode," " */"
        note "wrote $name.lib"
    }
    compare {
        # Time the block as its Liberty view inside a wrapper with the same ports and constraints, and compare each port's slack with flat timing
        set corner $::env(VIEWS_CORNER)
        set name ${top}_[string tolower $corner]
        foreach path [list $out_dir/$name.lib $out_dir/$top.v $out_dir/logs/ports_flat_$corner.tsv $out_dir/logs/ports_flat_offpoint_$corner.tsv] {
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
        set left_out [dict create]
        set handle [open $out_dir/logs/references_$corner.tsv]
        foreach line [split [string trim [read $handle]] "\n"] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] eq "reference"} {
                lassign $fields - clock label late early
                dict set arrival $label [list $late $early]
            } elseif {[lindex $fields 0] eq "unread"} {
                dict set left_out [lindex $fields 1] 1
            }
        }
        close $handle
        if {![dict size $arrival]} {
            fail "$corner: no reference arrival from the flat session"
        }

        # Rewrite the mode's written constraints for the view
        # A port delay against a register clock pin becomes one against the clock port, moved by that
        # pin's arrival. OpenSTA takes the late arrival of a reference pin for setup and the early one
        # for hold, at inputs and at outputs alike, and applies no reconvergence credit to it. Driving
        # cells are left out, as in the view.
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
            if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> port]} {
                dict set left_out $port 1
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
                    set value [expr {$value - ($max ? $late : $early)}]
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
        set tolerance 1.0
        if {[info exists ::env(VIEWS_TOLERANCE)] && $::env(VIEWS_TOLERANCE) ne ""} {
            set tolerance $::env(VIEWS_TOLERANCE)
        }
        set beyond [compare_slacks "$corner" $out_dir/logs/ports_flat_$corner.tsv $out_dir/logs/ports_view_$corner.tsv $left_out $tolerance]

        # Compare again between the characterized input transitions and loads
        set_input_transition $offpoint_transition [data_inputs]
        set_load $offpoint_load [all_outputs]
        write_port_slacks $out_dir/logs/ports_view_offpoint_$corner.tsv
        incr beyond [compare_slacks "$corner at $offpoint_transition ps and $offpoint_load fF" \
            $out_dir/logs/ports_flat_offpoint_$corner.tsv $out_dir/logs/ports_view_offpoint_$corner.tsv $left_out $tolerance]
        if {$beyond} {
            fail "$corner: $beyond port checks differ from flat timing by more than $tolerance ps"
        }
        note "$corner: view within $tolerance ps of flat timing at every compared port"
    }
    table {
        # Sum up the three comparisons in a table beside the views
        write_comparison_table $out_dir/compare.rst {SS TT FF}
    }
    default {
        fail "unknown step $step"
    }
}
