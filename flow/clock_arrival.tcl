# cal_tracker clock arrival

# Arrival of the rising clock edge at a pin, midway between early and late at the slow corner, ps
proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}
