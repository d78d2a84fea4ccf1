# Floorplan

source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
load_design $::env(NETLIST)
read_constraints
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# Measure the synthesized netlist
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells of %.0f um2, macros %.0f um2" $cell_count $cell_area $macro_area]

# Find the macros by master and name
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    if {[llength $found] != $count} {
        error "floorplan: found [llength $found] instances of $master named $pattern, expected $count"
    }
    return $found
}
set codebooks [find_macros $codebook_master *codebook* 3]
set stats [find_macros $stats_master *stats* 2]
set queues [find_macros $queue_master *queue* 2]

# Snap a length to the placement grid
foreach library [[ord::get_db] getLibs] {
    set site_object [$library findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site_object getWidth]) / $units}]
set row_height [expr {double([$site_object getHeight]) / $units}]
proc snap {value step} {
    expr {round($value / $step) * $step}
}
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Place the macros relative to the core
# Codebooks form the north row from the west channel and the queue column stands at the east
# edge below it. The statistics macros form the south-west row in the base outline, where
# u_queue0 is mirrored so that its port faces the free area east of the codebook row. In the
# compact outline they stand in a west column below the codebook row instead, turned so that
# their control pins face the cells.
proc place_macros {core_x core_y core_width core_height} {
    global codebooks stats queues macro_edge macro_gap macro_row_start site_width row_height units
    set placed {}
    set x $macro_row_start
    foreach inst $codebooks {
        set width [expr {double([[$inst getMaster] getWidth]) / $units}]
        set height [expr {double([[$inst getMaster] getHeight]) / $units}]
        set y [expr {$core_height - $macro_edge - $height}]
        lappend placed [list $inst [snap $x $site_width] [snap $y $row_height] R0]
        set x [expr {$x + $width + $macro_gap}]
        set codebook_bottom $y
    }
    set x $macro_row_start
    set y $macro_edge
    foreach inst $stats orientation $::stats_orientations {
        set width [expr {double([[$inst getMaster] getWidth]) / $units}]
        set height [expr {double([[$inst getMaster] getHeight]) / $units}]
        lappend placed [list $inst [snap $x $site_width] [snap $y $row_height] $orientation]
        if {$::stats_layout eq "row"} {
            set x [expr {$x + $width + $macro_gap}]
        } else {
            set y [expr {$y + $height + $macro_gap}]
        }
    }
    set y [expr {$codebook_bottom + $::queue_gap - $::queue_top_gap}]
    foreach inst $queues orientation $::queue_orientations {
        set width [expr {double([[$inst getMaster] getWidth]) / $units}]
        set height [expr {double([[$inst getMaster] getHeight]) / $units}]
        set x [expr {$core_width - $macro_edge - $width}]
        set y [expr {$y - $::queue_gap - $height}]
        lappend placed [list $inst [snap $x $site_width] [snap $y $row_height] $orientation]
    }
    foreach entry $placed {
        lassign $entry inst x y orientation
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set halo [expr {round($::macro_halo * $units)}]
        $inst setHalo $halo $halo $halo $halo 0
    }
}

# Find the core of a given area at the aspect ratio, on the site and row grid
proc core_size {core_area} {
    global core_aspect site_width row_height
    lassign $core_aspect aspect_x aspect_y
    set width [snap [expr {sqrt($core_area * $aspect_x / $aspect_y)}] $site_width]
    set height [snap [expr {$width * $aspect_y / $aspect_x}] $row_height]
    list $width $height
}

# Lay out a core and count its taps
proc lay_out_core {width height} {
    global core_margin site site_width row_height tap_cell tap_distance macro_halo units
    set margin_x [snap_up $core_margin $site_width]
    set margin_y [snap_up $core_margin $row_height]
    set die_width [expr {$width + 2 * $margin_x}]
    set die_height [expr {$height + 2 * $margin_y}]
    tapcell_ripup
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
    place_macros $margin_x $margin_y $width $height
    tapcell -tapcell_master $tap_cell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo
    set tap_area 0.0
    set row_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $tap_cell} {
            set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        }
    }
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
    }
    set core [[ord::get_db_block] getCoreArea]
    set area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    return [list $area $tap_area $row_area $die_width $die_height]
}

# Size the core
# Utilization counts cells, taps and macros over the core. Taps follow the rows, so the first
# layout measures their share of the row area and the next ones solve for the core with it.
# CORE_SIZE holds a frozen outline as its width and height in um.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) width height
    set passes 1
    puts "floorplan: core held at $width x $height um"
} else {
    lassign [core_size [expr {($cell_area + $macro_area) / $target_utilization}]] width height
    set passes 4
}
for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [lay_out_core $width $height] area tap_area row_area die_width die_height
    set utilization [expr {($cell_area + $tap_area + $macro_area) / $area}]
    puts [format "floorplan: pass %d core %.2f x %.2f um, taps %.0f um2, utilization %.3f%%" \
        $pass $width $height $tap_area [expr {100 * $utilization}]]
    set sized [expr {abs($utilization - $target_utilization) < 0.0005}]
    if {$sized || $pass == $passes} {
        break
    }
    set tap_share [expr {$tap_area / $row_area}]
    set unrowed [expr {$area - $row_area}]
    lassign [core_size [expr {($cell_area + $macro_area - $tap_share * $unrowed) / ($target_utilization - $tap_share)}]] width height
}
if {!$sized && $passes > 1} {
    error "floorplan: no core within 0.05 points of [expr {100 * $target_utilization}]% after $passes layouts"
}
set channel [open $report_dir/floorplan.derivation.txt w]
puts $channel [format "synthesized cells %d\ncell area %.1f um2\nmacro area %.1f um2\ntap area %.1f um2\ntarget utilization %.3f\ncore %.2f x %.2f um = %.1f um2\ndie %.2f x %.2f um\nutilization %.4f" \
    $cell_count $cell_area $macro_area $tap_area $target_utilization $width $height $area $die_width $die_height $utilization]
