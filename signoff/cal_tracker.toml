include = ["signoff/cal_tracker.limits.toml", "signoff/cal_tracker_block.toml"]
design = "design.json"

# The 850 MHz grade of release 2.1, the metal-only ECO on release 2.0's layout
[files]
synth = "build/metal_eco/netlist/cal_tracker.v"
def = "build/metal_eco/final/cal_tracker.def"
gds = "build/metal_eco/final/cal_tracker.gds"

# Release 2.0's final layout, rebuilt from its commit, is the start. The change is in the metal layers
# alone: no cell is added, removed, moved or resized, the clock trees keep their wires, and the wires and
# vias of M6 to M9 stay as they are.
[frozen]
start = "build/base/src/build/final/cal_tracker.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 2.1 rewires spare cells of release 2.0 for the young chain state"

# Power of the workload run at this grade's clock, at most 45 mW
[[goal]]
figure = "power_mw"
max = 45

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Directed runs that answer mutants which the locked runs miss, and the young chain's runs. A release
# run counts only the locked bench, so these add to coverage and mutants in this configuration alone.
# slot_wait is generated at each grade's core period; the others place nothing by it, and both grades
# run them.
[[extra_bench]]
top = "cal_tracker_tb"
files = ["tb/cal_tracker_tb_pkg.sv", "tb/cal_tracker_west.sv", "tb/cal_tracker_east.sv", "tb/cal_tracker_ring.sv", "tb/cal_tracker_resets.sv", "tb/cal_tracker_tb.sv"]
plusargs = ["+test=slot_wait", "+test=dead_chain", "+test=rounding_midpoint", "+test=young_sweep", "+test=young_bad"]
