# cal_tracker synthesis

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# Read the slow corner, standard cells first since they set the time unit
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
flow_source $::env(SET_RC_TCL)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register by its RTL name, in its own polarity, so that the layout pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart, so that cells can be counted per unit
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
set sources {}
foreach file $::env(RTL_FILES) { lappend sources {*}[split [read_text $file] \n] }
set kept {}
foreach unit $::env(SYNTH_UNITS) {
    if {[lsearch -regexp $sources "^\\s*module\\s+$unit\\M"] >= 0} { lappend kept $unit }
}
if {[llength $kept]} { set_keep_hierarchy {*}$kept }

# Read the design and the functional constraints
foreach file $::env(RTL_FILES) { read_rtl -top $top $file }
link_design $top
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Map
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist -flat -paths $out/$top.v

# Report size, timing and flavours
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_cell_usage > $out/reports/cells_by_module.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt

# Count cells per unit and per flavour from the written netlist
set text [read_text $out/$top.v]
array set unit_cells {}
array set vt_cells {L 0 R 0 SL 0}
set total 0
foreach {line cell name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\\?([^\s(]+)\s*\(} $text] {
    if {$cell in {module input output wire assign endmodule}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} continue
    incr total
    incr vt_cells($vt)
    set unit top
    if {[regexp {^u_[A-Za-z0-9_]+} $name prefix]} { set unit $prefix }
    incr unit_cells($unit)
}
set report [open $out/reports/cells_by_unit.txt w]
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort [array names unit_cells]] { puts $report [format "%-24s %8d" $unit $unit_cells($unit)] }
puts $report [format "%-24s %8d" total $total]
puts $report ""
foreach vt {L R SL} {
    puts $report [format "%-24s %8d %6.1f%%" "flavour $vt" $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / max(1, $total)}]]
}
close $report
puts [read_text $out/reports/cells_by_unit.txt]
