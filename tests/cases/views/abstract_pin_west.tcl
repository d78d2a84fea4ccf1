# Abstract with a command pin on the west edge

# expect: views: FAIL cmd_valid does not reach the east edge
# Move the cmd_valid shape of the abstract, in place or in the folder given, from the east edge
# to the same height on the west edge, as if the pin placer had put it with the snapshot pins.
set folder [expr {$argc ? [lindex $argv 0] : "build/backend/final"}]
set path $folder/bsp.lef
set channel [open $path]
set text [read $channel]
close $channel

# Move the pin's shape
if {![regexp -indices {PIN cmd_valid\n.*?END cmd_valid} $text span]} {
    puts stderr "abstract_pin_west: no cmd_valid pin in $path"
    exit 1
}
set pin [string range $text {*}$span]
if {![regexp {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;} $pin rect x1 y1 x2 y2]} {
    puts stderr "abstract_pin_west: no shape on cmd_valid in $path"
    exit 1
}
set moved [string map [list $rect [format "RECT  0 %s %.3f %s ;" $y1 [expr {$x2 - $x1}] $y2]] $pin]
set text [string replace $text {*}$span $moved]
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "abstract_pin_west: cmd_valid now sits on the west edge of $path"
