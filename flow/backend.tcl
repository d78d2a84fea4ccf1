# Shared back-end steps

# Back-end folders
# The shared stage reports of the flow go to the back end's folder as well.
set backend_dir $::env(BACKEND_DIR)
set backend_report_dir $backend_dir/reports
set report_dir $backend_report_dir
file mkdir $backend_report_dir

# Clock tree cells
# Inverters give the tree about one stage delay less per level than buffers, which keeps the
# slow corner's insertion delay under its cap across the lane band.
set clock_buffers {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkinv_16

# Find the clock networks
# Walks from each clock's source port through buffers, inverters and clock gates. A net that
# reaches a register or macro clock pin is a leaf net. Every other net of the network lies
# above the leaf buffers and is a trunk net. Returns a dict of clock name to its trunk and leaf
# nets in the database, and the same nets for the timer.
proc clock_networks {} {
    set found {}
    foreach clock [all_clocks] {
        set trunk {}
        set trunk_timer {}
        set leaf {}
        set leaf_timer {}
        set front [get_nets -of_objects [get_property $clock sources]]
        set seen {}
        while {[llength $front]} {
            set next {}
            foreach net $front {
                set net_name [get_full_name $net]
                if {[dict exists $seen $net_name]} {
                    continue
                }
                dict set seen $net_name 1
                set is_leaf 0
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    if {[get_property $pin is_register_clock]} {
                        set is_leaf 1
                        continue
                    }
                    set inst [get_property $pin instance]
                    if {[get_property $inst is_buffer] || [get_property $inst is_inverter] || [get_property $inst is_clock_gate]} {
                        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                            set output_net [get_nets -quiet -of_objects $output]
                            if {$output_net ne "NULL" && [llength $output_net]} {
                                lappend next $output_net
                            }
                        }
                    }
                }
                if {$is_leaf} {
                    lappend leaf [sta::sta_to_db_net $net]
                    lappend leaf_timer $net
                } else {
                    lappend trunk [sta::sta_to_db_net $net]
                    lappend trunk_timer $net
                }
            }
            set front $next
        }
        dict set found [get_name $clock] [dict create trunk $trunk leaf $leaf trunk_timer $trunk_timer leaf_timer $leaf_timer]
    }
    return $found
}

# Give every trunk net the long-life rule
# Every net of the networks is typed as a clock, because the global router keeps only clock nets
# to the clock layers. Leaf nets carry no rule, and a leaf net that carried one loses it, so that
# repairs that move the leaves leave no stale rule behind.
proc rule_trunks {} {
    set rule [[ord::get_db_block] findNonDefaultRule $::trunk_rule]
    dict for {clock nets} [clock_networks] {
        foreach net [dict get $nets trunk] {
            $net setSigType CLOCK
            $net setNonDefaultRule $rule
        }
        foreach net [dict get $nets leaf] {
            $net setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
            }
        }
        puts [format "trunks: %s has %d trunk nets with rule %s and %d leaf nets" \
            $clock [llength [dict get $nets trunk]] $::trunk_rule [llength [dict get $nets leaf]]]
    }
}

# Tell whether a pin is on an SRAM macro
proc is_memory_pin {pin} {
    get_property [get_cells -of_objects $pin] is_memory
}

# Find the register and macro clock pins of a clock
# The SRAM macros have timing checks but no register definition, so -rise_clock leaves their
# clock pins out. They are taken from the clock's pins on memory cells instead, less the tied-off
# clk1 pins of the queue and statistics macros, which the clock query returns all the same.
proc clock_sinks {clock} {
    set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_memory_pin $pin] && ![tied_macro_clock [get_full_name $pin]] && $pin ni $sinks} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Measure the clock arrival at the sinks of a clock
