# Floorplan and scan check

# Load the checkpoint
source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
set stage $::env(CHECK_STAGE)
set checkpoint [dict get {floorplan 1_1_floorplan place 3_place} $stage]
load_design $flow_dir/$checkpoint.odb
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set faults 0

# Targets of the specification
set target_utilization_pct 46.0
set utilization_tolerance_pct 1.0
set utilization_ceiling_pct 48.0
set target_aspect 1.5
set target_edge_um 50
set target_gap_um 60
set target_row_start_um 60
set target_pins {west 26 east 34 south 138 north 0}
set target_signal_layers {met1 met4}
set target_clock_layers {met3 met4}
set target_clock_pin_layer met4
set target_chains 8
set target_orientations {codebook R0 queue0 MX queue1 R0 stats MX}
set target_queue_gap_um 60
set target_clock_gap_um 34
set target_stats_layout row
set target_stats_orientations {MX MX}
if {$outline eq "compact"} {
    set target_utilization_pct 65.0
    set utilization_tolerance_pct 0.5
    set utilization_ceiling_pct 65.5
    set target_orientations {codebook R0 queue0 R0 queue1 MX}
    set target_queue_gap_um 120
    set target_stats_layout column
    set target_stats_orientations {MY MY}
}

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "check: ok $text"
    } else {
        puts "check: FAIL $text"
        incr ::faults
    }
}

proc microns {value} {
    expr {double($value) / $::units}
}

# Apply a bad case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Hold the flow's settings to the targets
check {abs(100 * $target_utilization - $target_utilization_pct) < 1e-6} "settings: utilization target $target_utilization"
check {[lindex $core_aspect 0] * 1.0 / [lindex $core_aspect 1] == $target_aspect} "settings: core aspect $core_aspect"
check {$signal_layers eq [join $target_signal_layers -]} "settings: signal layers $signal_layers"
check {$clock_layers eq [join $target_clock_layers -]} "settings: clock layers $clock_layers"
check {$clock_pin_layer eq $target_clock_pin_layer} "settings: clock pins on $clock_pin_layer"
check {$scan_chains == $target_chains} "settings: $scan_chains scan chains"
check {$macro_edge == $target_edge_um && $macro_gap == $target_gap_um && $macro_row_start == $target_row_start_um && $queue_gap == $target_queue_gap_um} \
    "settings: macros $macro_edge um from the edges, $macro_gap um apart, queues $queue_gap um apart, rows from $macro_row_start um"
check {$pin_counts eq [dict remove $target_pins north]} "settings: pin counts $pin_counts"

# Measure the outline
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set aspect [expr {($core_x2 - $core_x1) / ($core_y2 - $core_y1)}]
check {abs($aspect - $target_aspect) < 0.01} [format "outline: core %.2f x %.2f um, aspect %.3f" \
    [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] $aspect]

# Utilization at the floorplan
# Cells, taps and macros over the core, with the synthesized netlist before scan.
if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100 * $used / $core_area}]
    # The outline is frozen, so an RTL change after the freeze may raise the figure up to the ceiling
    check {$utilization >= $target_utilization_pct - $utilization_tolerance_pct && $utilization <= $utilization_ceiling_pct} \
        [format "utilization: %.2f%% at the floorplan, target %.0f%% - %.0f to %.0f%%" $utilization $target_utilization_pct $utilization_tolerance_pct $utilization_ceiling_pct]
}