close $channel

# Check the macros
check_macros

# Keep placement out of the macro channels
# The channels keep their rows and taps for buffers and port 1 tie-offs, but the global placer
# would fill them with logic and block the routes into the macros.
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $units}] [expr {double([$core yMin]) / $units}] \
    [expr {double([$core xMax]) / $units}] [expr {double([$core yMax]) / $units}]]
proc macro_box {inst} {
    set box [$inst getBBox]
    set units $::units
    list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]
}
proc block_channel {x1 y1 x2 y2} {
    if {$x2 - $x1 > 1 && $y2 - $y1 > 1} {
        create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    }
}
lassign $core_box core_x1 core_y1 core_x2 core_y2
set boxes [lmap inst $codebooks {macro_box $inst}]
lassign [lindex $boxes 0] x1 y1 x2 y2
lassign [lindex $boxes end] - - codebook_x2 -
block_channel $core_x1 $y2 $codebook_x2 $core_y2
block_channel $core_x1 $y1 $x1 $core_y2
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lassign $left - y1 x1 y2
    lassign $right x2
    block_channel $x1 $y1 $x2 $y2
}
set boxes [lmap inst $stats {macro_box $inst}]
lassign [lindex $boxes 0] x1 y1 x2 y2
lassign [lindex $boxes end] last_x1 last_y1 last_x2 last_y2
if {$stats_layout eq "row"} {
    block_channel $core_x1 $core_y1 $last_x2 $y1
    block_channel $core_x1 $core_y1 $x1 $y2
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        lassign $left - y1 x1 y2
        lassign $right x2
        block_channel $x1 $y1 $x2 $y2
    }
} else {
    block_channel $core_x1 $core_y1 $x2 $y1
    block_channel $core_x1 $core_y1 $x1 $last_y2
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        lassign $lower x1 - x2 y1
        lassign $upper - y2
        block_channel $x1 $y1 $x2 $y2
    }

    # Keep placement out of the strip between the column and the codebook row
    # The strip carries the snapshot bus and the codebook wires east, and cells placed in it
    # overflowed its horizontal tracks.
    lassign [macro_box [lindex $codebooks 0]] - codebook_y1
    block_channel $core_x1 $last_y2 $last_x2 $codebook_y1
}
lassign [macro_box [lindex $queues 0]] x1 upper_y1 x2 upper_y2
lassign [macro_box [lindex $queues 1]] - lower_y1 - lower_y2
block_channel $x2 $lower_y1 $core_x2 $upper_y2
block_channel $x1 $lower_y2 $x2 $upper_y1

# Keep placement off the queue column's top where it stands under the codebook row
# Cells there would draw their nets through the narrow channel between the codebook row and the
# column, which also carries the codebook pins above the column.
lassign [macro_box [lindex $codebooks end]] - codebook_y1 -
if {$x1 < $codebook_x2} {
    block_channel $x1 $upper_y2 $core_x2 $codebook_y1
    block_channel $codebook_x2 $codebook_y1 $core_x2 $core_y2
}

# Tracks and routing layers
source $platform/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the pins by edge
# The snapshot enters west along the lane band, the commands leave east below the queue column,
# and everything else is on the south edge east of the statistics macros.
proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}
lassign [macro_box [lindex $codebooks 0]] - codebook_y1
set stats_x2 [tcl::mathfunc::max {*}[lmap inst $stats {lindex [macro_box $inst] 2}]]
set stats_y2 [tcl::mathfunc::max {*}[lmap inst $stats {lindex [macro_box $inst] 3}]]
lassign [macro_box [lindex $queues end]] - queue_y1
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:[expr {round($stats_y2)}]-[expr {round($codebook_y1)}]
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:[expr {round($core_y1)}]-[expr {round($queue_y1)}]
set south_start [expr {round($stats_x2 + $macro_edge)}]
set south_end [expr {round($core_x2 - $macro_edge)}]
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:$south_start-$south_end

# Place the clock pins on met4
# clk enters at the free point of the south edge nearest the die centre, which in the base outline
# lies just east of the statistics macros. The AXI clock sits in the middle of the south span, by
# the AXI logic.
set die_centre [expr {double([[$block getDieArea] xMax] + [[$block getDieArea] xMin]) / 2 / $units}]
set clock_x [snap [expr {max($stats_x2 + $clock_pin_gap, $die_centre)}] $site_width]
set axi_clock_x [snap [expr {($south_start + $south_end) / 2.0}] $site_width]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name s_axi_aclk -layer $clock_pin_layer -location [list $axi_clock_x 0] -force_to_die_boundary
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# Save the floorplan before scan
report_stage_area floorplan
save_stage 1_1_floorplan

# Swap every flop to its scan twin
swap_scan_flops
check_constraints 0
report_stage_area scan
save_stage 1_floorplan
