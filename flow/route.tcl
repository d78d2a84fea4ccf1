# Routing

source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
load_design $backend_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints

# Trunk rule and layers
# The trunks are routed under a rule with more spacing and take the long-life rule again before
# the checks (routing_trunk_rule).
source $setup_dir/longlife_trunk_rule.tcl
set longlife_rule $trunk_rule
set trunk_rule [routing_trunk_rule $longlife_rule]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
set_placement_padding -masters $clock_cell_masters -left $clock_cell_padding -right $clock_cell_padding
pad_clock_cells
rule_trunks

# Hold the trunks to their layers
# The global router keeps clock nets to the clock layers. The router's own hook, where it has
# one, holds the detailed routes there as well.
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
}
set trunk_nets {}
set trunk_timer_nets {}
dict for {clock nets} [clock_networks] {
    lappend trunk_nets {*}[dict get $nets trunk]
    lappend trunk_timer_nets {*}[dict get $nets trunk_timer]
}
if {[info procs keep_to_layers] ne ""} {
    keep_to_layers $trunk_timer_nets $clock_layers
    puts "route: [llength $trunk_nets] trunk nets held to $clock_layers"
}

# Reserve routing room
# Lower layers lose the most to pin access and rails, so they are derated hardest.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $backend_report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 5_1_global

# Repair on global routes
# Moved and new cells are routed again before the next step reads the routes. The flow's routed
# hold equals sign-off's within 20 ps, but on the snapshot inputs it reads up to 35 ps better
# (specification, Timing in the flow), so hold is repaired 35 ps past the 0.05 ns aim.
set route_hold_margin 0.085
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_setup 0.05
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
rule_trunks
estimate_parasitics -global_routing
report_corner_timing 5_1_repaired

# Repair antennas
# The margin leaves room for the detailed routes, which run longer than the global ones.
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Lift the trunk pins to met3
# A via stack on every cell pin of a trunk net lets the router join the pin at met3 with the
# full-width rule, instead of running met1 and met2 pieces beside it. Each stack sits on a
# track crossing inside the pin where it can, clear of the rails, the supply grid's vias and
# the other stacks.
source flow/trunks.tcl
set trunk_nets {}
dict for {clock nets} [clock_networks] {
    lappend trunk_nets {*}[dict get $nets trunk]
}
prepare_stacks
set stacks {}
index_obstacles [pin_tiles $trunk_nets] 0 {}
lift_pins $trunk_nets

# Route in detail on the signal layers
# The trunks go first and keep to their guides' layers. Vias stay inside the pins up to met3, so
# the router enters a pin by a stack rather than by a met2 piece beside it.
set drc_report $backend_report_dir/5_route.drc.rpt
set route_options [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report -verbose 1 \
    -via_in_pin_bottom_layer met1 -via_in_pin_top_layer met3]
if {[info procs first_nets_options] ne ""} {
    lappend route_options {*}[first_nets_options $trunk_nets]
}
detailed_route {*}$route_options

# Mend the trunks
# The router narrows a trunk where it leaves a pin or a port, cuts corners at the trunk spacing,
# and sometimes leaves a stack for met1 and met2 pieces beside a crowded pin. Tapered paths are
# widened and crowded ends cut back to their via pads where that keeps clear. A net that still
# has faults loses its wires, as do the nets laid close to its cells, and it and the trunk nets
# close to it get fresh stacks before the router lays them all again. A cell whose pin keeps a
# fault over two rounds moves along its row to a free place first, further at each new try.
set piece_limit [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
set crowd_distance [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set trunk_names {}
foreach net $trunk_nets {
    dict set trunk_names [$net getName] 1
}
set rounds 12
set last_pins {}
set shifts {}
set ever_shifted {}
for {set round 1} {$round <= $rounds} {incr round} {
    index_obstacles [wire_tiles $trunk_nets] 1 {} {met3 met4}
    mend_trunk_paths $trunk_nets
    set faults [trunk_faults $trunk_nets $piece_limit]
    puts "route: round $round, [dict size $faults] trunk nets with pieces or tapers left"
    if {![dict size $faults] || $round == $rounds} {
        break
    }
    set pins {}
    dict for {net places} $faults {
        foreach place $places {
            set iterm [nearest_pin $net $place]
            if {$iterm ne ""} {
                dict set pins [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set faulty_nets [dict keys $faults]
    set shifted {}
    foreach name [dict keys $pins] {
        if {[dict exists $last_pins $name]} {
            set inst [dict get $pins $name]
            set cell_nets [lmap iterm [$inst getITerms] {
                expr {[$iterm getNet] ne "NULL" && [dict exists $trunk_names [[$iterm getNet] getName]] ? [$iterm getNet] : [continue]}
            }]
            index_obstacles [pin_tiles $cell_nets] 1 $cell_nets
            dict incr shifts $name
            set moved_nets [shift_cell $inst [expr {3 * [dict get $shifts $name] - 2}] 30 $trunk_names]
            if {[llength $moved_nets]} {
                lappend faulty_nets {*}$moved_nets
                lappend shifted $inst
                dict set ever_shifted $name $inst
            }
        }
    }

    # Legalize around the shifted cells
    # A cell that the legalizer moves loses the wires of its nets, and its trunk nets get
    # fresh stacks with the others.
    if {[llength $shifted]} {
        set places {}
        foreach inst [[ord::get_db_block] getInsts] {
            dict set places [$inst getName] [$inst getLocation]
        }
        # Cells shifted in earlier rounds are held too: the legalizer, moving them, kept no padding
        # from a tap cell.
        foreach inst [dict values $ever_shifted] {
            $inst setPlacementStatus FIRM
        }
        detailed_placement
        foreach inst [dict values $ever_shifted] {
            $inst setPlacementStatus PLACED
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict get $places [$inst getName]] eq [$inst getLocation]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[dict exists $trunk_names [$net getName]]} {
                    lappend faulty_nets $net
                } elseif {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    set faulty_nets [lsort -unique $faulty_nets]
    set last_pins $pins
    set lifted [concat $faulty_nets [clear_around $faulty_nets $crowd_distance $trunk_nets]]
    set stacks {}
    index_obstacles [pin_tiles $lifted] 1 $lifted
    lift_pins $lifted
    detailed_route {*}$route_options
}
set trunk_rule $longlife_rule
rule_trunks

# Check the routes
check_placement -verbose
set antenna_count [check_antennas -report_file $backend_report_dir/5_route.antenna.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $drc_count rule violations, $antenna_count antenna violations"

# Report
extract_corners $backend_dir/5_route
report_insertion 5_route
report_corner_timing 5_route
report_stage_area 5_route
save_backend_stage 5_route
if {$drc_count != 0 || $antenna_count != 0} {
    error "route: $drc_count rule violations and $antenna_count antenna violations remain"
}
