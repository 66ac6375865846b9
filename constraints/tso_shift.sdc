# Bequia-TSO scan shift mode

# Clocks, both from the tester
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift is held on: scan_mode bypasses the reset synchronizers and scan_en selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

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

# Tester against the mean clock arrival, 30% of the period on every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set port_budget [expr {0.30 * $shift_period}]

# Core domain ports, scan chains 0 to 6
set core_inputs [get_ports {desc_valid desc_data* s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready
    scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {desc_ready s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $port_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring domain ports, scan chain 7
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_input_delay {*}$ring_clock -max $port_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $port_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Asynchronous resets
# With the synchronizers bypassed, rst_n and ring_rst_n reach the reset logic of their domains directly. The tester holds both steady through shift, so bound them to one shift period and drop hold.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_n ring_rst_n}]
# Hold on the reset inputs has no meaning while the tester holds them, as above.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core handshake
# clk and ring_clk come from separate tester channels with no fixed phase. The functional crossings into the REQ and ACK synchronizers and the held data still exist as paths, so bound them to one shift period, launch clock to capture pin.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound in the other direction, for ACK, the read data and the error flag.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the two clocks has no meaning, because their phase is free. No scan chain crosses between the domains.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# As above, core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