# Find the macros
proc macros_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc box {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc near {value target} {
    expr {abs($value - $target) <= 3.0}
}
set codebooks [macros_named *codebook*]
set stats [macros_named *stats*]
set queues [macros_named *queue*]
check {[llength $codebooks] == 3 && [llength $stats] == 2 && [llength $queues] == 2} \
    "macros: [llength $codebooks] codebooks, [llength $stats] statistics, [llength $queues] queues"

# Check the codebook row
set x [expr {$core_x1 + $target_row_start_um}]
foreach inst $codebooks {
    lassign [box $inst] x1 y1 x2 y2
    check {[near $x1 $x] && [near $y2 [expr {$core_y2 - $target_edge_um}]] && [$inst getOrient] eq [dict get $target_orientations codebook]} \
        [format "macros: %s at (%.1f, %.1f) %s, north row" [$inst getName] $x1 $y1 [$inst getOrient]]
    set x [expr {$x2 + $target_gap_um}]
    set codebook_y1 $y1
}

# Check the statistics row or column
set x [expr {$core_x1 + $target_row_start_um}]
set y [expr {$core_y1 + $target_edge_um}]
set stats_x2 0
foreach inst $stats orientation $target_stats_orientations {
    lassign [box $inst] x1 y1 x2 y2
    check {[near $x1 $x] && [near $y1 $y] && [$inst getOrient] eq $orientation} \
        [format "macros: %s at (%.1f, %.1f) %s, south-west %s" [$inst getName] $x1 $y1 [$inst getOrient] $target_stats_layout]
    if {$target_stats_layout eq "row"} {
        set x [expr {$x2 + $target_gap_um}]
    } else {
        set y [expr {$y2 + $target_gap_um}]
    }
    set stats_x2 [expr {max($stats_x2, $x2)}]
}

# Check the queue column
set y [expr {$codebook_y1 - $target_gap_um}]
foreach inst $queues role {queue0 queue1} {
    lassign [box $inst] x1 y1 x2 y2
    check {[near $x2 [expr {$core_x2 - $target_edge_um}]] && [near $y2 $y] && [$inst getOrient] eq [dict get $target_orientations $role]} \
        [format "macros: %s at (%.1f, %.1f) %s, east column" [$inst getName] $x1 $y1 [$inst getOrient]]
    set y [expr {$y1 - $target_queue_gap_um}]
}

# Check the keep-outs
# No row and no standard cell may lie in a macro or its halo, and the channel between each pair
# of neighbouring macros carries a soft blockage.
set intruders 0
set halo_free 1
foreach macro [concat $codebooks $stats $queues] {
    set halo [$macro getHalo]
    set reach [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set halo_free [expr {$halo_free && $reach > 0}]
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    foreach row [$block getRows] {
        set other [$row getBBox]
        if {[$other xMin] < $x2 && $x1 < [$other xMax] && [$other yMin] < $y2 && $y1 < [$other yMax]} {
            incr intruders
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set other [$inst getBBox]
        if {[$other xMin] < $x2 && $x1 < [$other xMax] && [$other yMin] < $y2 && $y1 < [$other yMax]} {
            incr intruders
        }
    }
}
check {$halo_free} "keep-outs: every macro has a halo"
check {$intruders == 0} "keep-outs: $intruders rows or cells inside macro halos"
proc soft_blocked {x y} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        set px [expr {round($x * $::units)}]
        set py [expr {round($y * $::units)}]
        if {[$blockage isSoft] && [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
            return 1
        }
    }
    return 0
}
set channels 0
set blocked 0
foreach row [list $codebooks $stats] layout [list row $target_stats_layout] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        if {$layout eq "row"} {
            lassign [box $left] - y1 x1 y2
            lassign [box $right] x2
        } else {
            lassign [box $left] x1 - x2 y1
            lassign [box $right] - y2
        }
        incr channels
        incr blocked [soft_blocked [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
}
lassign [box [lindex $queues 0]] x1 y1 x2
lassign [box [lindex $queues 1]] - - - y2
incr channels
incr blocked [soft_blocked [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
check {$blocked == $channels} "keep-outs: $blocked of $channels channels between macros carry a soft blockage"

# Check port 1's capture registers
# Each dout1 pin of a codebook macro drives one register, which must stand in the strip above the
# macro and within 20 um of the pin along it. The registers are fixed at the placement stage.
if {$stage eq "place"} {
    set far {}
    set captured 0
    foreach macro $codebooks {
        lassign [box $macro] - - - macro_y2
        foreach pin [$macro getITerms] {
            if {![string match {dout1*} [[$pin getMTerm] getName]]} {
                continue
            }
            set pin_x [microns [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
            set sinks [lmap other [[$pin getNet] getITerms] {expr {[$other getInst] ne $macro ? [$other getInst] : [continue]}}]
            if {[llength $sinks] != 1} {
                lappend far "[$macro getName]/[[$pin getMTerm] getName] drives [llength $sinks] pins"
                continue
            }
            lassign [box [lindex $sinks 0]] x1 y1 x2
            if {$y1 < $macro_y2 || abs(($x1 + $x2) / 2 - $pin_x) > 20.0} {
                lappend far [format "%s/%s captured at (%.1f, %.1f)" [$macro getName] [[$pin getMTerm] getName] $x1 $y1]
            } else {
                incr captured
            }
        }
    }
    foreach fault [lrange $far 0 4] {
        puts "check: $fault"
    }
    check {$captured == 96 && [llength $far] == 0} "placement: $captured of 96 port 1 data pins captured in the strip at the pin, [llength $far] elsewhere"
}

# Check the input buffers
# Each input that feeds one cell, its buffer, must have that cell within 150 um of the pin, where
# the placement stage brings any buffer that the placer left farther, so that the wire from the
# pin stays short and the timing model's arcs from the pin hold for the top's driver. 103 inputs
# are buffered: the clocks, scan_mode and the ten unread AXI bits feed several cells or none.
if {$stage eq "place"} {
    set buffered 0
    set far {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set pin_box [$bterm getBBox]
        set cell_box [[[lindex [$net getITerms] 0] getInst] getBBox]
        set dx [expr {max(0, max([$cell_box xMin] - [$pin_box xMax], [$pin_box xMin] - [$cell_box xMax]))}]
        set dy [expr {max(0, max([$cell_box yMin] - [$pin_box yMax], [$pin_box yMin] - [$cell_box yMax]))}]
        set distance [microns [expr {$dx + $dy}]]
        if {$distance > 150.0} {
            lappend far [format "%s feeds %s %.1f um away" [$bterm getName] [[[lindex [$net getITerms] 0] getInst] getName] $distance]
        } else {
            incr buffered
        }
    }
    foreach fault [lrange $far 0 4] {
        puts "check: $fault"
    }
    check {$buffered == 103 && [llength $far] == 0} "placement: $buffered of 103 inputs feed one cell within 150 um of the pin, [llength $far] farther"
}

# Check the pins by edge
set die [$block getDieArea]
set counts {west 0 east 0 south 0 north 0}
set misplaced {}
set expected_edges {}
foreach {edge patterns} [list west $west_ports east $east_ports south $south_ports] {
    foreach port [get_ports $patterns] {
        dict set expected_edges [get_name $port] $edge
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "[$bterm getName] unplaced"
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$center_x - [$die xMin]}] east [expr {[$die xMax] - $center_x}] \
        south [expr {$center_y - [$die yMin]}] north [expr {[$die yMax] - $center_y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict incr counts $edge
    set name [$bterm getName]
    if {![dict exists $expected_edges $name] || $edge ne [dict get $expected_edges $name]} {
        lappend misplaced "[$bterm getName] on the $edge edge"
    }
}
foreach edge {west east south north} {
    check {[dict get $counts $edge] == [dict get $target_pins $edge]} \
        "pins: [dict get $counts $edge] on the $edge edge, target [dict get $target_pins $edge]"
}
check {[llength $misplaced] == 0} "pins: every port on its interface's edge [lrange $misplaced 0 4]"

# Check the clock pins
foreach port {clk s_axi_aclk} {
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    check {$layer eq $target_clock_pin_layer} "pins: $port on $layer"
}
# clk stands at the free point of the south edge nearest the die centre, east of the statistics
# macros.
set clock_box [[lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0] getBox]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set die_centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set clock_target [expr {max($die_centre, $stats_x2 + $target_clock_gap_um)}]
check {$clock_x > $stats_x2 && abs($clock_x - $clock_target) < 3.0} \
    [format "pins: clk at x = %.1f um, target %.1f um, east of the statistics macros" $clock_x $clock_target]

# Check the routing layers
set tech [$block getTech]
proc layer_name {number} {
    [$::tech findRoutingLayer $number] getName
}
set layers [list [layer_name [$block getMinRoutingLayer]] [layer_name [$block getMaxRoutingLayer]]]
set clock_layers_set [list [layer_name [$block getMinLayerForClock]] [layer_name [$block getMaxLayerForClock]]]
check {$layers eq $target_signal_layers} "layers: signals on [join $layers -]"
check {$clock_layers_set eq $target_clock_layers} "layers: clock trunks on [join $clock_layers_set -]"

# Check the scan chains
# Each chain runs from its scan_in port through the SCD pins, past buffers and inverter pairs and
# the scan output gate, to its scan_out port.
proc scan_loads {net} {
    set loads {}
    set output ""
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                set output [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend loads $inst
            } elseif {[is_repeater [[$inst getMaster] getName]] || [is_scan_out_gate $iterm]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
    list $loads $output
}
if {$stage eq "place"} {
    read_constraints
    set domain_of {}
    foreach clock {clk axi_clk} {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {![[$inst getMaster] isBlock]} {
                dict set domain_of [$inst getName] $clock
            }
        }
    }
    set scan_flops 0
    set plain_flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_master [[$inst getMaster] getName]]} {
            incr scan_flops
        } elseif {[regexp {__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
            incr plain_flops
        }
    }
    check {$plain_flops == 0} "scan: $plain_flops flops without scan"
    set seen {}
    set chains 0
    for {set index 0} {$index < $target_chains} {incr index} {
        set input [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        set chain {}
        set ends ""
        while {$net ne "NULL"} {
            lassign [scan_loads $net] loads output
            if {$output ne "" || [llength $loads] != 1} {
                set ends $output
                break
            }
            set inst [lindex $loads 0]
            if {[dict exists $seen [$inst getName]]} {
                break
            }
            dict set seen [$inst getName] $index
            lappend chain $inst
            set net [[$inst findITerm Q] getNet]
        }
        set clocks [lsort -unique [lmap inst $chain {
            expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}
        }]]
        set wanted [expr {$index == $target_chains - 1 ? "axi_clk" : "clk"}]
        set last [lindex $chain end]
        set clean_end [expr {$last ne "" && ![first_sync_stage $last $domain_of]}]
        check {$ends eq "scan_out\[$index\]" && [llength $chain] > 0 && $clocks eq $wanted && $clean_end} \
            "scan: chain $index from scan_in\[$index\] to [expr {$ends eq "" ? "nowhere" : $ends}], [llength $chain] flops on $clocks"
        if {$ends eq "scan_out\[$index\]"} {
            incr chains
        }
    }
    check {$chains == $target_chains} "scan: $chains chains of $target_chains"
    check {[dict size $seen] == $scan_flops} "scan: [dict size $seen] of $scan_flops scan flops on a chain"
}

# Verdict
if {$faults} {
    puts "check: $faults faults at the $stage checkpoint"
    exit 1
}
puts "check: the $stage checkpoint meets the floorplan and scan targets"
