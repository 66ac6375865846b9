# Bequia-TSO functional mode

# Core clock period in ps, 870 for B0
set clk_period 909
if {[info exists ::TSO_CLK_PERIOD]} {
    set clk_period $::TSO_CLK_PERIOD
} elseif {[info exists ::env(TSO_CLK_PERIOD)]} {
    set clk_period $::env(TSO_CLK_PERIOD)
}
set ring_period 4000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Uncertainty, 3% of the period rounded up to 0.1 ps for setup
foreach {clock period} [list clk $clk_period ring_clk $ring_period] {
    set_clock_uncertainty -setup [expr {ceil(round($period * 300.0) / 1000.0) / 10.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is off in functional mode: scan_mode keeps the reset synchronizers in use and scan_en keeps every flop and clock gate on its functional input.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Outside world against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Descriptor link
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core_clock -max [expr {0.35 * $clk_period}] $desc_inputs
set_input_delay {*}$core_clock -min 0 $desc_inputs
set_output_delay {*}$core_clock -max [expr {0.35 * $clk_period}] [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]

# Payload stream
set payload_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $payload_inputs
set_input_delay {*}$core_clock -min 0 $payload_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# MAC stream
set mac_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $mac_outputs
set_output_delay {*}$core_clock -min 0 $mac_outputs
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max [expr {0.45 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.45 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports, chains 0 to 6 in the core domain and chain 7 in the ring domain
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.30 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.30 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max [expr {0.30 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max [expr {0.30 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous and reach only the first stages of their reset synchronizers. Bound them to one core period, which keeps the ring and core synchronizers of ring_rst_n within a cycle of each other.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ring_rst_n}]
# Hold on the reset inputs has no meaning, because they have no clock outside the block and the synchronizers sample them.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core handshake
# clk and ring_clk are asynchronous. Only REQ and ACK cross into two-flop synchronizers, and the held address, data, read data and error flag are sampled two or more cycles after the synchronized REQ or ACK. Bound every crossing wire to one core period, launch clock to capture pin, so that held data settles before its qualifier arrives.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound in the other direction, for ACK, the read data and the error flag.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the two clocks has no meaning, because their phase is free. The synchronizers and the held-data protocol cover it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# As above, core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
