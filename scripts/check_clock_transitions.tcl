# Clock transition check

# Holds every pin on every clock net of a final layout to the clock-path transition limit that the
# constraints of one mode set, at each corner. The clock nets are those of the walk from each
# clock's source port through buffers, inverters and clock gates (clock_networks): the chains from
# the ports, the trees and the gated-clock trees below the clock gates. The layout is extracted
# from its DEF in a session per corner, as sign-off extracts it, or the extraction of an earlier
# session is read (CHECK_SPEF_STEM). The timer's own slew check must agree: a pin that it takes as
# a clock pin and finds past its limit must be one that the walk found, under the same limit.
#
# Inputs: CHECK_DESIGN (checkpoint), CHECK_MODE (func or shift), CHECK_REPORT, and optionally
# CHECK_SPEF_STEM and CHECK_CASE (a bad case sourced after the constraints). It fails on any pin
# past its limit, on a clock without a clock-path limit, on a pin without a transition and on a
# line of the timer's report that it cannot read.
source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
foreach name {CHECK_DESIGN CHECK_MODE CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock transitions: $name is not set"
    }
}
set mode $::env(CHECK_MODE)
if {$mode ni {func shift}} {
    error "clock transitions: no mode named $mode"
}
set sdc_file constraints/$mode.sdc
set report [open $::env(CHECK_REPORT) w]
set failures 0
proc failure {text} {
    incr ::failures
    puts $::report "FAIL $text"
    puts "clock transitions: FAIL $text"
}
proc note {text} {
    puts $::report $text
    puts "clock transitions: $text"
}

# Read the design and the mode's constraints
# Every set_max_transition -clock_path of the constraints is recorded by clock as it is read, so
# that the limit judged is the one that the constraints set.
load_design $::env(CHECK_DESIGN)
set ::clock_tree_built 1
set ::clock_path_limits {}
rename ::set_max_transition ::timer_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value ""
        set objects {}
        foreach arg $args {
            if {[string match -* $arg]} {
                continue
            }
            if {$value eq ""} {
                set value $arg
            } else {
                lappend objects {*}$arg
            }
        }
        if {![string is double -strict $value]} {
            error "clock transitions: cannot read set_max_transition $args"
        }
        foreach object $objects {
            if {[catch {get_name $object} clock] || [llength [get_clocks -quiet $clock]] != 1} {
                error "clock transitions: set_max_transition -clock_path on $object, which is no clock"
            }
            dict set ::clock_path_limits $clock $value
        }
    }
    ::timer_set_max_transition {*}$args
}
read_constraints
note "# Clock transitions of $::env(CHECK_DESIGN) in mode $mode, limits from $sdc_file"
note "# Written by scripts/check_clock_transitions.tcl"

# Apply a bad case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "clock transitions: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Extract the routed wires at each corner, or read an earlier extraction
if {[info exists ::env(CHECK_SPEF_STEM)] && $::env(CHECK_SPEF_STEM) ne ""} {
    foreach corner $corners {
        set spef $::env(CHECK_SPEF_STEM).$corner.spef
        if {![file isfile $spef] || [file size $spef] == 0} {
            error "clock transitions: no extraction $spef"
        }
        read_spef -corner $corner $spef
    }
} else {
    set stem [file rootname $::env(CHECK_REPORT)]
    puts "clock transitions: extracting each corner from $stem.def"
    extract_corners $stem
}

# Find the clock nets and their pins
set networks [clock_networks]
set pins {}
set limits {}
set net_count 0
foreach clock [lsort [dict keys $networks]] {
    if {![dict exists $::clock_path_limits $clock]} {
        failure "$clock has no clock-path transition limit in $sdc_file"
        continue
    }
    set limit [dict get $::clock_path_limits $clock]
    dict set limits $clock $limit
    note [format "%s clock-path limit %.3f ns" $clock $limit]
    set nets [concat [dict get $networks $clock trunk_timer] [dict get $networks $clock leaf_timer]]
    if {[llength $nets] == 0} {
        failure "$clock has no clock net"
        continue
    }
    incr net_count [llength $nets]
    foreach net $nets {
        foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
            dict set pins [get_full_name $pin] [list $pin $clock]
        }
    }
}
if {[dict size $pins] == 0} {
    failure "no pin on a clock net"
}

# Measure every pin at each corner
# report_slews gives a pin's early and late transition of each edge at one corner.
foreach corner $corners {
    set slowest {}
    set over {}
    set measured {}
    dict for {name entry} $pins {
        lassign $entry pin clock
        sta::with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
        if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)\s*$} $text -> rise_early rise_late fall_early fall_late]} {
            failure "no transition of $name at $corner: [string trim $text]"
            continue
        }
        set slew [tcl::mathfunc::max $rise_early $rise_late $fall_early $fall_late]
        dict set measured $name $slew
        if {![dict exists $slowest $clock] || $slew > [lindex [dict get $slowest $clock] 0]} {
            dict set slowest $clock [list $slew $name]
        }
        dict incr counts $clock
        if {$slew > [dict get $limits $clock]} {
            dict lappend over $clock [list $slew $name]
        }
    }
    foreach clock [lsort [dict keys $limits]] {
        if {![dict exists $slowest $clock]} {
            failure "no pin of $clock measured at $corner"
            continue
        }
        lassign [dict get $slowest $clock] slew name
        note [format "%s %s %s pins %d slowest %.4f at %s" $mode $corner $clock [dict get $counts $clock] $slew $name]
        if {[dict exists $over $clock]} {
            set list [lsort -real -decreasing -index 0 [dict get $over $clock]]
            foreach item $list {
                note [format "over %s %s %s %s %.4f limit %.3f" $mode $corner $clock [lindex $item 1] [lindex $item 0] [dict get $limits $clock]]
            }
            failure [format "%s at %s in mode %s: %d %s above the clock-path limit of %.2f ns, slowest %.4f ns at %s" \
                $clock $corner $mode [llength $list] [expr {[llength $list] == 1 ? "pin" : "pins"}] \
                [dict get $limits $clock] $slew $name]
        }
    }
    unset -nocomplain counts

    # Compare the timer's own slew check
    # Each pin that the timer takes as a clock pin and finds past its limit must be on the walk's
    # nets and past the same limit there.
    sta::with_output_to_variable text {report_check_types -max_slew -violators -scene $corner -digits 4}
    set timer_count 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
            failure "cannot read the timer's slew check line: $line"
            continue
        }
        if {[dict exists $pins $name]} {
            incr timer_count
            set clock_limit [dict get $limits [lindex [dict get $pins $name] 1]]
            if {abs($limit - $clock_limit) > 0.00005} {
                failure "the timer holds clock pin $name to $limit ns at $corner, not to the constraints' clock-path limit"
            } elseif {![dict exists $measured $name] || [dict get $measured $name] <= $clock_limit} {
                failure "the timer finds clock pin $name at $slew ns past its limit at $corner, where the walk measured it within"
            }
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1} {
            failure "cannot find $name of the timer's slew check"
        } elseif {[sta::is_clock $pin]} {
            failure "the timer finds clock pin $name at $slew ns past its limit of $limit ns at $corner, on no clock net of the walk"
        }
    }
    note [format "%s %s timer slew check: %d clock pins past their limits" $mode $corner $timer_count]
}

# Verdict
close $report
puts "clock transitions: report in $::env(CHECK_REPORT)"
if {$failures} {
    error "clock transitions: $failures failures"
}
puts [format "clock transitions: every pin on %d clock nets within the clock-path limits of %s at %s" \
    $net_count $sdc_file [join $corners { and }]]
