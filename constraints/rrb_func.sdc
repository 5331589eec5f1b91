# Maoming-RRB, functional mode (ps, fF)

# CK_CORE
create_clock -name CK_CORE -period 666 [get_ports ck_core]
set_clock_uncertainty -setup 20 [get_clocks CK_CORE]
set_clock_uncertainty -hold 8 [get_clocks CK_CORE]

# RDCLK_A, RDCLK_B
create_clock -name RDCLK_A -period 1250 [get_ports rdclk_a]
create_clock -name RDCLK_B -period 1250 [get_ports rdclk_b]
set_clock_uncertainty -setup 30 [get_clocks {RDCLK_A RDCLK_B}]
set_clock_uncertainty -hold 8 [get_clocks {RDCLK_A RDCLK_B}]

# RING_CLK
create_clock -name RING_CLK -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks RING_CLK]
set_clock_uncertainty -hold 8 [get_clocks RING_CLK]

# Test controls
# Functional operation keeps scan_mode low, so every clock mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Functional operation keeps scan_en low, so the scan flops capture D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is stopped in functional operation.
set_case_analysis 0 [get_ports scan_clk]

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

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival CK_CORE]
set ring_reference [at_mean_arrival RING_CLK]

# Host return
set host_inputs [get_ports host_ready]
set host_outputs [get_ports {host_valid host_data[*] host_status[*] host_tag[*]}]
set_input_delay {*}$core_reference -max 267 $host_inputs
set_input_delay {*}$core_reference -min 0 $host_inputs
set_output_delay {*}$core_reference -max 267 $host_outputs
set_output_delay {*}$core_reference -min 0 $host_outputs

# Channel scheduler
set scheduler_inputs [get_ports {sch_a_rd_valid sch_a_rd_tag[*] sch_a_rd_addr[*] sch_a_rd_kind[*]
                                 sch_b_rd_valid sch_b_rd_tag[*] sch_b_rd_addr[*] sch_b_rd_kind[*]
                                 sch_cmd_ready}]
set scheduler_outputs [get_ports {sch_a_rd_ready sch_a_rt_ready sch_a_done sch_a_done_tag[*]
                                  sch_b_rd_ready sch_b_rt_ready sch_b_done sch_b_done_tag[*]
                                  sch_cmd_valid sch_cmd_op[*] sch_cmd_sub sch_cmd_tag[*]
                                  sch_cmd_addr[*] sch_cmd_data[*]}]
set_input_delay {*}$core_reference -max 333 $scheduler_inputs
set_input_delay {*}$core_reference -min 0 $scheduler_inputs
set_output_delay {*}$core_reference -max 333 $scheduler_outputs
set_output_delay {*}$core_reference -min 0 $scheduler_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max 4000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# PHY A and B
# The PHY launches edge-aligned data with its forwarded clock, so the window is taken against RDCLK at its pin.
set_input_delay -clock RDCLK_A -max 560 [get_ports {phy_a_data[*] phy_a_valid[*]}]
set_input_delay -clock RDCLK_A -min 60 [get_ports {phy_a_data[*] phy_a_valid[*]}]
set_input_delay -clock RDCLK_B -max 560 [get_ports {phy_b_data[*] phy_b_valid[*]}]
set_input_delay -clock RDCLK_B -min 60 [get_ports {phy_b_data[*] phy_b_valid[*]}]

# Reset ports
# Each reset is asynchronous to every clock and enters through its own synchroniser. Its arrival counts from
# the edge of the clock that it resets, and only a bound of one core period is kept, without clock latency.
set_input_delay -clock CK_CORE 0 [get_ports core_rst_n]
set_input_delay -clock RDCLK_A 0 [get_ports rdclk_a_rst_n]
set_input_delay -clock RDCLK_B 0 [get_ports rdclk_b_rst_n]
set_input_delay -clock RING_CLK 0 [get_ports ring_rst_n]
set reset_ports [get_ports {core_rst_n rdclk_a_rst_n rdclk_b_rst_n ring_rst_n}]
# A reset port is asynchronous, so its path to the first synchroniser stage is bounded rather than timed.
set_max_delay 666 -ignore_clock_latency -from $reset_ports
# A reset synchroniser takes any arrival time, so the reset ports have no hold requirement.
set_false_path -hold -from $reset_ports

# Scan ports
# The scan ports are static in functional mode, but the chains reach every domain, so they are bounded
# like an asynchronous input and output rather than timed against one clock.
set_input_delay {*}$core_reference 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference 0 [get_ports {scan_out[*]}]
# Scan data reaches the first flop of each chain, in any domain, within one core period.
set_max_delay 666 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Scan data leaves the last flop of each chain within one core period.
set_max_delay 666 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Shift data is timed for hold in shift mode, where it moves.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The same for the chain outputs.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Crossings between CK_CORE and RDCLK_A
# Write pointers cross into the core as Gray code through two-flop synchronisers, and the core reads a FIFO
# word only after its pointer has crossed, so one core period bounds the skew between the bits.
set_max_delay 666 -ignore_clock_latency -from [get_clocks RDCLK_A] -to [get_clocks CK_CORE]
# Read pointers and the core reset state cross back to the PHY side through two-flop synchronisers.
set_max_delay 666 -ignore_clock_latency -from [get_clocks CK_CORE] -to [get_clocks RDCLK_A]
# Behind a synchroniser the arrival time of a crossing bit has no hold requirement.
set_false_path -hold -from [get_clocks RDCLK_A] -to [get_clocks CK_CORE]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks CK_CORE] -to [get_clocks RDCLK_A]

# Crossings between CK_CORE and RDCLK_B
# Write pointers and FIFO words of subchannel B, as on subchannel A.
set_max_delay 666 -ignore_clock_latency -from [get_clocks RDCLK_B] -to [get_clocks CK_CORE]
# Read pointers and the core reset state of subchannel B, as on subchannel A.
set_max_delay 666 -ignore_clock_latency -from [get_clocks CK_CORE] -to [get_clocks RDCLK_B]
# Behind a synchroniser the arrival time of a crossing bit has no hold requirement.
set_false_path -hold -from [get_clocks RDCLK_B] -to [get_clocks CK_CORE]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks CK_CORE] -to [get_clocks RDCLK_B]

# Crossings between CK_CORE and RING_CLK
# A ring request enters the core by a four-phase handshake and its frame is held until the acknowledge,
# so one core period bounds the skew between the held bits and the synchronised request.
set_max_delay 666 -ignore_clock_latency -from [get_clocks RING_CLK] -to [get_clocks CK_CORE]
# The acknowledge and the response data go back to the ring side under the same handshake.
set_max_delay 666 -ignore_clock_latency -from [get_clocks CK_CORE] -to [get_clocks RING_CLK]
# Behind a synchroniser the arrival time of a crossing bit has no hold requirement.
set_false_path -hold -from [get_clocks RING_CLK] -to [get_clocks CK_CORE]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks CK_CORE] -to [get_clocks RING_CLK]
