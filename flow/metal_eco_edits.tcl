# Metal-only ECO edits on the database

# Apply an edit list (disconnect INST PIN, connect INST PIN NET) and return the nets that it touched.
# Spares and their tie nets are dont_touch, which the edit lifts for the pins that it moves.
proc apply_metal_edits {path} {
    set block [ord::get_db_block]
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set touched {}
    foreach line $lines {
        lassign [split $line \t] action name pin net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no instance $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
        $inst setDoNotTouch 0
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set touched [$old getName] 1
        }
        if {$action eq "disconnect"} {
            $iterm disconnect
        } elseif {$action eq "connect"} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
            $net setDoNotTouch 0
            $iterm connect $net
            dict set touched [$net getName] 1
        } else {
            error "eco: unknown edit '$line'"
        }
    }
    return [dict keys $touched]
}
