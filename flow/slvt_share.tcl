# cal_tracker SLVT share

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit_pct 25.0

# Count the logic cells by flavour, fill and taps left out
array set count {L 0 R 0 SL 0}
set clock_cells 0
set clock_lvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} continue
    incr count($flavour)
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_cells
        if {$flavour eq "L"} { incr clock_lvt }
    }
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
set share [expr {100.0 * $count(SL) / $total}]
puts [format "slvt: %d cells, LVT %d, RVT %d, SLVT %d" $total $count(L) $count(R) $count(SL)]

set passed 0
set failed 0
proc check {ok text} {
    global passed failed
    if {$ok} { incr passed; puts "slvt: PASS $text" } else { incr failed; puts "slvt: FAIL $text" }
}
check [expr {$share <= $limit_pct}] [format "SLVT is %.2f%% of the cells, limit %.0f%%" $share $limit_pct]
check [expr {$clock_cells > 0 && $clock_lvt == $clock_cells}] "$clock_lvt of $clock_cells clock tree buffers are LVT"
puts "slvt: $passed passed, $failed failed"
if {$failed} { exit 1 }
