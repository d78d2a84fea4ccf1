# Clock trunk routing steps

# Wire decoding and box cutting, shared with the trunk report
source scripts/trunk_shapes.tcl

# Prepare the via stacks from li1 to met3
# Finds the default vias by their layers and works out each layer's pad size, the clearance
# that a pad keeps (minimum spacing on met1 and met2, the trunk spacing on met3), the reach
# of the rails into a row and the tracks that a stack should sit on.
proc prepare_stacks {} {
    global stack_vias pad_half clearance supply_clearance rail_reach stack_gap track_x0 track_dx track_y0 track_dy tile
    set block [ord::get_db_block]
    set tech [$block getTech]
    set units [$tech getDbUnitsPerMicron]
    set stack_vias {}
    foreach {bottom top} {li1 met1 met1 met2 met2 met3} {
        foreach via [$tech getVias] {
            if {[$via isDefault] && [[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
                lappend stack_vias $via
                break
            }
        }
    }
    if {[llength $stack_vias] != 3} {
        error "trunks: no default via stack from li1 to met3"
    }
    set pad_half {}
    foreach via $stack_vias {
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {li1 met1 met2 met3}} {
                continue
            }
            set half [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
            if {[dict exists $pad_half $layer]} {
                lassign [dict get $pad_half $layer] old_x old_y
                set half [list [expr {max($old_x, [lindex $half 0])}] [expr {max($old_y, [lindex $half 1])}]]
            }
            dict set pad_half $layer $half
        }
    }
    set trunk_layer_rule [[$block findNonDefaultRule [routing_trunk_rule $::trunk_rule]] getLayerRule [$tech findLayer met3]]
    set trunk_spacing [$trunk_layer_rule getSpacing]
    set stack_gap [expr {2 * [lindex [dict get $pad_half met3] 0] + $trunk_spacing}]

    # Let a full-width wire start at the stack
    # The met3 pad counts at the rule's width against the obstacles, so that the router's
    # full-width wire can leave the stack without a taper.
    set half_width [expr {[$trunk_layer_rule getWidth] / 2}]
    lassign [dict get $pad_half met3] half_x half_y
    dict set pad_half met3 [list [expr {max($half_x, $half_width)}] [expr {max($half_y, $half_width)}]]
    set clearance [dict create met1 [[$tech findLayer met1] getSpacing] met2 [[$tech findLayer met2] getSpacing] met3 $trunk_spacing]

    # Keep the stacks well clear of the supply grid's vias
    # The router may leave a stack by a full-width jog beside it, so a supply via pad on met3
    # keeps the trunk spacing from such a jog too.
    set supply_clearance [dict replace $clearance met3 [expr {$trunk_spacing + 2 * $half_width}]]
    set rail_reach [expr {round($::rail_width / 2 * $units) + [dict get $clearance met1] + [lindex [dict get $pad_half met1] 1]}]
    lassign [[$block findTrackGrid [$tech findLayer met2]] getGridPatternX 0] track_x0 - track_dx
    lassign [[$block findTrackGrid [$tech findLayer met3]] getGridPatternY 0] track_y0 - track_dy
    set tile [expr {10 * $units}]
}

# Tiles around the cells of some nets' pins
proc pin_tiles {nets} {
    set tiles {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            for {set i [expr {[$box xMin] / $::tile - 1}]} {$i <= [$box xMax] / $::tile + 1} {incr i} {
                for {set j [expr {[$box yMin] / $::tile - 1}]} {$j <= [$box yMax] / $::tile + 1} {incr j} {
                    dict set tiles $i,$j 1
                }
            }
        }
    }
    return $tiles
}

# Index the shapes on some layers in some tiles
# Supplies always count. Routed wires count when wires is set, except those of the nets given
# as own, whose wires are about to be replaced. Each shape keeps the name of its net and
# whether that net is a supply.
proc index_obstacles {tiles wires own {layers {met1 met2 met3}}} {
    global obstacles
    set obstacles {}
    set skip {}
    foreach net $own {
        dict set skip [$net getName] 1
    }
    set block [ord::get_db_block]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set boxes {}
        set supply [expr {[llength [$net getSWires]] > 0}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach part [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                    lappend boxes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                }
            }
        }
        if {$wires && [$net getWire] ne "NULL" && ![dict exists $skip [$net getName]]} {
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } else {
                    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach entry $boxes {
            lassign $entry layer x1 y1 x2 y2
            if {$layer ni $layers} {
                continue
            }
            for {set i [expr {$x1 / $::tile}]} {$i <= $x2 / $::tile} {incr i} {
                for {set j [expr {$y1 / $::tile}]} {$j <= $y2 / $::tile} {incr j} {
                    if {[dict exists $tiles $i,$j]} {
                        dict lappend obstacles $layer,$i,$j [list $x1 $y1 $x2 $y2 [$net getName] $supply]
                    }
                }
            }
        }
    }
}

