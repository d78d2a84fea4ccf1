# Clock insertion check

source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
set design $::env(CHECK_DESIGN)
set report [open $::env(CHECK_REPORT) w]
load_design $design
set ::clock_tree_built 1
read_constraints
puts "insertion: reading $design"

# Apply a bad case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "insertion: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Extract the routed wires at each corner
# The router's own extractor puts about 0.3 fF more on every pin than sign-off, so the layout is
# extracted from its DEF in a session per corner, as the routed stages extract it. The DEF, the
# SPEF files and their logs are written beside the report.
set stem [file rootname $::env(CHECK_REPORT)]
puts "insertion: extracting each corner from $stem.def"
extract_corners $stem

# Limits
set insertion_limit 3.5
set balance_limit 0.3
set failures 0
set means {}
proc failure {text} {
    incr ::failures
    puts $::report "FAIL $text"
    puts "insertion: FAIL $text"
}

# Measure every register and macro clock pin of each clock at each corner
# The late arrival carries the slow derates. The mean arrival takes each pin midway between its
# early and late arrival, as the port budgets count it. The SRAM clock pins come from
# clock_sinks, because the macros have no register definition. The latest of them is reported
# on its own line.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach corner $corners {
    foreach clock $clocks {
        set pins [clock_sinks $clock]
        if {[llength $pins] == 0} {
            failure "$clock reaches no register or macro clock pin at $corner"
            continue
        }
        set head "($clock ^) r "
        set total 0.0
        set count 0
        set over 0
        set latest_pin ""
        set latest -1e9
        set macro_count 0
        set macro_pin ""
        set macro_latest -1e9
        foreach pin $pins {
            sta::with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                failure "no arrival of $clock at [get_full_name $pin] at $corner"
                continue
            }
            incr count
            set total [expr {$total + ($early + $late) / 2}]
            if {$late > $latest} {
                set latest $late
                set latest_pin [get_full_name $pin]
            }
            if {[is_memory_pin $pin]} {
                incr macro_count
                if {$late > $macro_latest} {
                    set macro_latest $late
                    set macro_pin [get_full_name $pin]
                }
            }
            if {$late > $insertion_limit} {
                incr over
                puts $report [format "over %s %s %s late %.3f" $corner $clock [get_full_name $pin] $late]
            }
        }
        if {$count == 0} {
            continue
        }
        set mean [expr {$total / $count}]
        dict set means $corner $clock $mean
        set line [format "%s %s sinks %d latest %.3f at %s mean %.3f" $corner $clock $count $latest $latest_pin $mean]
        puts $report $line
        puts "insertion: $line"
        if {$macro_count} {
            set line [format "%s %s macro sinks %d latest %.3f at %s" $corner $clock $macro_count $macro_latest $macro_pin]
            puts $report $line
            puts "insertion: $line"
        }
        if {$over} {
            failure [format "%s at %s: %d sinks above %.2f ns, latest %.3f ns at %s" \
                $clock $corner $over $insertion_limit $latest $latest_pin]
        }
    }

    # Compare the tree means
    if {[dict exists $means $corner clk] && [dict exists $means $corner axi_clk]} {
        set gap [expr {[dict get $means $corner axi_clk] - [dict get $means $corner clk]}]
        set line [format "%s axi_clk minus clk mean arrival %.3f" $corner $gap]
        puts $report $line
        puts "insertion: $line"
        if {abs($gap) > $balance_limit} {
            failure [format "trees %.3f ns apart at %s, limit %.2f ns" $gap $corner $balance_limit]
        }
    } else {
        failure "no mean arrival of both trees at $corner"
    }
}

# Hold each clock's root chain to the clock-path transition
# The chain runs from the clock port through the buffers ahead of its tree's root, such as the AXI
# tree's delay cells and root driver. The tree builder holds its own nets to the transition, and
# repair leaves clock nets alone, so the chain is judged here, at the latest of the extracted corners.
foreach clock $clocks {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    lassign [root_chain_transition $port] chain_nets chain_worst chain_pin
    set line [format "%s root chain from %s, %d nets, worst transition %.3f at %s" $clock $port $chain_nets $chain_worst $chain_pin]
    puts $report $line
    puts "insertion: $line"
    if {$chain_worst > $clock_path_transition} {
        failure [format "%s root chain: %s at %.3f ns, above the clock-path transition of %.2f ns" \
            $clock $chain_pin $chain_worst $clock_path_transition]
    }
}

# Verdict
close $report
puts "insertion: report in $::env(CHECK_REPORT)"
if {$failures} {
    error "insertion: $failures failures"
}
puts "insertion: every sink within $insertion_limit ns, the trees within $balance_limit ns and the root chains within $clock_path_transition ns at [join $corners { and }]"