# Returns the late arrival of the worst sink and the mean arrival, midway between early and late,
# over the register and macro clock pins that the clock reaches at its rising edge.
proc clock_arrival {clock corner} {
    set head "($clock ^) r "
    set count 0
    set total 0.0
    set latest -1e9
    foreach pin [clock_sinks $clock] {
        sta::with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
        incr count
        set total [expr {$total + ($early + $late) / 2}]
        set latest [expr {max($latest, $late)}]
    }
    if {$count == 0} {
        error "clock_arrival: $clock reaches no register or macro clock pin at $corner"
    }
    list $latest [expr {$total / $count}] $count
}

# Rule for routing the trunks
# The router kept the trunk spacing along its tracks but left 0.55 to 0.598 um at corners and
# between trunk ends, so the trunks are routed under a copy of the long-life rule with 0.1 um
# more spacing. The via stacks on trunk pins keep the same spacing in the clock tree stage, which
# clears room for them, and in the routing stage, which places them.
proc routing_trunk_rule {rule_name} {
    if {[string match *_routed $rule_name]} {
        return $rule_name
    }
    set routed ${rule_name}_routed
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $routed] ne "NULL"} {
        return $routed
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set widths {}
    set spacings {}
    foreach layer $::trunk_layers {
        set layer_rule [[$block findNonDefaultRule $rule_name] getLayerRule [[ord::get_db_tech] findLayer $layer]]
        lappend widths $layer [expr {double([$layer_rule getWidth]) / $units}]
        lappend spacings $layer [expr {double([$layer_rule getSpacing]) / $units + 0.1}]
    }
    create_ndr -name $routed -width $widths -spacing $spacings
    return $routed
}

# Pad every cell on a trunk net
# Repair sizes some tree cells to masters outside the clock cell list (buf_16, inv_16), which then
# lost their padding and were packed too tightly for the via stacks on their trunk pins.
proc pad_clock_cells {} {
    set names {}
    dict for {clock nets} [clock_networks] {
        foreach net [dict get $nets trunk] {
            foreach iterm [$net getITerms] {
                dict set names [[$iterm getInst] getName] 1
            }
        }
    }
    set cells [get_cells [dict keys $names]]
    set_placement_padding -instances $cells -left $::clock_cell_padding -right $::clock_cell_padding
    puts "padding: [llength $cells] cells on trunk nets keep $::clock_cell_padding free sites each side"
}

# Report each clock's insertion delay at each corner
proc report_insertion {stage} {
    set channel [open $::backend_report_dir/$stage.insertion.txt w]
    foreach corner $::corners {
        foreach clock [lmap clock [all_clocks] {get_name $clock}] {
            lassign [clock_arrival $clock $corner] latest mean count
            set line [format "%s %s %s sinks %d latest %.3f mean %.3f" $stage $corner $clock $count $latest $mean]
            puts $channel $line
            puts "insertion: $line"
        }
    }
    close $channel
}

