# Mesite-DBE functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Derates
# The SRAMs have only a typical view, so they get twice the cells' derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Pixel input
set_input_delay {*}$core_edge -max 470 [get_ports {pix_in_data[*] pix_in_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {pix_in_data[*] pix_in_valid}]
set_output_delay {*}$core_edge -max 470 [get_ports pix_in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pix_in_ready]

# Pixel output
set_output_delay {*}$core_edge -max 425 [get_ports {pix_out_data[*] pix_out_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {pix_out_data[*] pix_out_valid}]
set_input_delay {*}$core_edge -max 425 [get_ports pix_out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pix_out_ready]

# Trajectory
set_input_delay {*}$core_edge -max 500 [get_ports {traj_data[*] traj_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {traj_data[*] traj_valid}]
set_output_delay {*}$core_edge -max 500 [get_ports traj_ready]
set_output_delay {*}$core_edge -min 0 [get_ports traj_ready]

# Register ring
set_input_delay {*}$ring_edge -max 2000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan ports
# scan_en is 0, so the chains carry nothing that the SoC samples. The scan
# ports are bounded by one cycle of their chain's clock, like the resets,
# and have no hold check.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge 0 $core_scan_in
set_output_delay {*}$core_edge 0 $core_scan_out
set_input_delay {*}$ring_edge 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge 0 [get_ports {scan_out[7]}]
set_max_delay 943 -ignore_clock_latency -from $core_scan_in
set_max_delay 943 -ignore_clock_latency -to $core_scan_out
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[7]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[7]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# rst_n asserts and releases through a two-stage synchronizer, so it needs
# only a bound: it must reach the first stage within one core cycle. Hold has
# no meaning for it. The input delay of 0 puts it on clk for the bound.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n works the same way in the ring domain, bounded by one ring cycle.
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing is a synchronizer or a snapshot
# whose qualifier is synchronized, so its data needs only a bound of one core
# cycle (it settles before the qualifier's second stage samples) and no hold
# check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