# Score a stack of a net at a point
# Returns -1 where the stack would come closer than its clearance to an obstacle or closer than
# the stack gap to another net's stack. Otherwise the score grows with the room left to the
# other nets' stacks, up to the room that two full-width approaches need, and with each track
# that the point lies on.
proc stack_score {x y net} {
    global pad_half clearance supply_clearance obstacles stacks tile stack_gap track_x0 track_dx track_y0 track_dy
    set room [expr {2 * $stack_gap}]
    set i [expr {$x / $tile}]
    set j [expr {$y / $tile}]
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {[dict exists $stacks $key]} {
                foreach other [dict get $stacks $key] {
                    lassign $other other_x other_y other_net
                    if {$other_net ne $net} {
                        set room [expr {min($room, max(abs($other_x - $x), abs($other_y - $y)))}]
                    }
                }
            }
            foreach layer {met1 met2 met3} {
                if {![dict exists $obstacles $layer,$key]} {
                    continue
                }
                lassign [dict get $pad_half $layer] half_x half_y
                foreach box [dict get $obstacles $layer,$key] {
                    lassign $box x1 y1 x2 y2 owner supply
                    set dx [expr {max(0, max($x1 - $x - $half_x, $x - $half_x - $x2))}]
                    set dy [expr {max(0, max($y1 - $y - $half_y, $y - $half_y - $y2))}]
                    if {hypot($dx, $dy) < [dict get [expr {$supply ? $supply_clearance : $clearance}] $layer]} {
                        return -1
                    }
                }
            }
        }
    }
    if {$room < $stack_gap} {
        return -1
    }
    expr {$room + 100 * ((($x - $track_x0) % $track_dx == 0) + (($y - $track_y0) % $track_dy == 0))}
}

# Find the best place for a via stack on a cell pin
# Tries the track crossings inside each li1 shape of the pin, clear of the rails, and the
# middle and ends of the shape. Returns the point with the best score, or nothing.
proc best_stack {iterm} {
    global pad_half rail_reach track_x0 track_dx track_y0 track_dy
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set cell_box [$inst getBBox]
    set inset [lindex [dict get $pad_half li1] 0]
    set best {}
    set best_score -1
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1"} {
                continue
            }
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            set x1 [expr {[$rect xMin] + $inset}]
            set x2 [expr {[$rect xMax] - $inset}]
            set y1 [expr {max([$rect yMin] + $inset, [$cell_box yMin] + $rail_reach)}]
            set y2 [expr {min([$rect yMax] - $inset, [$cell_box yMax] - $rail_reach)}]
            if {$x1 > $x2 || $y1 > $y2} {
                continue
            }
            set xs [list [expr {($x1 + $x2) / 10 * 5}] [expr {($x1 + 4) / 5 * 5}] [expr {$x2 / 5 * 5}]]
            for {set x [expr {$track_x0 + int(ceil(double($x1 - $track_x0) / $track_dx)) * $track_dx}]} {$x <= $x2} {incr x $track_dx} {
                lappend xs $x
            }
            set ys [list [expr {($y1 + $y2) / 10 * 5}] [expr {($y1 + 4) / 5 * 5}] [expr {$y2 / 5 * 5}]]
            for {set y [expr {$track_y0 + int(ceil(double($y1 - $track_y0) / $track_dy)) * $track_dy}]} {$y <= $y2} {incr y $track_dy} {
                lappend ys $y
            }
            foreach x $xs {
                foreach y $ys {
                    set score [stack_score $x $y [[$iterm getNet] getName]]
                    if {$score > $best_score} {
                        set best [list $x $y]
                        set best_score $score
                    }
                }
            }
        }
    }
    return $best
}

