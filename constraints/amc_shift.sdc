# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name eq_clk -period 40.0 [get_ports eq_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: test mode opens every clock gate and bypasses the reset synchronizers, and the scan
# enable selects the chains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set eq_inputs   [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set core_inputs [get_ports m_axis_tready]
set eq_scan     [get_ports {scan_in[0]}]
set core_scan   [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set test_inputs [get_ports {scan_en scan_mode}]
set resets      [get_ports {eq_rst_n core_rst_n}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $eq_inputs $eq_scan $core_scan $test_inputs $resets [get_ports s_axis_tready]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {eq_clk core_clk}]
set_load 0.010 [get_ports {s_axis_tready scan_out[*]}]
set_load 0.025 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]

# SCAN PORTS
# Half of the shift period on each side of the chains.
source /opt/signoff/sdc.tcl
set eq_outside   [at_mean_arrival eq_clk]
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$eq_outside -max 20.0 $eq_scan
set_input_delay {*}$eq_outside -min 0.0 $eq_scan
set_output_delay {*}$eq_outside -max 20.0 [get_ports {scan_out[0]}]
set_output_delay {*}$eq_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 20.0 $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set_output_delay {*}$core_outside -max 20.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max 20.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_input_delay {*}$eq_outside -max 20.0 -add_delay $test_inputs
set_input_delay {*}$eq_outside -min 0.0 -add_delay $test_inputs

# FUNCTIONAL PORTS
# The stream and result ports keep a budget of half the shift period while the chains shift.
set_input_delay {*}$eq_outside -max 20.0 $eq_inputs
set_input_delay {*}$eq_outside -min 0.0 $eq_inputs
set_output_delay {*}$eq_outside -max 20.0 [get_ports s_axis_tready]
set_output_delay {*}$eq_outside -min 0.0 [get_ports s_axis_tready]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]

# RESETS
# Test mode bypasses the reset synchronizers, so each reset input reaches the synchronous reset
# of its own domain as data. The tester drives it like a scan input, against that domain's shift
# clock with the scan ports' budget, and its hold check stays.
set_input_delay {*}$core_outside -max 20.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$eq_outside -max 20.0 [get_ports eq_rst_n]
set_input_delay {*}$eq_outside -min 0.0 [get_ports eq_rst_n]
# A reset also reaches the other domain's side of the FIFO, across the clocks, where the tester
# holds it through every shift. Hold is not checked across, as for the functional crossings.
set_false_path -hold -from [get_ports eq_rst_n] -to [all_registers -clock core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [all_registers -clock eq_clk]

# CLOCK DOMAIN CROSSINGS
set core_synchronizers [get_cells {u_ingress.u_write_ptr_sync.meta*}]
set eq_synchronizers   [get_cells {u_ingress.u_read_ptr_sync.meta* u_ingress.u_live_sync.meta*}]
set fifo_words         [get_cells {u_ingress.slot*word*}]

# Gray pointers and the read-side release flag cross into two-flop synchronizers. One core period
# bounds the skew between pointer bits. The bound starts at the other domain's registers, because
# in this mode a reset input also reaches the synchronizers, as shift data with its own budget.
set eq_registers   [all_registers -clock eq_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay 7.3 -ignore_clock_latency -from $eq_registers -to $core_synchronizers
set_max_delay 7.3 -ignore_clock_latency -from $core_registers -to $eq_synchronizers
# Hold is meaningless between asynchronous clocks, the synchronizers take any arrival.
set_false_path -hold -from $eq_registers -to $core_synchronizers
set_false_path -hold -from $core_registers -to $eq_synchronizers

# FIFO words are held data. A word is written before its pointer value leaves the synchronizer,
# so one core period bounds the read path.
set_max_delay 7.3 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
# Hold is meaningless on held data, the word does not change while it is read.
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
