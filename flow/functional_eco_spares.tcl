# cal_tracker functional ECO, spare cells

set ::env(SPARES_DB) $::env(ECO_PLACE_DB)
source flow/spares.tcl

# The spares that this step added, for the frozen check's exceptions: none where the base held its own
set added_spares [open $::env(STAGE_DIR)/added.txt w]
puts $added_spares [format "%-24s %-24s" name cell]
if {![llength $held]} {
    foreach inst $spares { puts $added_spares [format "%-24s %-24s" [$inst getName] [[$inst getMaster] getName]] }
}
close $added_spares