# Lift the cell pins of some trunk nets to met3
# Each net's wire is replaced by a via stack on each of its cell pins. Returns the pins that
# found no room.
proc lift_pins {nets} {
    global stacks stack_vias tile
    set li1 [[[ord::get_db_block] getTech] findLayer li1]
    set crowded {}
    set lifted 0
    foreach net $nets {
        set points {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set best [best_stack $iterm]
            if {![llength $best]} {
                lappend crowded "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                continue
            }
            dict lappend stacks [expr {[lindex $best 0] / $tile}],[expr {[lindex $best 1] / $tile}] [list {*}$best [$net getName]]
            lappend points $best
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {![llength $points]} {
            continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach point $points {
            $encoder newPath $li1 ROUTED
            $encoder addPoint {*}$point
            foreach via $stack_vias {
                $encoder addTechVia $via
            }
            incr lifted
        }
        $encoder end
    }
    puts "trunks: $lifted pins of [llength $nets] nets lifted to met3, [llength $crowded] without room"
    foreach pin $crowded {
        puts "trunks: no room for a stack on $pin"
    }
    return $crowded
}

# Move the clock cells whose trunk pins have no room for a stack
# A trunk pin under the supply grid's via stacks leaves no room. Such a cell moves along its
# row, a site at a time and at most the given count of sites each way, to the nearest place
# that keeps the clock cells' padding clear of taps, macros and other fixed cells, and where
# every one of its trunk pins has room. The moved cells are returned, to be held while the rows are legalized around them.
proc clear_trunk_cells {nets sites} {
    global stacks
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set trunk_pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                dict lappend trunk_pins [[$iterm getInst] getName] $iterm
            }
        }
    }
    set steps {0}
    for {set k 1} {$k <= $sites} {incr k} {
        lappend steps $k -$k
    }
    set core [$block getCoreArea]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
            set box [$inst getBBox]
            for {set i [expr {[$box xMin] / $::tile}]} {$i <= [$box xMax] / $::tile} {incr i} {
                for {set j [expr {[$box yMin] / $::tile}]} {$j <= [$box yMax] / $::tile} {incr j} {
                    dict lappend fixed $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set moved {}
    set margin [expr {$::clock_cell_padding * $site_width}]
    dict for {name iterms} $trunk_pins {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x0 y0
        set found 0
        foreach step $steps {
            $inst setLocation [expr {$x0 + $step * $site_width}] $y0
            set box [$inst getBBox]
            set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
            for {set i [expr {([$box xMin] - $margin) / $::tile}]} {$inside && $i <= ([$box xMax] + $margin) / $::tile} {incr i} {
                for {set j [expr {[$box yMin] / $::tile}]} {$j <= [$box yMax] / $::tile} {incr j} {
                    if {![dict exists $fixed $i,$j]} {
                        continue
                    }
                    foreach other [dict get $fixed $i,$j] {
                        lassign $other x1 y1 x2 y2
                        if {[$box xMin] - $margin < $x2 && [$box xMax] + $margin > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                            set inside 0
                        }
                    }
                }
            }
            if {!$inside} {
                continue
            }
            set stacks {}
            set room 1
            foreach iterm $iterms {
                set best [best_stack $iterm]
                if {![llength $best]} {
                    set room 0
                    break
                }
                dict lappend stacks [expr {[lindex $best 0] / $::tile}],[expr {[lindex $best 1] / $::tile}] [list {*}$best [[$iterm getNet] getName]]
            }
            if {$room} {
                set found 1
                break
            }
        }
        if {!$found} {
            $inst setLocation $x0 $y0
            puts "trunks: no place with room for the trunk pins of $name within $sites sites"
        } elseif {$step != 0} {
            lappend moved $inst
        }
    }
    set stacks {}
    puts "trunks: [llength $moved] clock cells moved clear of the supply grid"
    return $moved
}

# Find the faults left on trunk nets
# A met1 or met2 piece longer than the limit is a fault, and so is a narrow piece on a trunk layer
# that does not lie wholly within the net's own via pads and full-width segments, the same rule as
# the trunk report's. Returns a dict of net to the places of its faults.
proc trunk_faults {nets limit} {
    set faults {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set faults $net {}
            continue
        }
        set rule [$net getNonDefaultRule]
        lassign [decode $wire] segments vias
        set covers {}
        foreach via $vias {
            foreach entry [lindex $via 3] {
                dict lappend covers {*}$entry
            }
        }
        set narrow {}
        foreach segment $segments {
            lassign $segment layer_name width x1 y1 x2 y2 box
            if {$layer_name in {met3 met4}} {
                set full [[$rule getLayerRule [[ord::get_db_tech] findLayer $layer_name]] getWidth]
                if {$width >= $full} {
                    dict lappend covers $layer_name $box
                } else {
                    lappend narrow $segment
                }
            } elseif {$layer_name in {li1 met1 met2} && abs($x2 - $x1) + abs($y2 - $y1) > $limit} {
                dict lappend faults $net [list $x1 $y1]
            }
        }
        foreach segment $narrow {
            lassign $segment layer_name width x1 y1 x2 y2 box
            if {![dict exists $covers $layer_name] || ![covered $box [dict get $covers $layer_name]]} {
                dict lappend faults $net [list $x1 $y1]
            }
        }
    }
    return $faults
}

