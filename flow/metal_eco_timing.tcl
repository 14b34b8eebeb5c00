# cal_tracker metal-only ECO, timing of the touched paths before layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set corner $::env(TIMING_CORNER)
set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(TIMING_DB)
source $::env(SET_RC_TCL)
source flow/metal_eco_edits.tcl

# Put the edit on the base, or time the base as it is
set block [ord::get_db_block]
set probes $::env(TIMING_PROBES)
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    set touched [apply_metal_edits $::env(ECO_EDITS)]
    puts "eco_timing: edit applied, [llength $touched] nets touched"
    foreach net [$block getNets] {
        if {[string match "eco_young_*" [$net getName]]} { lappend probes [$net getName] }
    }
}

# Estimate every wire from the placement, in the base and the edit alike
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Worst path through each probe net
set side [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set report [open $::env(TIMING_REPORT) w]
foreach name [lsort $probes] {
    set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {![llength $pins]} { error "eco_timing: net $name has no driver" }
    set paths [find_timing_paths -through [get_nets $name] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        puts "eco_timing: $check $name unconstrained"
        puts $report "$check $name unconstrained"
        continue
    }
    set path [lindex $paths 0]
    set slack [sta::format_time [$path slack] 1]
    set end [get_full_name [$path pin]]
    puts "eco_timing: $check $name [format %s $slack] ps to $end"
    puts $report "$check $name $slack $end"
}
close $report
