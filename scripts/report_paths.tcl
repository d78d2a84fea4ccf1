# Worst setup paths from a start point on a final layout
# It reads a final checkpoint with the functional constraints and one corner's parasitics, and
# writes the worst path to each of the PATHS_COUNT worst ends from PATHS_FROM (ports or pins) to
# PATHS_REPORT, clock paths included. It stops on a missing input, a start point that matches
# nothing or one with no timed path.

source flow/settings.tcl
source flow/common.tcl
foreach name {PATHS_DESIGN PATHS_SPEF PATHS_CORNER PATHS_FROM PATHS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "paths: $name is not set"
    }
}
foreach name {PATHS_DESIGN PATHS_SPEF} {
    if {![file isfile $::env($name)]} {
        error "paths: no file $::env($name)"
    }
}
set corners [list $::env(PATHS_CORNER)]
source flow/backend.tcl
load_design $::env(PATHS_DESIGN)
set ::clock_tree_built 1
set sdc_file constraints/func.sdc
read_constraints
read_spef $::env(PATHS_SPEF)
set from [concat [get_ports -quiet $::env(PATHS_FROM)] [get_pins -quiet $::env(PATHS_FROM)]]
if {[llength $from] == 0} {
    error "paths: nothing matches $::env(PATHS_FROM)"
}
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 3}]
set report [open $::env(PATHS_REPORT) w]
puts $report "# Worst setup paths from $::env(PATHS_FROM) in $::env(PATHS_DESIGN) at $::env(PATHS_CORNER)"
puts $report "# Written by scripts/report_paths.tcl"
close $report
report_checks -from $from -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $::env(PATHS_REPORT)
set paths [find_timing_paths -from $from -path_delay max -group_path_count $count -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "paths: no timed path from $::env(PATHS_FROM)"
}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    puts [format "paths: %s slack %.3f ns" $end [get_property $path slack]]
}
puts "paths: report in $::env(PATHS_REPORT)"
