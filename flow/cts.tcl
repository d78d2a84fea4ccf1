# Clock tree

source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/scan.tcl
load_design $flow_dir/3_place.odb
read_constraints

# Trunk rule and layers
# Nets above the leaf buffers route on met3 and met4 only, at twice the minimum width and spacing.
source $setup_dir/longlife_trunk_rule.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
set_placement_padding -masters $clock_cell_masters -left $clock_cell_padding -right $clock_cell_padding

# Build the trees
# The builder's insertion delay moves by some tenths of a nanosecond with the leaf cluster size,
# and by as much between two builds of one size. Each size is built in a trial, measured at the
# slow corner and taken back, and the best size is built again from the same start. A layout tool
# without trials builds the first size alone.
# The measurement foretells extraction with the kit's maximum RC rules. Routing has added 0.12 to
# 0.23 ns to that figure (the wide trunk wires, their detours and the via stacks), and the aim is
# 0.29 ns under release 1.1's latest sink (3.241 ns), so that most builds are tried.
#
# The trees below the clock gates are built first, and then the trees from the clock ports. The
# builder then knows the delay behind each gate and taps the gates early. Built in one pass, it
# tapped them at the depth of the registers and added the gate and its tree below that, so the
# gated registers came about 0.4 ns later.
#
# Release 2.0's placement gave 3.19 to 3.73 ns over nine sizes, its best at 56, where the four
# sizes of release 1.2 gave no better than 3.33 ns, so nine are tried.
set insertion_aim 2.95
set cluster_sizes {48 32 24 40 56 64 36 28 20}
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none {*}$::env(CLOCK_TREE_OPTIONS)]
set slow_corner [lindex $corners 0]
set trim_distance 400
set trim_moves 300
set gate_nets {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_clock_gate]} {
        lappend gate_nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
}

# Give port 1's strip a trunk of its own
# Port 1's capture registers and clk1 pins stand in the strip above the codebook row, the sinks
# farthest from the clock pin. Among the port's sinks they widened the port tree and made every
# sink about 0.4 ns later, and behind buffers at the foot of the channels the builder still tapped
# them late. A clock buffer beside the clock pin drives them instead, through a trunk north along
# the channel between the codebook macros nearest the pin. Its tree is built with the clock gates'
# trees, and the buffer joins the port's net only after the port tree is built, so that the port
# tree neither spans the strip nor delays the buffer to balance it. The strip so takes its clock
# ahead of the rest, which costs hold margin on the paths from the capture registers to the lanes.
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set strip_sinks {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $codebook_master || ![string match *codebook* [$macro getName]]} {
        continue
    }
    lappend strip_sinks [$macro findITerm clk1]
    foreach pin [$macro getITerms] {
        if {[string match {dout1*} [[$pin getMTerm] getName]]} {
            foreach other [[$pin getNet] getITerms] {
                if {[$other getInst] ne $macro} {
                    lappend strip_sinks [[$other getInst] findITerm CLK]
                }
            }
        }
    }
}
foreach sink $strip_sinks {
    if {$sink eq "NULL" || [$sink getNet] ne $clock_net} {
        error "tree: a port 1 clock pin is not on the clock port's net"
    }
}
set strip_net [odb::dbNet_create $block port1_clock]
$strip_net setSigType CLOCK
set strip_root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] port1_clock_root]
[$strip_root findITerm X] connect $strip_net
foreach sink $strip_sinks {
    $sink disconnect
    $sink connect $strip_net
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set strip_root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$strip_root getMaster] getWidth] / 2}]
set strip_root_y [[$block getCoreArea] yMin]
$strip_root setLocation $strip_root_x $strip_root_y
$strip_root setPlacementStatus PLACED
detailed_placement
lappend gate_nets [get_nets port1_clock]
puts [format "tree: %d port 1 clock pins on a trunk from (%.1f, %.1f)" [llength $strip_sinks] \
    [expr {double($strip_root_x) / $units}] [expr {double($strip_root_y) / $units}]]
