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
# nets in the database, and its trunk nets for the timer.
proc clock_networks {} {
    set found {}
    foreach clock [all_clocks] {
        set trunk {}
        set trunk_timer {}
        set leaf {}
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
                } else {
                    lappend trunk [sta::sta_to_db_net $net]
                    lappend trunk_timer $net
                }
            }
            set front $next
        }
        dict set found [get_name $clock] [dict create trunk $trunk leaf $leaf trunk_timer $trunk_timer]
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

# Measure the clock arrival at the sinks of a clock
# Returns the late arrival of the worst sink and the mean arrival, midway between early and late,
# over the register and macro clock pins that the clock reaches at its rising edge.
proc clock_arrival {clock corner} {
    set head "($clock ^) r "
    set count 0
    set total 0.0
    set latest -1e9
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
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
        error "clock_arrival: $clock reaches no register at $corner"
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
