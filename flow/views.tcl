# Hand-off views

source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
set view $::env(VIEW)
set final_dir $backend_dir/final

# Put the generator's line at the head of a view
# The line takes the place of the writer's own stamp, so that a committed copy under views/ is
# the built file as it stands, byte for byte.
proc label_view {path line} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regexp {^(#|/\*) generated-by: [^\n]*\n} $text stamp]} {
        set text [string range $text [string length $stamp] end]
    }
    set channel [open $path.part w]
    puts -nonewline $channel "$line\n$text"
    close $channel
    file rename -force $path.part $path
    puts "views: wrote [file tail $path]"
}
set generator "written by make views (flow/views.tcl) from the routed database"

# Load one corner only
# With several corners loaded, a written timing model takes the slow corner's clock-to-output
# delays at the fast corner as well, which hides hold misses at the next level.
set slow_corner [lindex $corners 0]
if {$view in $corners} {
    set corners [list $view]
}
load_design $backend_dir/6_final.odb
set ::clock_tree_built 1

# Write the view
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $final_dir/bsp.lef
    label_view $final_dir/bsp.lef "# bsp abstract, $generator"
} elseif {$view in {func shift}} {

    # Write a mode's constraints
    set sdc_file $::env(VIEW_SDC)
    read_constraints
    write_sdc -map_hpins $final_dir/bsp.$view.sdc
    label_view $final_dir/bsp.$view.sdc "# bsp $view constraints, $generator"
} elseif {$view in $corners} {

    # Write the timing model of the corner
    # The model's constraints leave out the board's driving cell, which would otherwise be
    # counted into every input arc, and keep the derates and the clocks. The written delays
    # and clock insertion still come out without the derates, and only the check limits carry them.
    set sdc_file $::env(VIEW_SDC)
    read_constraints
    set spef $final_dir/bsp.$view.spef
    set held "delays and clock insertion without the long-life derates"
    if {$view eq $slow_corner} {

        # Scale the wire resistance of the slow model's output paths
        # The top derates the whole of a model's delay arc by the late cell derate, while the block
        # derates its wires by the smaller net derate, so the slow model was late by up to 20 ps on
        # arcs with long clock or output wires. The resistances of the nets on the output paths are
        # scaled by the ratio of the two, and the top's cell derate then gives those wires the
        # block's net derate. The setup and hold limits of the inputs carry the block's derates
        # already, and the top does not derate them again, so the nets from the inputs keep their
        # resistance: scaled, they made the limits early by the scaled part of the wire delay and by
        # the faster edge that a cell at the end of a long wire then sees. The early derates of
        # cells and nets are equal, and the fast model is written from the parasitics as they are.
        set channel [open $setup_dir/longlife.sdc]
        set text [read $channel]
        close $channel
        if {![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)$} $text - cell_late] ||
            ![regexp -line {^set_timing_derate -late -net_delay ([0-9.]+)$} $text - net_late]} {
            error "views: no late cell and net derates in $setup_dir/longlife.sdc"
        }
        #
        # The clock nets keep their resistance. The early derates give the wires no scaling, and
        # release 2.0's strip trunk, whose long wires feed the block's earliest sinks, made the
        # scaled model's earliest insertion 25 ps early. Left as they are, the clock wires give the
        # late insertion a few picoseconds of pessimism instead.
        set ratio [expr {$net_late / $cell_late}]
        set block [ord::get_db_block]
        set output_nets [dict create]
        foreach pin [get_fanin -to [all_outputs] -flat] {
            foreach net [get_nets -quiet -of_objects $pin] {
                set db_net [$block findNet [get_full_name $net]]
                if {$db_net eq "NULL"} {
                    error "views: no net [get_full_name $net] in the database"
                }
                dict set output_nets [$db_net getName] 1
            }
        }
        set source [open $spef]
        set scaled [open $final_dir/bsp.$view.model.spef w]
        set names [dict create]
        set in_map 0
        set in_res 0
        set clock_net 0
        set count 0
        set kept 0
        set output_count 0
        set output_net 0
        while {[gets $source line] >= 0} {
            if {[string match {\*NAME_MAP*} $line]} {
                set in_map 1
            } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)\s*$} $line - index name]} {
                dict set names $index [string map {\\ {}} $name]
            } elseif {[regexp {^\*D_NET\s+(\S+)} $line - index]} {
                set in_map 0
                set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
                set net [$block findNet $name]
                set clock_net [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
                incr kept $clock_net
                set output_net [expr {$net ne "NULL" && !$clock_net && [dict exists $output_nets [$net getName]]}]
                incr output_count $output_net
            }
            if {[string match {\*RES*} $line]} {
                set in_res 1
            } elseif {[string match {\**} $line]} {
                set in_res 0
            } elseif {$in_res && $output_net && [regexp {^(\d+\s+\S+\s+\S+\s+)(\S+)\s*$} $line - head value] && [string is double -strict $value]} {
                set line $head[format %.6g [expr {$value * $ratio}]]
                incr count
            }
            puts $scaled $line
        }
        close $source
        close $scaled
        if {$count == 0} {
            error "views: no resistance scaled in $spef"
        }
        if {$kept == 0} {
            error "views: no clock net found in $spef"
        }
        if {$output_count == 0} {
            error "views: no net on an output path found in $spef"
        }
        puts [format "views: %d resistances of %d output path nets scaled by %.4f for the slow model, %d clock nets kept" \
            $count $output_count $ratio $kept]
        set spef $final_dir/bsp.$view.model.spef
        set held "delays and clock insertion without the long-life derates, wire resistance of the nets on output paths, clock nets aside, scaled by [format %.4f $ratio] so that the cell derate gives the wires the net derate"
    }
    read_spef $spef
    write_timing_model -corner $view -library_name bsp_$view $final_dir/bsp.$view.lib
    label_view $final_dir/bsp.$view.lib "/* bsp timing model at $view, $held, setup, hold, period and pulse-width limits with them, $generator */"
} else {
    error "views: no corner or view named $view"
}