set port_nets [get_nets -of_objects [lmap clock [all_clocks] {get_property $clock sources}]]
puts "tree: [llength $gate_nets] trees built first, below the clock gates and the strip trunk"
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
}
set trials [expr {[info procs begin_layout_trial] ne ""}]
if {[info procs estimate_with_rules] ne ""} {
    estimate_with_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
}
set best_size ""
set best_latest 1e9
proc build_trees {size} {
    global tree_options gate_nets port_nets slow_corner trim_distance trim_moves strip_root clock_net
    estimate_parasitics -placement
    clock_tree_synthesis {*}$tree_options -sink_clustering_size $size -clk_nets $gate_nets
    estimate_parasitics -placement
    clock_tree_synthesis {*}$tree_options -sink_clustering_size $size -clk_nets $port_nets
    [$strip_root findITerm A] connect $clock_net
    estimate_parasitics -placement
    set ::built_excess [clock_net_excesses]
    set latest [tcl::mathfunc::max {*}[lmap clock [all_clocks] {lindex [clock_arrival [get_name $clock] $slow_corner] 0}]]
    puts [format "tree: leaf clusters of %d, latest sink %.3f ns at %s with the maximum RC rules" $size $latest $slow_corner]

    # Trim the late branches
    # The latest sinks lie on a few branches that the builder left later than the rest. Each is
    # moved to an earlier net of the tree, measured with the same rules (trim_late_branches). The
    # gain differs between builds, so each trial is judged after its trim.
    trim_late_branches clk $trim_distance $trim_moves
    set latest [tcl::mathfunc::max {*}[lmap clock [all_clocks] {lindex [clock_arrival [get_name $clock] $slow_corner] 0}]]
    puts [format "tree: trimmed the tree with leaf clusters of %d to a latest sink of %.3f ns" $size $latest]
    return $latest
}
foreach size $cluster_sizes {
    if {!$trials} {
        set best_size $size
        break
    }
    begin_layout_trial
    set latest [build_trees $size]
    undo_layout_trial
    if {$latest < $best_latest} {
        set best_latest $latest
        set best_size $size
    }
    if {$latest <= $insertion_aim} {
        break
    }
}
build_trees $best_size
if {[info procs estimate_without_rules] ne ""} {
    estimate_without_rules
}
puts "tree: kept the tree with leaf clusters of $best_size"
rule_trunks
pad_clock_cells
report_cts -out_file $backend_report_dir/4_cts.tree.txt

# Delay the AXI tree's root
# The two trees share no buffer, so hold between them gets no pessimism removal. Delay cells at
# the root of the small AXI tree, ahead of its driver, bring its mean arrival near the core tree's
# at both corners.
# The AXI tree aims at the core tree's mean, within a third of the limit. It once aimed a tenth of
# a nanosecond past it, because routing added about 0.2 ns more to the long core trunks, but since
# the routed stages are extracted as sign-off does, routing moves both means alike (by -0.014 and
# -0.024 ns in release 2.0's base layout), and a tenth past made the AXI tree's latest sink the
# block's latest (3.295 ns after the ECO). A cell that overshoots is swapped for the next faster
# one. The fastest is no smaller than clkbuf_4, whose output pin stands far enough from its input
# pin for a via stack on each.
set balance_offset 0.0
set balance_aim 0.1
set balance_limit 0.3
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_4}
set axi_port s_axi_aclk
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set port_box [[[ord::get_db_block] findBTerm $axi_port] getBBox]
set axi_root_location [list [expr {double([$port_box xCenter]) / $units}] [expr {double([$port_box yCenter]) / $units + 5}]]

# Drive the AXI tree's root
# The tree builder roots the AXI tree in a large inverter, a clkinv_16 with 41 fF at its input at
# the slow corner, which the port's driving cell drives within the clock-path transition. The delay
# cells are weak drivers, and a clkdlybuf4s50_1 takes that input to about 0.6 ns, so a clkbuf_16,
# the cell of the strip trunk's root, drives the root input, and the delay cells go ahead of it,
# each driving the next cell's input of 8 fF at most.
set axi_driver [insert_buffer -net [get_nets -of_objects [get_ports $axi_port]] \
    -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $axi_root_location \
    -buffer_name axi_clock_driver -net_name axi_clock_driven]
