# Summerland-CAL limits of the 1 GHz grade of cal_tracker

kind = "block"
kit = "asap7"
# ceiling on the synthesized size
cells = 100000

# static drop per rail, macros at 2 mW (capture) and 4 mW (state)
[limits]
ir_drop_pct = 2

# signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 4.0

# clocks in functional mode, core at 1,000 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# clocks in scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_sample"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# west capture interface
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.10, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# east correction interface
[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [0.05, 1.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# north configuration ring, minimum delays taken as zero
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# last capture sample to correction valid, core cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 1024

# throughput, core cycles a visit: the 1.25 us dwell at 1,000 MHz
[[goal]]
figure = "bench_max_visit_cycles"
max = 1250

# die outline at RTL freeze: scan netlist 8,640.8 um2 and macros 5,359.4 um2 at 54%
# utilization give a core of 227.56 x 113.94 um and a die of 231.88 x 118.26 um
[[goal]]
figure = "die_area_um2"
max = 27430
