# Maoming-RRB, scan shift mode (ps, fF)

# SCAN_CLK
create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]

# Test controls
# Shift mode sets scan_mode, so the four clock muxes pass SCAN_CLK to every register.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode sets scan_en, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Functional clocks
# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports ck_core]
# The same for RDCLK_A.
set_case_analysis 0 [get_ports rdclk_a]
# The same for RDCLK_B.
set_case_analysis 0 [get_ports rdclk_b]
# The same for RING_CLK.
set_case_analysis 0 [get_ports ring_clk]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging macros have a typical view only, so they take twice the derate of the cells.
set staging_macro [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $staging_macro
set_timing_derate -late 1.10 -cell_delay $staging_macro
# The same for their setup checks; an early derate would only shorten their hold requirement.
set_timing_derate -late 1.10 -cell_check $staging_macro

# Every port against SCAN_CLK
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival SCAN_CLK]
set held_ports [get_ports {scan_clk scan_mode scan_en ck_core rdclk_a rdclk_b ring_clk}]
set timed_inputs [delete_from_list [all_inputs] $held_ports]
set_input_delay {*}$scan_reference -max 2000 $timed_inputs
set_input_delay {*}$scan_reference -min 0 $timed_inputs
set_output_delay {*}$scan_reference -max 2000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

# Functional crossings while the chains shift
# With scan_en high every scan flop takes SI, so no D pin is sampled in shift. The functional crossings run
# between clock trees that all carry SCAN_CLK here, and their skew asked for about 5,600 hold buffers on
# the D pins behind them (release 1.1). Their hold is false in shift. The scan paths, which stay inside one
# tree, keep theirs. The proof is make shift_d_proof.
set crossing_sources [get_cells {u_front_?.g_lane*.u_lane.g_entry*.stored* u_front_?.g_lane*.u_lane.entry_flags*
                                 u_front_?.g_lane*.u_lane.read_gray* u_front_?.g_lane*.u_lane.write_gray*
                                 u_front_?.write_busy* u_core_rst_sync.second_stage* u_ring_node.held_*
                                 u_ring_node.read_data* u_ring_node.request* u_ring_node.acknowledge*
                                 u_ring_node.overrun_*}]
set_false_path -hold -from $crossing_sources -to [get_pins -of_objects [all_registers] -filter {lib_pin_name == D}]
