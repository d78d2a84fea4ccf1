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
    read_spef $final_dir/bsp.$view.spef
    write_timing_model -corner $view -library_name bsp_$view $final_dir/bsp.$view.lib
    label_view $final_dir/bsp.$view.lib "/* bsp timing model at $view, delays and clock insertion without the long-life derates, setup, hold, period and pulse-width limits with them, $generator */"
} else {
    error "views: no corner or view named $view"
}