puts "balance: [get_full_name $axi_driver] drives the AXI tree's root"
detailed_placement
set delay_inst ""
estimate_parasitics -placement
for {set added 0} {1} {} {
    set gaps {}
    foreach corner $corners {
        lassign [clock_arrival clk $corner] - core_mean
        lassign [clock_arrival axi_clk $corner] - axi_mean
        dict set gaps $corner [expr {$core_mean - $axi_mean}]
    }
    puts "balance: $added delay cells, core minus AXI mean arrival [dict map {corner gap} $gaps {format %.3f $gap}]"
    set smallest [expr {[tcl::mathfunc::min {*}[dict values $gaps]] + $balance_offset}]
    set largest [expr {[tcl::mathfunc::max {*}[dict values $gaps]] + $balance_offset}]
    if {$smallest >= -$balance_aim && $largest <= $balance_aim} {
        break
    }

    # Stop where the slow corner meets the aim and every corner the limit
    # The delay cells slow the slow corner more than the fast one, so an aim at both corners can
    # lie between two steps, and the next cell would overshoot the limit at the slow corner.
    set slow_gap [expr {[dict get $gaps $slow_corner] + $balance_offset}]
    if {abs($slow_gap) <= $balance_aim && $smallest - $balance_offset >= -$balance_limit && $largest - $balance_offset <= $balance_limit} {
        break
    }
    if {$smallest < -$balance_aim} {
        set faster ""
        if {$delay_inst ne ""} {
            set master [[$delay_inst getMaster] getName]
            set faster [lindex $delay_cells [expr {[lsearch $delay_cells $master] + 1}]]
        }
        if {$faster eq ""} {
            if {$smallest - $balance_offset >= -$balance_limit && $largest - $balance_offset <= $balance_limit} {
                break
            }
            error "balance: the AXI tree ends more than $balance_limit ns after the core tree"
        }
        $delay_inst swapMaster [[ord::get_db] findMaster $faster]
        puts "balance: [$delay_inst getName] swapped from $master to $faster"
    } else {
        if {$added >= 12} {
            error "balance: 12 delay cells leave the AXI tree short of the core tree"
        }
        set delay_inst [insert_buffer -net [get_nets -of_objects [get_ports $axi_port]] \
            -buffer_cell [lindex $delay_cells 0] -location $axi_root_location \
            -buffer_name axi_clock_delay -net_name axi_clock_delayed]
        set delay_inst [[ord::get_db_block] findInst [get_full_name $delay_inst]]
        incr added
    }
    detailed_placement
    estimate_parasitics -placement
}

# Trim the AXI tree's late branches
# The AXI registers spread along the south edge. Its delay cells bound the trim, so the balance
# of the two trees stays.
trim_late_branches axi_clk $trim_distance $trim_moves
detailed_placement
estimate_parasitics -placement

# Hold the root chain to the clock-path transition
# The tree builder holds the tree's own nets to it, and the chain from the port to the root is
# judged here, since repair leaves clock nets alone.
lassign [root_chain_transition $axi_port] chain_nets chain_worst chain_pin
puts [format "balance: %d nets from %s to the AXI tree's root, worst transition %.3f ns at %s" \
    $chain_nets $axi_port $chain_worst $chain_pin]
if {$chain_worst > $clock_path_transition} {
    error [format "balance: %s at %.3f ns, above the clock-path transition of %.2f ns" \
        $chain_pin $chain_worst $clock_path_transition]
}
rule_trunks

# Time the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_insertion 4_cts_tree
report_corner_timing 4_cts_tree

