# Placement

source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
load_design $flow_dir/2_pdn.odb
read_constraints

# Pad tie cells
# A tie cell that abuts some cells breaks a poly rule (npc.2), so it keeps one site free each side.
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding

# Fix port 1's capture registers at their pins
# Port 1 of each codebook macro reads out on its north edge, away from the lanes. Each of its
# capture registers is fixed in the strip above its data pin, so the half-period read path stays a
# few microns long, and only the full-period path onward crosses the channels to the lanes. The
# strip keeps its soft blockage, because the placer otherwise drew the odd lanes' phasor registers
# into it after the capture registers and stretched the lanes' multiply-accumulate paths.
set block [ord::get_db_block]
set halo [expr {round($macro_halo * [[$block getTech] getDbUnitsPerMicron])}]
set codebooks [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $codebook_master && [string match *codebook* [$inst getName]] ? $inst : [continue]}
}]
set floor [expr {[[[lindex $codebooks 0] getBBox] yMax] + $halo}]
set strip_rows [lmap row [$block getRows] {expr {[[$row getBBox] yMin] >= $floor ? $row : [continue]}}]

# Note the taps already in each strip row
set taken [dict create]
foreach row $strip_rows {
    dict set taken $row {}
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach row $strip_rows {
        set row_box [$row getBBox]
        if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            dict lappend taken $row [list [$box xMin] [$box xMax]]
        }
    }
}

# Take the free sites nearest each pin, by their distance along the row and up to it
set fixed 0
foreach macro $codebooks {
    foreach pin [$macro getITerms] {
        if {![string match {dout1*} [[$pin getMTerm] getName]]} {
            continue
        }
        set sinks [lmap other [[$pin getNet] getITerms] {expr {[$other getInst] ne $macro ? $other : [continue]}}]
        set register [[lindex $sinks 0] getInst]
        if {[llength $sinks] != 1 || ![[$register getMaster] isSequential]} {
            error "place: [$macro getName]/[[$pin getMTerm] getName] drives [llength $sinks] pins, not one capture register"
        }
        set width [[$register getMaster] getWidth]
        set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
        set best ""
        foreach row $strip_rows {
            set box [$row getBBox]
            set rise [expr {[$box yMin] - $floor}]
            if {$best ne "" && $rise >= [lindex $best 0]} {
                break
            }
            set step [[$row getSite] getWidth]
            set start [expr {[$box xMin] + round(double($pin_x - $width / 2 - [$box xMin]) / $step) * $step}]
            for {set reach 0} {$reach * $step + $rise < ($best eq "" ? 1e12 : [lindex $best 0])} {incr reach} {
                set spot ""
                foreach x [list [expr {$start + $reach * $step}] [expr {$start - $reach * $step}]] {
                    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                        continue
                    }
                    set clear 1
                    foreach span [dict get $taken $row] {
                        lassign $span x1 x2
                        if {$x < $x2 && $x1 < $x + $width} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set spot $x
                        break
                    }
                }
                if {$spot ne ""} {
                    set best [list [expr {$reach * $step + $rise}] $row $spot]
                    break
                }
            }
        }
        if {$best eq ""} {
            error "place: no free site above [$macro getName]/[[$pin getMTerm] getName]"
        }
        lassign $best - row x
        dict lappend taken $row [list $x [expr {$x + $width}]]
        $register setOrient [$row getOrient]
        $register setLocation $x [[$row getBBox] yMin]
        $register setPlacementStatus FIRM
        incr fixed
    }
}
puts "place: $fixed port 1 capture registers fixed at their pins"

# Place once for the scan order
global_placement -density $place_density -random_seed 1
stitch_scan_chains

# Buffer the ports
buffer_ports -buffer_cell $port_buffer

# Place for timing
global_placement -timing_driven -density $place_density -skip_initial_place -random_seed 1
estimate_parasitics -placement
repair_design

check_constraints
report_stage_timing 3_1_global
save_stage 3_1_global

# Legalize
detailed_placement

