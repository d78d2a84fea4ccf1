# Utilization check

source flow/settings.tcl
source flow/common.tcl
set design $::env(CHECK_DESIGN)
set stage $::env(CHECK_STAGE)
load_design $design
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
puts "utilization: reading $design as the $stage"

# Apply a bad case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "utilization: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Sort the instances
# Fill and decap cells, which carry no signal pin, are left out, as the sign-off figure leaves
# them out. Antenna diodes and tie cells count as cells.
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set counts {cells 0 taps 0 macros 0 fill 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER" || $signal_pins == 0} {
        set kind fill
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
foreach kind {cells taps macros fill} {
    puts [format "utilization: %-6s %6d instances %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "utilization: core %.1f um2, cells, taps and macros %.1f um2, %.2f%%" $core_area $used $utilization]
if {[dict get $counts cells] == 0 || [dict get $counts taps] == 0 || [dict get $counts macros] == 0} {
    error "utilization: cells, taps or macros missing from $design"
}

# Hold the figure to the stage's limits
# The outline was sized for 46% with the synthesized netlist and its taps at the RTL freeze and is
# held since, so a later RTL change may raise the floorplan figure up to the ceiling. At the end the
# figure stays below 70%, the density above which blocks routed on met1 to met4 alone stopped routing clean.
# The compact outline is derived from the present netlist, so it has no room for later growth.
set target 46.0
set tolerance 0.5
set ceiling 48.0
set final_limit 70.0
if {$outline eq "compact"} {
    set target 65.0
    set ceiling 65.5
}
switch $stage {
    floorplan {
        if {$utilization < $target - $tolerance || $utilization > $ceiling} {
            error [format "utilization: %.2f%% at the floorplan, outside %.1f%% to %.1f%%" $utilization [expr {$target - $tolerance}] $ceiling]
        }
        puts [format "utilization: floorplan within %.1f%% to %.1f%%" [expr {$target - $tolerance}] $ceiling]
    }
    final {
        if {$utilization < $target - $tolerance || $utilization > $final_limit} {
            error [format "utilization: %.2f%% at the end, outside %.1f%% to %.1f%%" $utilization [expr {$target - $tolerance}] $final_limit]
        }
        puts [format "utilization: end below %.1f%%" $final_limit]
    }
    default {
        error "utilization: unknown stage $stage"
    }
}