# Find the cell pin of a net nearest to a place
proc nearest_pin {net point} {
    lassign $point x y
    set nearest ""
    set best 1e12
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        if {hypot($dx, $dy) < $best} {
            set best [expr {hypot($dx, $dy)}]
            set nearest $iterm
        }
    }
    return $nearest
}

# Shift a routed clock cell to a free place where its trunk pins have room
# Tries places in its own row and the two rows on each side, taking each row's orientation, a
# site at a time from the first count of sites up to the last each way, inside the row and a
# site clear of every other cell, since some cells' pins come too close to a neighbour's when
# they abut out of the legalizer's order. Fixed cells and tap cells, which the legalizer does not move, stay the clock cells' padding away. The cell's nets lose their wires at the new place.
# Returns the cell's trunk nets if it moved. The obstacle index must hold the routed wires
# around the cell.
proc shift_cell {inst first sites trunk_names} {
    global stacks tile
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    # The cell's box is read once: the database's box follows the cell as each place is tried.
    set box [$inst getBBox]
    set bx1 [$box xMin]
    set by1 [$box yMin]
    set bx2 [$box xMax]
    set by2 [$box yMax]
    set width [expr {$bx2 - $bx1}]
    set height [expr {$by2 - $by1}]
    # Cells that a place keeps its clearance from lie up to that clearance beyond the farthest place.
    set reach [expr {($sites + max(1, $::clock_cell_padding) + 1) * $site_width}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {abs([$row_box yMin] - $by1) <= 2 * $height && [$row_box xMin] <= $bx1 && [$row_box xMax] >= $bx2} {
            lappend rows [list [expr {abs([$row_box yMin] - $by1)}] [$row_box yMin] [$row getOrient] [$row_box xMin] [$row_box xMax]]
        }
    }
    set others {}
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMax] > $by1 - 2 * $height && [$other_box yMin] < $by2 + 2 * $height &&
            [$other_box xMax] > $bx1 - $reach && [$other_box xMin] < $bx2 + $reach} {
            set fixed [expr {[$other getPlacementStatus] in {FIRM FIXED LOCKED COVER} || [[$other getMaster] getType] eq "CORE_WELLTAP"}]
            set clearance [expr {$fixed ? max(1, $::clock_cell_padding) : 1}]
            lappend others [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax] [expr {$clearance * $site_width}]]
        }
    }
    set trunk_pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $trunk_names [[$iterm getNet] getName]]} {
            lappend trunk_pins $iterm
        }
    }
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row - row_y orient row_x1 row_x2
        for {set k $first} {$k <= $sites} {incr k} {
            foreach step [list $k -$k] {
                set x1 [expr {$bx1 + $step * $site_width}]
                set x2 [expr {$x1 + $width}]
                if {$x1 < $row_x1 || $x2 > $row_x2} {
                    continue
                }
                set free 1
                foreach other $others {
                    lassign $other o1 p1 o2 p2 clearance
                    if {$x1 - $clearance < $o2 && $x2 + $clearance > $o1 && $row_y < $p2 && $row_y + $height > $p1} {
                        set free 0
                        break
                    }
                }
                if {!$free} {
                    continue
                }
                $inst setOrient $orient
                $inst setLocation $x1 $row_y
                lassign [$inst getLocation] placed_x placed_y
                set bbox [$inst getBBox]
                $inst setLocation [expr {$placed_x + $x1 - [$bbox xMin]}] [expr {$placed_y + $row_y - [$bbox yMin]}]
                set stacks {}
                set room 1
                foreach iterm $trunk_pins {
                    set best [best_stack $iterm]
                    if {![llength $best]} {
                        set room 0
                        break
                    }
                    dict lappend stacks [expr {[lindex $best 0] / $tile}],[expr {[lindex $best 1] / $tile}] [list {*}$best [[$iterm getNet] getName]]
                }
                if {$room} {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                            odb::dbWire_destroy [$net getWire]
                        }
                    }
                    set stacks {}
                    puts "trunks: [$inst getName] shifted by $step sites to the row at [expr {$row_y / 1000.0}] um"
                    return [lmap iterm $trunk_pins {$iterm getNet}]
                }
            }
        }
    }
    $inst setOrient $orient0
    $inst setLocation $x0 $y0
    set stacks {}
    puts "trunks: no free place with room for [$inst getName] from $first to $sites sites away"
    return {}
}

