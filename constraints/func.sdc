# cal_tracker functional mode

# Units are ps and fF, as in the ASAP7 libraries.

# Clocks
set core_period 1176.47
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_sample -period 2034.5 [get_ports clk_sample]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_sample]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_sample clk_ring}]

# Test pins
# Hold scan shift off, because functional timing is judged with the scan muxes on D.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so the reset synchronizers drive the reset trees.
set_case_analysis 0 [get_ports test_mode]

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

# West capture interface
set sample_edge [at_mean_arrival clk_sample]
set_input_delay {*}$sample_edge -max 900 [get_ports cap_*]
set_input_delay {*}$sample_edge -min 100 [get_ports cap_*]

# East correction interface
set_output_delay {*}$sample_edge -max 1100 [get_ports corr_*]
set_output_delay {*}$sample_edge -min 50 [get_ports corr_*]

# North configuration ring
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Scan ports, one chain each: six core chains, then sample, then ring
set core_edge [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_edge -max 200 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 200 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$sample_edge -max 400 [get_ports {scan_in[6]}]
set_input_delay {*}$sample_edge -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$sample_edge -max 400 [get_ports {scan_out[6]}]
set_output_delay {*}$sample_edge -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$ring_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# Resets, each launched by its own domain's clock
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_sample [get_ports rst_sample_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
# Bound each port reset to one core period and drop its hold check, because it is asynchronous
# and reaches only the first stage of its reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_sample_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n rst_ring_n}]

# Sample to core
# Bound the commit pointer, the visit descriptors and the correction FIFO read pointer to one core
# period and drop hold, because they cross to an unrelated clock through synchronizers or are
# qualified by the Gray pointers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# Core to sample
# Bound the release pointer, the correction FIFO words and its write pointer to one core period and
# drop hold, because the sample side reads them only behind synchronized Gray pointers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# Ring to core
# Bound the configuration shadow and its toggle to one core period and drop hold, because the core
# copies the shadow only after the synchronized toggle has changed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring
# Bound the readback data and its toggle to one core period and drop hold, because the ring side
# reads the data only after the synchronized toggle has changed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Sample and ring
# Give clk_sample and clk_ring no bound in either direction, because no path runs between them.