# Take out the placer's buffers
# The timing-driven placer put 12,473 buffers and inverters on nets with 0.5 ns or more of setup
# slack in release 1.1. Placed without them, the registers landed so that the tree came 0.15 ns
# later, so they stay until the tree is built and the buffers go here. Their inverters stay, and
# repair_design buffers the nets that then break a slew or load limit.
set placer_buffers {}
foreach inst [get_cells -quiet rebuffer*] {
    if {[regexp {__(clk)?buf_[0-9]+$} [get_property $inst ref_name]]} {
        lappend placer_buffers [get_full_name $inst]
    }
}
if {[llength $placer_buffers]} {
    remove_buffers {*}$placer_buffers
}
estimate_parasitics -placement
repair_design
detailed_placement
report_corner_timing 4_cts_unbuffered

# Stitch the scan chains again by clock leaf
# Shift links between flops of different leaf nets took 870 of release 1.1's 996 hold buffers.
# Each chain keeps its flops and now runs through one leaf net's flops before the next.
stitch_scan_chains order_by_leaf
estimate_parasitics -placement

# Repair setup and hold
# Setup binds at the slow corner and hold at the fast one; repair_timing sees both. Sizing comes
# first, and the full repair only runs where sizing leaves setup short of the margin.
set setup_margin 0.05
repair_setup $setup_margin
repair_timing -hold -hold_margin 0.05
detailed_placement
rule_trunks

# Clear the trunk pins of the supply grid
# A clock cell whose trunk pin lies under the grid's via stacks leaves no room for the stack
# that the routing stage puts on the pin. Such cells move along their rows and are held there
# while the rows are legalized around them.
source flow/trunks.tcl
set trunk_nets {}
dict for {clock nets} [clock_networks] {
    lappend trunk_nets {*}[dict get $nets trunk]
}
prepare_stacks
index_obstacles [pin_tiles $trunk_nets] 0 {}
set moved [clear_trunk_cells $trunk_nets 20]
foreach inst $moved {
    $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
check_macros
global_connect
check_supplies

# Hold every clock net to its limits
# The steps after the tree builder move loads onto clock nets (the trim, the strip trunk's root,
# the AXI tree's driver and delay cells) or lengthen them (the moves off the supply grid's stacks
# and each legalization). With the maximum RC rules that the core tree's trim judges by, no clock
# net may end more than 10 ps past the limits that the trim holds it to (net_excess), or, where
# the builder left it past them, more than 10 ps beyond the builder's excess. The legalizations
# move cells by a few sites. Routing adds to every net, so the builder's own nets come some
# hundredths slower in the final layout, where the clock transition check holds every pin to the
# constraints' clock-path limit.
set excess_tolerance 0.01
if {[info procs estimate_with_rules] ne ""} {
    estimate_with_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
}
estimate_parasitics -placement
set held_nets 0
set past_limit 0
set slower {}
set worst_excess -1e9
set worst_excess_pin ""
dict for {name entry} [clock_net_excesses] {
    lassign $entry excess pin
    incr held_nets
    if {$excess > $worst_excess} {
        set worst_excess $excess
        set worst_excess_pin $pin
    }
    if {$excess <= 0} {
        continue
    }
    incr past_limit
    set built 0.0
    if {[dict exists $::built_excess $name]} {
        set built [expr {max(0.0, [lindex [dict get $::built_excess $name] 0])}]
    }
    if {$excess > $built + $excess_tolerance} {
        lappend slower [format "%s %.3f ns past its limit at %s, built %.3f ns past it" $name $excess $pin $built]
    }
}
puts [format "tree: %d clock nets, %d past their limits, %d more than %.3f ns beyond the builder's excess; worst %+.3f ns at %s" \
    $held_nets $past_limit [llength $slower] $excess_tolerance $worst_excess $worst_excess_pin]
foreach line $slower {
    puts "tree: $line"
}
if {[llength $slower]} {
    error "tree: [llength $slower] clock nets slower than their limits and than the builder left them"
}
if {[info procs estimate_without_rules] ne ""} {
    estimate_without_rules
}

# Report
estimate_parasitics -placement
check_constraints
report_insertion 4_cts
report_corner_timing 4_cts
report_stage_area 4_cts
save_backend_stage 4_cts