# Bring far input buffers to their pins
# A timing model gives an input's arcs from its pin as if an ideal edge arrived there. When the
# wire from the pin to the first cell is long and resistive, the top's driver shapes the edge at
# the cell, and the block timed with that driver departs from its model: in the compact outline,
# where the placer drew the snapshot inputs' buffers up to 479 um into the core, a 355 um met2
# wire from snap_q[3] put the fast model's hold 22.7 ps over the block's, beyond the view check's
# 20 ps. An input's buffer that the legalized placement leaves more than 150 um from its pin is
# therefore moved to the free site nearest the pin that keeps a free site to each neighbour, and
# fixed. Every other cell keeps its place, since the clock tree builder's latest sink moves by
# tenths of a nanosecond with small changes of placement. The base outline's farthest buffer
# stands 126 um away, and its model keeps within 13 ps of the block, so none moves there.
# A buffer that repair sized to a clock-cell master (clkbuf_4) keeps the clock cells' free
# sites instead, because the tree stage pads those masters and its placement check failed on
# two such fixed buffers with neighbours one site away.
set far_input [expr {150 * [[$block getTech] getDbUnitsPerMicron]}]
set units [[$block getTech] getDbUnitsPerMicron]
set all_rows [$block getRows]
set row_spans [dict create]
foreach row $all_rows {
    dict set row_spans $row {}
}
set site_width [[[lindex $all_rows 0] getSite] getWidth]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : $site_width}]
    foreach row $all_rows {
        set row_box [$row getBBox]
        if {[$box yMin] - $margin < [$row_box yMax] && [$row_box yMin] < [$box yMax] + $margin} {
            dict lappend row_spans $row [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
    }
}
set moved 0
set farthest 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match input* [$buffer getName]]} {
        continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer_box [$buffer getBBox]
    if {abs(([$buffer_box xMin] + [$buffer_box xMax]) / 2 - $pin_x) + abs(([$buffer_box yMin] + [$buffer_box yMax]) / 2 - $pin_y) <= $far_input} {
        continue
    }
    set width [[$buffer getMaster] getWidth]
    set extra 0
    if {[[$buffer getMaster] getName] in $clock_cell_masters} {
        set extra [expr {($clock_cell_padding - 1) * $site_width}]
    }
    set best ""
    foreach row [lsort -command [list apply {{y a b} {
        set da [expr {abs(([[$a getBBox] yMin] + [[$a getBBox] yMax]) / 2 - $y)}]
        set db [expr {abs(([[$b getBBox] yMin] + [[$b getBBox] yMax]) / 2 - $y)}]
        expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
    }} $pin_y] $all_rows] {
        set box [$row getBBox]
        set rise [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best ne "" && $rise >= [lindex $best 0]} {
            break
        }
        set step [[$row getSite] getWidth]
        set target [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set start [expr {[$box xMin] + round(double($target - [$box xMin]) / $step) * $step}]
        set edge [expr {abs($target + $width / 2 - $pin_x)}]
        for {set reach 0} {$start - $reach * $step >= [$box xMin] || $start + ($reach + 1) * $step <= [$box xMax]} {incr reach} {
            if {$best ne "" && $edge + max(0, $reach - 1) * $step + $rise >= [lindex $best 0]} {
                break
            }
            set spot ""
            foreach x [list [expr {$start + $reach * $step}] [expr {$start - $reach * $step}]] {
                if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                    continue
                }
                set clear 1
                foreach span [dict get $row_spans $row] {
                    lassign $span x1 x2
                    if {$x - $extra < $x2 && $x1 < $x + $width + $extra} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set spot $x
                    break
                }
            }
            if {$spot ne ""} {
                set distance [expr {abs($spot + $width / 2 - $pin_x) + $rise}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $spot]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "place: no free site near input [$bterm getName]"
    }
    lassign $best distance row x
    dict lappend row_spans $row [list [expr {$x - $site_width - $extra}] [expr {$x + $width + $site_width + $extra}]]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    set farthest [expr {max($farthest, $distance)}]
    incr moved
}
puts [format "place: %d input buffers farther than 150 um fixed at their pins, the farthest now %.2f um away" $moved [expr {double($farthest) / $units}]]

check_placement -verbose
check_macros
global_connect
check_supplies

# Report
estimate_parasitics -placement
report_stage_timing 3_place
report_stage_area 3_place
save_stage 3_place

# Report the functional mode
# The functional constraints hold the scan controls by case analysis, which the layout's own
# constraints leave free.
set sdc_file constraints/func.sdc
read_constraints
report_stage_timing 3_place_func