# Tiles along some nets' wires
proc wire_tiles {nets} {
    set tiles {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            for {set i [expr {[$shape xMin] / $::tile - 1}]} {$i <= [$shape xMax] / $::tile + 1} {incr i} {
                for {set j [expr {[$shape yMin] / $::tile - 1}]} {$j <= [$shape yMax] / $::tile + 1} {incr j} {
                    dict set tiles $i,$j 1
                }
            }
        }
    }
    return $tiles
}

# Tell whether a box of a net keeps a distance from the other nets' indexed obstacles of a layer
proc box_clear {layer box distance net} {
    lassign $box x1 y1 x2 y2
    for {set i [expr {($x1 - $distance) / $::tile}]} {$i <= ($x2 + $distance) / $::tile} {incr i} {
        for {set j [expr {($y1 - $distance) / $::tile}]} {$j <= ($y2 + $distance) / $::tile} {incr j} {
            if {![dict exists $::obstacles $layer,$i,$j]} {
                continue
            }
            foreach other [dict get $::obstacles $layer,$i,$j] {
                lassign $other o1 p1 o2 p2 owner
                if {$owner eq $net} {
                    continue
                }
                set dx [expr {max(0, max($o1 - $x2, $x1 - $o2))}]
                set dy [expr {max(0, max($p1 - $y2, $y1 - $p2))}]
                if {hypot($dx, $dy) < $distance} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Read a wire as a list of operations
# Returns nothing for a wire with operations that cannot be written again.
proc read_wire_ops {wire} {
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $code \
            $odb::dbWireDecoder_PATH {lappend ops [list path [$decoder getLayer] [$decoder getWireType]]} \
            $odb::dbWireDecoder_RULE {lappend ops [list rule [$decoder getRule]]} \
            $odb::dbWireDecoder_POINT {lappend ops [list point {*}[$decoder getPoint]]} \
            $odb::dbWireDecoder_POINT_EXT {lappend ops [list point {*}[$decoder getPoint_ext]]} \
            $odb::dbWireDecoder_TECH_VIA {lappend ops [list tech_via [$decoder getTechVia]]} \
            $odb::dbWireDecoder_VIA {lappend ops [list via [$decoder getVia]]} \
            $odb::dbWireDecoder_RECT {lappend ops [list rect {*}[$decoder getRect]]} \
            $odb::dbWireDecoder_ITERM {lappend ops [list iterm [$decoder getITerm]]} \
            $odb::dbWireDecoder_BTERM {lappend ops [list bterm [$decoder getBTerm]]} \
            default {return {}}
    }
    return $ops
}

# Write a net's wire again from a list of operations
# A path operation may carry a layer rule of its own as a fourth element.
proc write_wire_ops {net ops} {
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
        set op [lindex $ops $index]
        switch -- [lindex $op 0] {
            path {
                if {[lindex $ops [expr {$index + 1}] 0] eq "rule"} {
                    incr index
                    $encoder newPath [lindex $op 1] [lindex $op 2] [lindex $ops $index 1]
                } elseif {[llength $op] > 3} {
                    $encoder newPath [lindex $op 1] [lindex $op 2] [lindex $op 3]
                } else {
                    $encoder newPath [lindex $op 1] [lindex $op 2]
                }
            }
            point {$encoder addPoint {*}[lrange $op 1 end]}
            tech_via {$encoder addTechVia [lindex $op 1]}
            via {$encoder addVia [lindex $op 1]}
            rect {$encoder addRect {*}[lrange $op 1 end]}
            iterm {$encoder addITerm [lindex $op 1]}
            bterm {$encoder addBTerm [lindex $op 1]}
        }
    }
    $encoder end
}

# Box of a straight segment with its end extensions
proc segment_box {x1 y1 e1 x2 y2 e2 half} {
    if {$y1 == $y2} {
        if {$x1 <= $x2} {
            return [list [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
        }
        return [list [expr {$x2 - $e2}] [expr {$y1 - $half}] [expr {$x1 + $e1}] [expr {$y1 + $half}]]
    }
    if {$y1 <= $y2} {
        return [list [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
    }
    return [list [expr {$x1 - $half}] [expr {$y2 - $e2}] [expr {$x1 + $half}] [expr {$y1 + $e1}]]
}

# Widen the tapered trunk pieces and trim the trunk ends on met3 and met4
# The router narrows a trunk to the default width where it leaves a pin or a port. Such a path
# is written again at the rule's width where the wider metal keeps the rule's spacing to every
# other shape and stays inside the die. Where a full-width segment ends at a via closer than the
# rule's spacing to another shape, the end is cut back to the via's pad, and with trim set, an end
# that a few nanometres still keep inside the spacing is trimmed by the fewest grid steps. The
# index must hold the other nets' wires on met3 and met4. Returns the count of paths changed.
proc mend_trunk_paths {nets {trim 0}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set changed 0
    foreach net $nets {
        set rule [$net getNonDefaultRule]
        set wire [$net getWire]
        if {$rule eq "NULL" || $wire eq "NULL"} {
            continue
        }
        set ops [read_wire_ops $wire]
        if {![llength $ops]} {
            puts "trunks: [$net getName] has wire operations that cannot be written again"
            continue
        }

        # Find the via pads on each layer by their centres
        set pads {}
        set count [llength $ops]
        for {set index 1} {$index < $count} {incr index} {
            lassign [lindex $ops $index] kind via
            if {$kind ne "tech_via"} {
                continue
            }
            lassign [lindex $ops [expr {$index - 1}]] - x y
            foreach box [$via getBoxes] {
                dict set pads [[$box getTechLayer] getName],$x,$y [list [expr {max(-[$box xMin], [$box xMax])}] [expr {max(-[$box yMin], [$box yMax])}]]
            }
        }

        set edits 0
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $ops $index] kind layer type
            if {$kind ne "path" || [$layer getName] ni {met3 met4}} {
                continue
            }
            set layer_name [$layer getName]
            set layer_rule [$rule getLayerRule $layer]
            set spacing [$layer_rule getSpacing]
            set half [expr {[$layer_rule getWidth] / 2}]
            set ruled [expr {[lindex $ops [expr {$index + 1}] 0] eq "rule"}]
            set first [expr {$index + 1 + $ruled}]
            if {[lindex $ops $first 0] ne "point" || [lindex $ops [expr {$first + 1}] 0] ne "point"} {
                continue
            }

            # Widen a tapered path that turns corners
            # The router also narrows a short jog round a neighbour into one path of several
            # points. It takes the rule's width only where every segment of it keeps clear.
            if {[lindex $ops [expr {$first + 2}] 0] eq "point"} {
                if {$ruled} {
                    continue
                }
                set clear 1
                set last $first
                while {[lindex $ops [expr {$last + 1}] 0] eq "point"} {
                    lassign [lindex $ops $last] - x1 y1
                    lassign [lindex $ops [expr {$last + 1}]] - x2 y2
                    set box [segment_box $x1 $y1 $half $x2 $y2 $half $half]
                    if {[lindex $box 0] < [$die xMin] || [lindex $box 1] < [$die yMin] ||
                        [lindex $box 2] > [$die xMax] || [lindex $box 3] > [$die yMax] ||
                        ![box_clear $layer_name $box $spacing [$net getName]]} {
                        set clear 0
                    }
                    incr last
                }
                if {$clear} {
                    lset ops $index [list path $layer $type $layer_rule]
                    incr edits
                }
                continue
            }
            lassign [lindex $ops $first] - x1 y1
            lassign [lindex $ops [expr {$first + 1}]] - x2 y2
            set box [segment_box $x1 $y1 $half $x2 $y2 $half $half]
            set inside [expr {[lindex $box 0] >= [$die xMin] && [lindex $box 1] >= [$die yMin] &&
                [lindex $box 2] <= [$die xMax] && [lindex $box 3] <= [$die yMax]}]
            if {!$ruled} {
                if {$inside && [box_clear $layer_name $box $spacing [$net getName]]} {
                    lset ops $index [list path $layer $type $layer_rule]
                    incr edits
                }
                continue
            }
            if {[box_clear $layer_name $box $spacing [$net getName]]} {
                continue
            }

            # Cut back the ends that sit on via pads
            set along [expr {$y1 == $y2 ? 0 : 1}]
            set e1 $half
            set e2 $half
            if {[dict exists $pads $layer_name,$x1,$y1]} {
                set e1 [lindex [dict get $pads $layer_name,$x1,$y1] $along]
            }
            if {[dict exists $pads $layer_name,$x2,$y2]} {
                set e2 [lindex [dict get $pads $layer_name,$x2,$y2] $along]
            }
            if {($e1 != $half || $e2 != $half) &&
                [box_clear $layer_name [segment_box $x1 $y1 $e1 $x2 $y2 $e2 $half] $spacing [$net getName]]} {
                lset ops $first [list point $x1 $y1 $e1]
                lset ops [expr {$first + 1}] [list point $x2 $y2 $e2]
                incr edits
                continue
            }

            # Trim the ends by a few grid steps
            # The routing stage judges a full-width end's corner at the routing spacing, and leaves
            # some a few nanometres inside the long-life spacing of a neighbour's corner, such as
            # a supply via's pad. Such an end is shortened by the fewest grid steps that clear it,
            # one end first, then both, by no more than a quarter of the half width, so that the
            # end still covers the pads and pieces joined to it; the trunk report judges the rest.
            # A trimmed end can leave a step against the wire it meets, which the router's rule
            # check may fault, so only a caller that checks the rules around each net trims.
            if {!$trim} {
                continue
            }
            set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
            set trimmed 0
            for {set trim $grid} {!$trimmed && $trim <= $half / 4} {incr trim $grid} {
                foreach {t1 t2} [list 0 $trim $trim 0 $trim $trim] {
                    set box [segment_box $x1 $y1 [expr {$e1 - $t1}] $x2 $y2 [expr {$e2 - $t2}] $half]
                    if {[box_clear $layer_name $box $spacing [$net getName]]} {
                        lset ops $first [list point $x1 $y1 [expr {$e1 - $t1}]]
                        lset ops [expr {$first + 1}] [list point $x2 $y2 [expr {$e2 - $t2}]]
                        incr edits
                        set trimmed 1
                        break
                    }
                }
            }
        }
        if {$edits} {
            write_wire_ops $net $ops
            incr changed $edits
            puts "trunks: [$net getName] mended at $edits paths"
        }
    }
    return $changed
}

# Boxes around the cells of some nets' pins
proc cell_boxes {nets distance} {
    set boxes {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                set box [[$iterm getInst] getBBox]
                lappend boxes [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
                    [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]]
            }
        }
    }
    return $boxes
}

# Find the routed nets with wire in some boxes
proc nets_in_boxes {boxes skip} {
    set found {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
            continue
        }
        set bounds [$wire getBBox]
        set near 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$bounds xMin] < $x2 && [$bounds xMax] > $x1 && [$bounds yMin] < $y2 && [$bounds yMax] > $y1} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        $shapes begin $wire
        set hit 0
        while {!$hit && [$shapes next $shape]} {
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# Clear the routes around the cell pins of some trunk nets
# The other trunk nets with wire within the distance of those cells are returned, to get fresh
# stacks too. Every other net with wire within the distance of the cells of both loses its
# wires, so that the router lays it again around the fresh stacks.
proc clear_around {nets distance trunk_nets} {
    set skip {}
    foreach net $nets {
        dict set skip [$net getName] 1
    }
    set trunk {}
    foreach net $trunk_nets {
        dict set trunk [$net getName] 1
    }
    set neighbours {}
    foreach net [nets_in_boxes [cell_boxes $nets $distance] $skip] {
        if {[dict exists $trunk [$net getName]]} {
            lappend neighbours $net
            dict set skip [$net getName] 1
        }
    }
    set cleared 0
    foreach net [nets_in_boxes [cell_boxes [concat $nets $neighbours] $distance] $skip] {
        if {![dict exists $trunk [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "trunks: $cleared nets cleared and [llength $neighbours] trunk nets found around [llength $nets] trunk nets"
    return $neighbours
}
