# cal_tracker pin order: reader of flow/pin_order.txt, and generator of doc/pin_order.rst
#
# Sourced by flow/floorplan.tcl and flow/check_floorplan.tcl for pin_order_read and pin_order_pins.
# Run as a script, it writes the pin order page from the pin order file alone:
#   tclsh flow/pin_order.tcl flow/pin_order.txt > doc/pin_order.rst      (make pin_order_doc)

# Read a pin order file. Returns a dict: file, shape {depth width} in um, and interfaces, a list of
# dicts with name, side, layer, start, spacing (um), reason, line and ports (bits expanded, in order).
proc pin_order_read {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set shape {}
    set interfaces {}
    set names {}
    set ports {}
    set comment ""
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq ""} { set comment ""; continue }
        if {[string index $line 0] eq "#"} { set comment [string trim [string range $line 1 end]]; continue }
        set words [regexp -all -inline {\S+} $line]
        set where "$file line $number"
        if {[lindex $words 0] eq "shape"} {
            if {[llength $words] != 3 || ![string is double -strict [lindex $words 1]] || ![string is double -strict [lindex $words 2]]
                || [lindex $words 1] <= 0 || [lindex $words 2] <= 0} {
                error "pin order: $where: shape takes a depth and a width in um"
            }
            if {[llength $shape]} { error "pin order: $where: a second shape" }
            set shape [lrange $words 1 2]
            set comment ""
            continue
        }
        if {[llength $words] < 6} { error "pin order: $where: expected NAME SIDE LAYER START SPACING PORTS..." }
        lassign $words name side layer start spacing
        if {$side ni {west east south north}} { error "pin order: $where: side $side is not west, east, south or north" }
        if {![string is double -strict $start] || $start < 0} { error "pin order: $where: start $start is not a position in um" }
        if {![string is double -strict $spacing] || $spacing <= 0} { error "pin order: $where: spacing $spacing is not a distance in um" }
        if {$comment eq ""} { error "pin order: $where: interface $name has no comment line above it with its reason" }
        if {[dict exists $names $name]} { error "pin order: $where: interface $name again, first on line [dict get $names $name]" }
        dict set names $name $number
        set expanded {}
        foreach spec [lrange $words 5 end] {
            if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+):([0-9]+)\]$} $spec -> bus first last]} {
                set step [expr {$last >= $first ? 1 : -1}]
                for {set bit $first} {1} {incr bit $step} {
                    lappend expanded "$bus\[$bit\]"
                    if {$bit == $last} break
                }
            } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$} $spec]} {
                lappend expanded $spec
            } else {
                error "pin order: $where: $spec is neither a port nor BUS\[FIRST:LAST\]"
            }
        }
        foreach port $expanded {
            if {[dict exists $ports $port]} { error "pin order: $where: $port again, first in [dict get $ports $port]" }
            dict set ports $port $name
        }
        lappend interfaces [dict create name $name side $side layer $layer start $start spacing $spacing \
            reason $comment line $number ports $expanded]
        set comment ""
    }
    if {![llength $shape]} { error "pin order: $file has no shape line" }
    if {![llength $interfaces]} { error "pin order: $file names no interface" }
    dict create file $file shape $shape interfaces $interfaces
}

# The pins of a pin order, one {port side layer position interface} each, position in um along the side.
# Positions are counted in nm, so that a long interface takes no rounding error.
proc pin_order_pins {order} {
    set pins {}
    foreach interface [dict get $order interfaces] {
        set start [expr {round([dict get $interface start] * 1000)}]
        set spacing [expr {round([dict get $interface spacing] * 1000)}]
        set index 0
        foreach port [dict get $interface ports] {
            lappend pins [list $port [dict get $interface side] [dict get $interface layer] \
                [expr {($start + $index * $spacing) / 1000.0}] [dict get $interface name]]
            incr index
        }
    }
    return $pins
}

# The pins of one side in order of rising position
proc pin_order_side {pins side} {
    lsort -real -index 3 [lsearch -all -inline -exact -index 1 $pins $side]
}

# An RST simple table from a header and rows
proc pin_order_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set format [join [lmap width $widths { format "%%-%ds" $width }] "  "]
    set text [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows { lappend text [string trimright [format $format {*}$row]] }
    lappend text $rule
    join $text \n
}

# The pin order page
proc pin_order_doc {order} {
    set file [dict get $order file]
    lassign [dict get $order shape] depth width
    set pins [pin_order_pins $order]
    set command "tclsh flow/pin_order.tcl $file > doc/pin_order.rst"
    set text {}
    lappend text ".. Generated by flow/pin_order.tcl from $file with make pin_order_doc," \
        ".. that is $command. Do not edit." \
        "" \
        "Pin order" \
        "=========" \
        "" \
        "This page is generated by ``flow/pin_order.tcl`` from ``$file`` alone, with ``make pin_order_doc``." \
        "Do not edit it; change ``$file`` and generate it again. The floorplan places every port where" \
        "that file puts it, and ``make check_floorplan`` holds the layout to it." \
        "" \
        [format "Every pin is %.3f um deep into the die and %.3f um wide along its side. West and east pins" $depth $width] \
        "lie on M4 and south and north pins on M5, centred on a track of their layer. Positions are the" \
        "centres of the pins in um from the die's lower left corner, along the side: y on the west and east" \
        "sides, x on the south and north sides." \
        "" \
        "Interfaces" \
        "----------" \
        ""
    set rows {}
    set reasons {}
    foreach interface [dict get $order interfaces] {
        set ports [lsearch -all -inline -exact -index 4 $pins [dict get $interface name]]
        lappend rows [list [dict get $interface name] [dict get $interface side] [dict get $interface layer] [llength $ports] \
            [format "%.3f" [lindex $ports 0 3]] [format "%.3f" [lindex $ports end 3]] [format "%.3f" [dict get $interface spacing]]]
        lappend reasons "- ``[dict get $interface name]``: [dict get $interface reason]"
    }
    lappend text [pin_order_table {Interface Side Layer Ports "First (um)" "Last (um)" "Spacing (um)"} $rows]
    lappend text "" "Each interface stands where it does for this reason:" "" {*}$reasons
    foreach side {west east south north} title {"West side" "East side" "South side" "North side"} \
        direction {"south to north" "south to north" "west to east" "west to east"} {
        set rows {}
        set index 0
        foreach pin [pin_order_side $pins $side] {
            lassign $pin port - layer position interface
            lappend rows [list [incr index] "``$port``" $interface $layer [format "%.3f" $position]]
        }
        if {![llength $rows]} continue
        lappend text "" $title [string repeat - [string length $title]] "" "[llength $rows] pins, $direction." ""
        lappend text [pin_order_table {No. Port Interface Layer "Position (um)"} $rows]
    }
    return "[join $text \n]\n"
}

# Run as a script: write the page of the file named on the command line
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    if {[llength $::argv] != 1} {
        puts stderr "usage: tclsh flow/pin_order.tcl PIN_ORDER_FILE > doc/pin_order.rst"
        exit 2
    }
    if {[catch {puts -nonewline [pin_order_doc [pin_order_read [lindex $::argv 0]]]} message]} {
        puts stderr $message
        exit 1
    }
}
