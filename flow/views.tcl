# Hand-off views

source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
set view $::env(VIEW)
set final_dir $backend_dir/final

# Load one corner only
# With several corners loaded, a written timing model takes the slow corner's clock-to-output
# delays at the fast corner as well, which hides hold misses at the next level.
if {$view in $corners} {
    set corners [list $view]
}
load_design $backend_dir/6_final.odb
set ::clock_tree_built 1

# Write the abstract and the constraints
if {$view eq "abstract"} {
    read_constraints
    write_abstract_lef -bloat_occupied_layers $final_dir/bsp.lef
    write_sdc -map_hpins $final_dir/bsp.func.sdc
    puts "views: wrote bsp.lef and bsp.func.sdc"
} elseif {$view in $corners} {

    # Write the timing model of the corner
    # The model's constraints leave out the board's driving cell, which would otherwise be
    # counted into every input arc, and keep the derates and the clocks.
    set sdc_file $::env(VIEW_SDC)
    read_constraints
    read_spef $final_dir/bsp.$view.spef
    write_timing_model -corner $view -library_name bsp_$view $final_dir/bsp.$view.lib
    puts "views: wrote bsp.$view.lib"
} else {
    error "views: no corner or view named $view"
}
