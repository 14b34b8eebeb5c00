# Drop an output port from a netlist

lassign $argv port source target
set channel [open $source]
set text [read $channel]
close $channel

# Take the port out of the module header and keep its bits as a wire
regsub -all "(\\(|,)\\s*$port\\s*(,|\\))" $text {\1\2} text
regsub -all {\(\s*,} $text "(" text
regsub -all {,\s*,} $text "," text
regsub -all {,\s*\)} $text ")" text
regsub -all "output\\s+((\\\[\[0-9\]+:\[0-9\]+\\\]\\s+)?)$port\\s*;" $text "wire \\1$port;" text

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "netlist: $port dropped from $source"