# Report setup and hold at each corner
proc report_corner_timing {stage} {
    set channel [open $::backend_report_dir/$stage.timing.txt w]
    foreach corner $::corners {
        set line [format "%s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        puts $channel $line
        puts "timing: $line"
    }
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $::backend_report_dir/$stage.setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $::backend_report_dir/$stage.hold_paths.txt
}

# Extract the routed wires for each corner
# Each corner is extracted from the stage's DEF by OpenROAD's own extractor in a session of its
# own, as sign-off extracts it. The router's extractor put about 0.3 fF more on every pin, which
# made the slow corner's setup 0.35 ns worse and the fast corner's hold 12 ps better than
# sign-off's. The slow corner takes the kit's maximum RC rules and the fast corner its minimum
# ones. Each corner's SPEF file is written beside the stem and read for that corner alone.
proc extract_corners {stem} {
    write_def $stem.def
    set ::env(EXTRACT_DEF) $stem.def
    set ::env(EXTRACT_LEFS) [concat $::tech_lef $::cell_lef [lsort [glob $::macro_views/*.lef]]]
    foreach corner $::corners rc {max min} {
        set ::env(EXTRACT_RULES) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        set ::env(EXTRACT_SPEF) $stem.$corner.spef
        file delete $stem.$corner.spef
        if {[catch {exec {*}$::env(EXTRACTOR) flow/extract.tcl > $stem.$corner.extract.log 2>@1} message]} {
            error "extraction: $corner failed, see $stem.$corner.extract.log: $message"
        }
        if {![file exists $stem.$corner.spef] || [file size $stem.$corner.spef] == 0} {
            error "extraction: $corner left no $stem.$corner.spef, see $stem.$corner.extract.log"
        }
    }
    if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
        source $::env(ROUTER_HOOKS)
        time_gate_inputs_apart
    }
    foreach corner $::corners {
        read_spef -corner $corner $stem.$corner.spef
    }
    puts "extraction: [join [lmap corner $::corners {file tail $stem.$corner.spef}] {, }]"
}

# Write a back-end checkpoint and its DEF
proc save_backend_stage {name} {
    write_db $::backend_dir/$name.odb
    write_def $::backend_dir/$name.def
    puts "checkpoint: $::backend_dir/$name.odb"
}

# Repair setup, sizing first
# A layout tool without a sizing repair of its own goes straight to the full repair.
proc repair_setup {margin} {
    if {[info procs repair_setup_by_sizing] ne ""} {
        repair_setup_by_sizing $margin
        if {[worst_slack -max] >= $margin} {
            return
        }
    }
    repair_timing -setup -setup_margin $margin
}

# Trim the late branches of a clock tree
# The tree builder balances every branch against its slowest one, and its latest sinks vary by
# some tenths of a nanosecond between builds. Once the tree is built, the cell that heads the
# branch of the latest sink (a leaf buffer, a tree cell above it, or a clock gate) is moved to an
# earlier net of the same polarity, behind the same clock gate or delay cell (which keeps the
# balance of the AXI tree) and within max_distance microns,
# and the move is kept if the latest sink comes earlier, or as early with fewer sinks within 3 ps
# of it, and if, at the slow corner:
# - no sink comes more than 3 ps later, the window of the latest sink;
# - the edges that the moved cell drives stay within their limit or get no slower; a leaf cell's
#   limit is the clock-pin transition of the settings, any other cell's the clock-path transition;
# - every pin of the net that receives the cell stays within its limit, the clock-pin transition
#   at a register or macro clock pin and the clock-path transition at any other pin.
# A moved cell adds its input and the wire to it to the receiving net, and a far cell can add
# hundreds of microns, so a move that helps the latest sink can leave the receiving net's edges,
# and those of every cell that it drives, slower than any limit. The added load also makes every
# sink below the receiving net later, and routing adds more to a loaded trunk than the estimate
# does, so sinks that a move makes later can end as the latest of the routed layout. Candidate
# nets are tried from the one that just meets the gain wanted. It stops when no move helps the
# latest sink, or after max_moves moves. Branch cells that then drive nothing are removed.
proc clock_branches {clock} {
    set block [ord::get_db_block]
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set queue [list [list [[$block findBTerm $port] getNet] 0 "" ""]]
    set ::branch_nets [dict create]
    set ::branch_cells [dict create]
    set ::branch_sinks {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity domain driver
        set name [$net getName]
        if {[dict exists $::branch_nets $name]} {
            continue
        }
        dict set ::branch_nets $name [list $net $parity $domain $driver]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                set output [[$inst findITerm GCLK] getNet]
                dict set ::branch_cells [$inst getName] [list $inst $name [$output getName]]
                lappend queue [list $output $parity [$inst getName] $inst]
            } elseif {[is_repeater $master]} {
                set output [[net_driver_pin_of $inst] getNet]
                dict set ::branch_cells [$inst getName] [list $inst $name [$output getName]]
                set output_domain $domain
                if {[string match *dlybuf* $master]} {
                    set output_domain [$inst getName]
                }
                lappend queue [list $output [expr {$parity ^ [string match *inv* $master]}] $output_domain $inst]
            } else {
                lappend ::branch_sinks [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $name]
            }
        }
    }
}

proc net_driver_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "trim: [$inst getName] has no output"
}

# Late arrival of the clock edge on a branch net, at its driver's output
proc branch_arrival {name} {
    lassign [dict get $::branch_nets $name] net parity domain driver
    set pin [get_pins [$driver getName]/[[[net_driver_pin_of $driver] getMTerm] getName]]
    get_property $pin [expr {$parity ? "arrival_max_fall" : "arrival_max_rise"}]
}

# Latest sink, and the count of sinks within 3 ps of it
proc branch_latest {} {
    set latest -1e9
    set latest_sink ""
    set arrivals {}
    foreach sink $::branch_sinks {
        set arrival [get_property [lindex $sink 0] arrival_max_rise]
        lappend arrivals $arrival
        if {$arrival > $latest} {
            set latest $arrival
            set latest_sink $sink
        }
    }
    set near 0
    foreach arrival $arrivals {
        if {$arrival > $latest - 0.003} {
            incr near
        }
    }
    list $latest $latest_sink $near $arrivals
}

# Largest rise of any sink's arrival between two lists of branch_latest
proc largest_rise {before after} {
    set rise -1e9
    foreach old $before new $after {
        set rise [expr {max($rise, $new - $old)}]
    }
    return $rise
}

proc branch_path {name} {
    set cells {}
    while {[set driver [lindex [dict get $::branch_nets $name] 3]] ne ""} {
        lappend cells [$driver getName]
        set name [lindex [dict get $::branch_cells [$driver getName]] 1]
    }
    return $cells
}

proc move_branch {inst from to} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $from} {
            $iterm disconnect
            $iterm connect [lindex [dict get $::branch_nets $to] 0]
            return
        }
    }
    error "trim: [$inst getName] is not on $from"
}

# Nets from a clock port to its tree's root
# The walk follows the port's net through each buffer that is its only load, such as the AXI
# tree's delay cells and root driver, and ends at the net that fans out or feeds an inverter or a
# clock gate, the root's input net.
proc clock_root_chain {port} {
    set nets {}
    set net [get_nets -of_objects [get_ports $port]]
    while {1} {
        lappend nets $net
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            break
        }
        set cell [get_cells -of_objects $loads]
        if {![get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer]} {
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $net] != 1 || [llength $nets] > 24} {
            error "root chain: the buffers from $port end in no single net"
        }
    }
    return $nets
}
# Worst transition on a clock port's root chain, at the latest of the loaded corners
# It returns the count of nets, the worst transition and its pin.
proc root_chain_transition {port} {
    set nets [clock_root_chain $port]
    set worst -1.0
    set worst_pin ""
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                error "root chain: no transition at [get_full_name $pin]"
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    if {$worst_pin eq ""} {
        error "root chain: no pin on the nets from $port"
    }
    list [llength $nets] $worst $worst_pin
}

# Tell whether a pin on a clock net is a sink: an input of a cell that is no buffer, inverter or
# clock gate, such as a register or macro clock pin
proc is_clock_sink_pin {pin} {
    if {[get_property $pin direction] ne "input"} {
        return 0
    }
    set inst [get_cells -of_objects $pin]
    expr {![get_property $inst is_buffer] && ![get_property $inst is_inverter] && ![get_property $inst is_clock_gate]}
}

# Worst excess of a branch net's pins over their limits, with its pin
# A register or macro clock pin keeps to the clock-pin transition, any other pin to the
# clock-path transition. It returns {excess pin}, where a negative excess is the least margin.
proc net_excess {name} {
    timer_net_excess [get_nets -quiet $name]
}
proc timer_net_excess {net} {
    set worst -1e9
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "trim: no transition at [get_full_name $pin]"
        }
        set limit $::clock_path_transition
        if {[is_clock_sink_pin $pin]} {
            set limit $::clock_pin_transition
        }
        if {$slew - $limit > $worst} {
            set worst [expr {$slew - $limit}]
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst_pin eq ""} {
        error "trim: no pin on [get_full_name $net]"
    }
    list $worst $worst_pin
}

# Excess of every clock net over its limits, as net_excess measures it
# Returns a dict of net name to {excess pin}, over the networks of every clock.
proc clock_net_excesses {} {
    set found {}
    dict for {clock nets} [clock_networks] {
        foreach net [concat [dict get $nets trunk_timer] [dict get $nets leaf_timer]] {
            dict set found [get_full_name $net] [timer_net_excess $net]
        }
    }
    return $found
}

proc net_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc slew_limit {name} {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::branch_cells [[$iterm getInst] getName]]} {
            return $::clock_path_transition
        }
    }
    return $::clock_pin_transition
}
proc trim_late_branches {clock max_distance max_moves} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set limit [expr {$max_distance * $units}]
    set step 0.05
    clock_branches $clock
    estimate_parasitics -placement
    lassign [branch_latest] latest sink near arrivals
    set start $latest
    set tried {}
    set moves 0
    set removed 0
    set refused 0
    while {$moves < $max_moves} {
        set moved 0
        foreach cell [branch_path [lindex $sink 1]] {
            lassign [dict get $::branch_cells $cell] inst from output
            lassign [dict get $::branch_nets $from] - parity domain driver
            if {$driver eq ""} {
                break
            }
            set from_arrival [branch_arrival $from]
            lassign [$inst getLocation] x y
            set below {}
            set above {}
            dict for {name entry} $::branch_nets {
                lassign $entry net net_parity net_domain net_driver
                if {$net_driver eq "" || $name eq $from || $name eq $output || $net_parity != $parity
                    || $net_domain ne $domain || [dict exists $tried "$cell $name"]} {
                    continue
                }
                set arrival [branch_arrival $name]
                if {$arrival > $from_arrival - 0.02} {
                    continue
                }
                set distance 1e18
                foreach iterm [$net getITerms] {
                    lassign [$iterm getAvgXY] - px py
                    set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
                }
                if {$distance > $limit} {
                    continue
                }
                if {$arrival <= $from_arrival - $step} {
                    lappend below [list $name $arrival]
                } else {
                    lappend above [list $name $arrival]
                }
            }
            set candidates [concat [lsort -real -decreasing -index 1 $below] [lsort -real -index 1 $above]]
            foreach candidate [lrange $candidates 0 15] {
                lassign $candidate to to_arrival
                dict set tried "$cell $to" 1
                set out_slew [net_slew $output]
                move_branch $inst $from $to
                estimate_parasitics -placement
                lassign [branch_latest] new_latest new_sink new_near new_arrivals
                set new_slew [net_slew $output]
                set helps [expr {($new_latest < $latest - 0.0005 || ($new_latest <= $latest + 0.0005 && $new_near < $near))
                    && [largest_rise $arrivals $new_arrivals] <= 0.003}]
                set output_held [expr {$new_slew <= [slew_limit $output] || $new_slew <= $out_slew}]
                set receiving_held 1
                if {$helps && $output_held} {
                    lassign [net_excess $to] excess excess_pin
                    if {$excess > 0} {
                        set receiving_held 0
                        incr refused
                    }
                }
                if {$helps && $output_held && $receiving_held} {
                    puts [format "trim: %s from %s (%.3f) to %s (%.3f), latest sink %.3f to %.3f" \
                        $cell $from $from_arrival $to $to_arrival $latest $new_latest]
                    set old_net [lindex [dict get $::branch_nets $from] 0]
                    set cells_before [llength [[ord::get_db_block] getInsts]]
                    remove_dead_repeaters $old_net
                    incr removed [expr {$cells_before - [llength [[ord::get_db_block] getInsts]]}]
                    clock_branches $clock
                    estimate_parasitics -placement
                    lassign [branch_latest] latest sink near arrivals
                    incr moves
                    set moved 1
                    break
                }
                move_branch $inst $to $from
            }
            if {$moved} {
                break
            }
        }
        if {!$moved} {
            break
        }
    }
    estimate_parasitics -placement
    puts [format "trim: %s latest sink %.3f to %.3f ns by %d moves, %d cells removed, %d moves refused for the receiving net's edges" \
        $clock $start $latest $moves $removed $refused]
}
