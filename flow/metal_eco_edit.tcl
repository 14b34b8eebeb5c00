# cal_tracker metal-only ECO, netlist edits

source flow/corners.tcl
read_db $::env(METAL_ECO_BASE_DB)
set block [ord::get_db_block]
set dir $::env(STAGE_DIR)

# Read the edits, one a line with fields parted by tabs
set channel [open $::env(METAL_ECO_EDITS)]
set edits [lmap line [split [read $channel] \n] { expr {[string trim $line] eq "" || [string match #* $line] ? [continue] : [split $line \t]} }]
close $channel
puts "metal eco: [llength $edits] edits in $::env(METAL_ECO_EDITS)"

# Note the pins of every net that an edit touches before any edit
proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before {}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] }

# Make the edits. Spare cells and tie nets are dont_touch, which bars a change of their pins, so each
# cell and net is freed for its edit and held again.
set created {}
foreach edit $edits {
    lassign $edit kind name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal eco: $name has no pin $pin" }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    switch -- $kind {
        disconnect {
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "metal eco: $name/$pin is on no net" }
            if {![dict exists $before [$net getName]]} { dict set before [$net getName] [pin_names $net] }
            set net_held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $net_held
        }
        connect {
            if {[$iterm getNet] ne "NULL"} { error "metal eco: $name/$pin is still on [[$iterm getNet] getName]" }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                $net setSigType SIGNAL
                lappend created $net_name
            } elseif {![dict exists $before $net_name] && $net_name ni $created} {
                dict set before $net_name [pin_names $net]
            }
            set net_held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $net_held
        }
        default { error "metal eco: unknown edit $kind" }
    }
    $inst setDoNotTouch $held
}
puts "metal eco: [llength $created] nets created: $created"

# List the changed nets with the pins that each lost and gained
set report [open $dir/changed.txt w]
foreach net_name [concat [dict keys $before] $created] {
    set old [expr {[dict exists $before $net_name] ? [dict get $before $net_name] : {}}]
    set new [pin_names [$block findNet $net_name]]
    set lost [lmap pin $old { expr {$pin in $new ? [continue] : $pin} }]
    set gained [lmap pin $new { expr {$pin in $old ? [continue] : $pin} }]
    puts $report [format "%-32s pins %3d, lost %s, gained %s" $net_name [llength $new] [expr {[llength $lost] ? $lost : "none"}] [expr {[llength $gained] ? $gained : "none"}]]
    puts "metal eco: $net_name has [llength $new] pins, lost [llength $lost], gained [llength $gained]"
}
close $report

# Hold every cell as the base placed it
set differ 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} { incr differ }
}
if {$differ || [llength [$block getInsts]] != [dict size $masters]} { error "metal eco: $differ cells differ from the base" }
puts "metal eco: [dict size $masters] cells as the base placed them"

write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
