# cal_tracker libraries at both corners

define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# Give the SRAMs their typical view at both corners, since the kit has no other
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }
