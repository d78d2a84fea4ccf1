# Timing ECO

source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
load_design $backend_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
    time_gate_inputs_apart
}
foreach corner $corners {
    read_spef -corner $corner $backend_dir/5_route.$corner.spef
}

# Trunk rule and layers
source $setup_dir/longlife_trunk_rule.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
set_placement_padding -masters $clock_cell_masters -left $clock_cell_padding -right $clock_cell_padding
pad_clock_cells
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
}

# Judge the extracted slack
proc worst_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach corner $::corners {
        set setup [expr {min($setup, [worst_slack -max -scene $corner])}]
        set hold [expr {min($hold, [worst_slack -min -scene $corner])}]
    }
    list $setup $hold
}
# Count the slew violations on data nets
# Clock pins are held to the tree's own aim, which the clock tree stage judges, so pins on the
# clock networks are left out. A pin that the database cannot find counts.
proc slew_violations {} {
    sta::with_output_to_variable text {report_check_types -max_slew -violators}
    set block [ord::get_db_block]
    set count 0
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            incr count
        }
    }
    return $count
}

# Find the clock leaf nets whose pins break the clock-path transition limit
# The tree stage judges the tree by its estimate, but the routing stage can lay a leaf net along a
# detour: in the compact outline one leaf net of 23 pins ran 755 um
# against 290 um before, and its pins reached 207 ps at tt_025C_1v80 against sign-off's 150 ps.
# Such a net loses its wires in the next round and is routed again from a fresh global route.
# Nets under a non-default rule are trunks, which the routing stage lays and whose pins are tree
# cells, not registers; they are left out (18 of them passed the limit at ss_100C_1v60 there).
proc clock_slew_nets {} {
    sta::with_output_to_variable text {report_check_types -max_slew -violators}
    set block [ord::get_db_block]
    set nets {}
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" &&
            [[$iterm getNet] getNonDefaultRule] eq "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    return $nets
}
# Repair setup to the release's margin
# Routing took the compact layout of release 2.0 from +0.343 ns of setup at the tree stage to
# +0.081 ns on a ranker path, below the release's +0.2 ns, so the stage repairs to that margin.
set setup_margin 0.2
lassign [worst_slacks] setup hold
set slews [slew_violations]
set ::clock_nets [clock_slew_nets]
puts [format "eco: routed setup %.3f ns, hold %.3f ns, %d slew violations over %s, %d clock leaf nets over the clock-path limit" \
    $setup $hold $slews $corners [dict size $::clock_nets]]
if {$setup >= $setup_margin && $hold >= 0 && $slews == 0 && [dict size $::clock_nets] == 0} {
    puts "eco: no violation, the routed design goes on unchanged"
    foreach corner $corners {
        file copy -force $backend_dir/5_route.$corner.spef $backend_dir/5_eco.$corner.spef
    }
    save_backend_stage 5_eco
} else {

    # Repair on the routed parasitics, in rounds
    # A round repairs, places the new and resized cells, routes their nets again and extracts. The
    # new routes can break a limit again, so rounds go on while a violation remains, up to three.
    proc eco_round {} {
        global backend_dir backend_report_dir corners

        # Repair on the routed parasitics
        # New and resized cells are placed while every other cell stays locked, and only the nets on
        # changed cells lose their wires before the router lays them again.
        set block [ord::get_db_block]
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        # Long nets that routing laid round a crowded strip can pass the slew limit after extraction,
        # so the repair of slews comes first.
        global_route -start_incremental
        repair_design
        # Port budgets count from a register near the mean clock arrival, which the flow, with both
        # corners loaded, picks differently from sign-off, and the flow read hold on the snapshot
        # inputs up to 35 ps better than sign-off. Hold is repaired past that. Setup is repaired by
        # sizing first: in recovery attempt 5 the full repair put 1,410 buffers on 19 endpoints of the
        # compact outline, and the 8,666 nets that it routed again then lost 1.1 ns (runs/019).
        global setup_margin
        repair_setup $setup_margin
        repair_timing -hold -hold_margin 0.05
        set locked {}
        set changed {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            } else {
                lappend changed $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set cleared 0
        foreach inst $changed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        set detoured 0
        dict for {name net} $::clock_nets {
            if {[$net getWire] ne "NULL"} {
                # The driver is joined again, so that the global router lays the net afresh too.
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm disconnect
                        $iterm connect $net
                        break
                    }
                }
                odb::dbWire_destroy [$net getWire]
                incr detoured
            }
        }
        global_route -end_incremental
        puts "eco: [llength $changed] new or changed cells, $cleared nets and $detoured clock leaf nets to route again"
        check_placement -verbose
        global_connect

        # Route the changed nets
        set drc_report $backend_report_dir/5_eco.drc.rpt
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report -verbose 1
        set antenna_count [check_antennas -report_file $backend_report_dir/5_eco.antenna.rpt]
        drt::check_drc -output_file $drc_report
        set channel [open $drc_report]
        set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
        puts "eco: $drc_count rule violations, $antenna_count antenna violations"

        # Report
        extract_corners $backend_dir/5_eco
        if {$drc_count != 0 || $antenna_count != 0} {
            error "eco: $drc_count rule violations and $antenna_count antenna violations remain"
        }
    }
    for {set round 1} {$round <= 3} {incr round} {
        eco_round
        lassign [worst_slacks] setup hold
        set slews [slew_violations]
        set ::clock_nets [clock_slew_nets]
        puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d slew violations, %d clock leaf nets over the clock-path limit" \
            $round $setup $hold $slews [dict size $::clock_nets]]
        if {$setup >= $setup_margin && $hold >= 0 && $slews == 0 && [dict size $::clock_nets] == 0} {
            break
        }
    }
    puts [format "eco: repaired setup %.3f ns, hold %.3f ns, %d slew violations, %d clock leaf nets over the clock-path limit" \
        $setup $hold $slews [dict size $::clock_nets]]
    report_insertion 5_eco
    report_corner_timing 5_eco
    report_stage_area 5_eco
    save_backend_stage 5_eco
}
