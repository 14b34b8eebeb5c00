# cal_tracker hold repair in scan shift

source flow/corners.tcl
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use [concat $::env(SYNTH_DONT_USE) $::env(REPAIR_VT_BARRED)]
estimate_parasitics -placement

# Repair the shift paths that the functional mode leaves untimed, the port resets that bypass their
# synchronizers in test mode above all
puts "shift: hold before repair [sta::format_time [sta::worst_slack_cmd min] 1] ps"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
puts "shift: hold after repair [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_db $::env(CTS_DB)
write_def [file rootname $::env(CTS_DB)].def
