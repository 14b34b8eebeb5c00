# cal_tracker hold buffer area

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set limit_pct 10.0

# Add up the standard cells, fill left out, and the buffers that hold repair added
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::env(HOLD_BUFFER_NAMES) [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold: %d hold buffers, %.1f um2 of %.1f um2 of standard cells" $hold_count $hold_area $cell_area]

set passed 0
set failed 0
if {$share <= $limit_pct} {
    incr passed
    puts [format "hold: PASS hold buffers take %.2f%% of the standard-cell area, limit %.0f%%" $share $limit_pct]
} else {
    incr failed
    puts [format "hold: FAIL hold buffers take %.2f%% of the standard-cell area, limit %.0f%%" $share $limit_pct]
}
puts "hold: $passed passed, $failed failed"
if {$failed} { exit 1 }
