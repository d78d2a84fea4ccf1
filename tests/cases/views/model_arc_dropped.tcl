# Timing model without the cmd_ready setup arc

# expect: views: FAIL ss_100C_1v60 cmd_ready setup clk: arc missing from the model
# Take the setup group of cmd_ready out of the slow model, in place or in the folder given, as
# if the model writer had lost the arc of the ready input that drives the command queue.
set folder [expr {$argc ? [lindex $argv 0] : "build/backend/final"}]
set path $folder/bsp.ss_100C_1v60.lib
set channel [open $path]
set text [read $channel]
close $channel

# Find the pin's setup group
set pin [string first {pin("cmd_ready") } $text]
set setup [string first {timing_type : setup_rising;} $text $pin]
set group [string last {timing() } $text $setup]
if {$pin < 0 || $setup < 0 || $group < $pin} {
    puts stderr "model_arc_dropped: no setup group of cmd_ready in $path"
    exit 1
}

# Cut the group out up to its closing brace
set depth 0
for {set end [string first "\{" $text $group]} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character eq "\{"} {
        incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
        break
    }
}
set start [expr {[string last "\n" $text $group] + 1}]
set text [string replace $text $start [expr {$end + 1}] ""]
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "model_arc_dropped: the setup arc of cmd_ready is gone from $path"
