# Worst transitions at the SRAM inputs

# It reads a final checkpoint with the functional constraints, which carry the long-life derates,
# and one corner's extracted parasitics, and writes the worst transition of each macro input pin
# group over the seven macros to TRANSITIONS_REPORT, with its pin. Pins on a tie cell are counted
# apart and left out of the worst. It stops on a missing input, a group that matches no pin or a
# live pin without a transition.
source flow/settings.tcl
source flow/common.tcl
foreach name {TRANSITIONS_DESIGN TRANSITIONS_SPEF TRANSITIONS_CORNER TRANSITIONS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "transitions: $name is not set"
    }
}
foreach name {TRANSITIONS_DESIGN TRANSITIONS_SPEF} {
    if {![file isfile $::env($name)]} {
        error "transitions: no file $::env($name)"
    }
}
set corners [list $::env(TRANSITIONS_CORNER)]
source flow/backend.tcl
load_design $::env(TRANSITIONS_DESIGN)
set ::clock_tree_built 1
set sdc_file constraints/func.sdc
read_constraints
read_spef $::env(TRANSITIONS_SPEF)

# Sort the macro input pins by group
set groups {addr0 wmask0 addr1 din0 csb0 csb1 web0 clk0 clk1}
set macros [get_cells -filter is_memory *]
if {[llength $macros] != 7} {
    error "transitions: [llength $macros] SRAM macros, not 7"
}
set members [dict create]
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set group [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
        if {$group in $groups} {
            dict lappend members $group $pin
        }
    }
}

# Find each group's worst transition
# tied_macro_clock tells any macro pin on a tie cell, not only a clock pin.
set report [open $::env(TRANSITIONS_REPORT) w]
puts $report "# Worst transitions at the SRAM inputs in $::env(TRANSITIONS_DESIGN) at $::env(TRANSITIONS_CORNER)"
puts $report "# Written by scripts/report_transitions.tcl"
puts $report "# group live_pins worst_ns worst_pin tied_pins"
foreach group $groups {
    if {![dict exists $members $group]} {
        close $report
        error "transitions: no macro pin of $group"
    }
    set live 0
    set tied 0
    set worst -1.0
    set worst_pin ""
    foreach pin [dict get $members $group] {
        set name [get_full_name $pin]
        if {[tied_macro_clock $name]} {
            incr tied
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            close $report
            error "transitions: no transition at $name"
        }
        incr live
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    if {$live == 0} {
        set line [format "%-7s %3d %8s %s %d" $group 0 - - $tied]
    } else {
        set line [format "%-7s %3d %8.3f %s %d" $group $live $worst $worst_pin $tied]
    }
    puts $report $line
    puts "transitions: $line"
}
close $report
puts "transitions: report in $::env(TRANSITIONS_REPORT)"
