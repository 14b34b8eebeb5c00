include = ["signoff/cal_tracker${grade}.limits.toml", "signoff/cal_tracker_block.toml"]
name = "clock_wire_trial${grade}"
design = "${build}/patched/design${grade}.json"

# The trial patch's layout through the functional ECO on release 2.0's final database. The build folder
# is given by make eco_signoff as -D build=$(BUILD), and the grade as -D grade=_1ghz for 1,000 MHz.
[vars]
build = "build"
grade = ""

[files]
synth = "${build}/eco_synth/cal_tracker.v"
def = "${build}/functional_eco/final/cal_tracker.def"
gds = "${build}/functional_eco/final/cal_tracker.gds"

# Release 2.0 as the chip holds it. The start is the final DEF, since the sign-off tools cannot read the
# place-and-route tool's database.
[frozen]
start = "${build}/final/cal_tracker.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the functional ECO adds the patch's register and sweeps the base cells that the patch leaves unread, as listed"
# Written by make eco_except after a run, from the lists of its netlist, spares, repair and routing steps
# (flow/functional_eco.py except)
# except begin
except = [
  # registers that the patch adds, each on a leaf of its domain's tree (1)
  "u_ring_node.u_regs.rb_cut_off$_SDFFE_PP0P_",
  # base cells that the patch leaves without a load, swept (16)
  "u_ring_node._5177_",
  "u_ring_node._5178_",
  "u_ring_node._5265_",
  "u_ring_node._5443_",
  "u_ring_node._5480_",
  "u_ring_node._5482_",
  "u_ring_node._5483_",
  "u_ring_node._5485_",
  "u_ring_node._5487_",
  "u_ring_node._5488_",
  "u_ring_node._5491_",
  "u_ring_node._6085_",
  "u_ring_node._6332_",
  "u_ring_node._6333_",
  "u_ring_node._6334_",
  "u_ring_node._6393_",
]
# except end

[[goal]]
figure = "power_mw"
max = 45

[[mode]]
name = "func"
sdc = ["constraints/func${grade}.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift${grade}.sdc"]
