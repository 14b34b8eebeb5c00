# cal_tracker functional ECO, spare cells

set ::env(SPARES_DB) $::env(ECO_PLACE_DB)
source flow/spares.tcl
