include = ["signoff/cal_tracker_1ghz.limits.toml", "signoff/cal_tracker_block.toml"]
design = "design_1ghz.json"

# The 1,000 MHz grade of release 2.2, on the same layout as the 850 MHz grade
[files]
synth = "build/synth/cal_tracker.v"
def = "build/final/cal_tracker.def"
gds = "build/final/cal_tracker.gds"

# Power of the workload run at this grade's clock, at most 45 mW
[[goal]]
figure = "power_mw"
max = 45

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1ghz.sdc"]

# Directed runs that answer mutants which the locked runs miss, the young chain's runs and the outlier
# gate's runs of a glitch off the band centre, chains away from init_delay, young chains off the centre and gain
# changes after a passed check. A release
# run counts only the locked bench, so these add to coverage and mutants in this configuration alone.
# slot_wait is generated at each grade's core period; the others place nothing by it, and both grades
# run them.
[[extra_bench]]
top = "cal_tracker_tb"
files = ["tb/cal_tracker_tb_pkg.sv", "tb/cal_tracker_west.sv", "tb/cal_tracker_east.sv", "tb/cal_tracker_ring.sv", "tb/cal_tracker_resets.sv", "tb/cal_tracker_tb.sv"]
plusargs = ["+test=../cases_1ghz/slot_wait", "+test=dead_chain", "+test=rounding_midpoint", "+test=young_sweep", "+test=young_bad", "+test=gate_glitch", "+test=far_delay", "+test=young_offcentre", "+test=glitch_after_check", "+test=far_retry", "+test=raised_glitch", "+test=young_settle", "+test=change_after_check"]
