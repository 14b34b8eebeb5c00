# cal_tracker scan shift mode

# Units are ps and fF, as in the ASAP7 libraries. The tester runs every clock at 100 MHz.

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_sample -period 10000 [get_ports clk_sample]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_sample]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_sample clk_ring}]

# Test pins
# Hold scan shift on, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, so the port resets bypass the reset synchronizers as the tester drives them.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the SRAMs by 10% because their views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set sample_edge [at_mean_arrival clk_sample]
set ring_edge [at_mean_arrival clk_ring]

# Scan chains: six core chains, then sample, then ring
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$sample_edge -max 2000 [get_ports {scan_in[6]}]
set_input_delay {*}$sample_edge -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$sample_edge -max 2000 [get_ports {scan_out[6]}]
set_output_delay {*}$sample_edge -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$ring_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# Resets
# Keep the port resets timed with their hold checks, because test mode sends them past the reset
# synchronizers to the reset trees.
set_input_delay {*}$core_edge -max 2000 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]
set_input_delay {*}$sample_edge -max 2000 [get_ports rst_sample_n]
set_input_delay {*}$sample_edge -min 0 [get_ports rst_sample_n]
set_input_delay {*}$ring_edge -max 2000 [get_ports rst_ring_n]
set_input_delay {*}$ring_edge -min 0 [get_ports rst_ring_n]

# Functional ports, held at the functional budgets
set_input_delay {*}$sample_edge -max 900 [get_ports cap_*]
set_input_delay {*}$sample_edge -min 100 [get_ports cap_*]
set_output_delay {*}$sample_edge -max 1100 [get_ports corr_*]
set_output_delay {*}$sample_edge -min 50 [get_ports corr_*]
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Crossings
# Bound every path between two clocks to one shift period and drop hold, because the clocks stay
# unrelated on the tester and no chain crosses a clock domain.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Give clk_sample and clk_ring no bound in either direction, because no path runs between them.
