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
