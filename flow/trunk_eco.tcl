# Trunk ECO
#
# Mends the trunk faults that the routing stage leaves, by editing the trunk wires of the routed
# database in place. Each edit is made only where every changed shape keeps its layer's
# spacing to the other nets and the router's rule check finds nothing new around it:
# - a full-width trunk end on met3 or met4 that lies closer than the long-life spacing to another
#   net is cut back to its via pad (the routing stage judges these ends at the wider routing
#   spacing and leaves some that the long-life spacing allows), or else trimmed by a few grid
#   steps;
# - a met1 or met2 piece longer than the trunk report allows, or one that continues a run from a
#   pin beyond the report's reach around that pin, from a pin's via stack to the via up to met3, is
#   shortened by pulling that via and the met3 and met4 wires joined to it toward the pin, or,
#   where the wire across the piece cannot move (another join at its far end, or another net on
#   its way, such as the cell's own output stack beside an input pin), by pulling the via alone
#   and joining it to that wire by a full-width riser;
# - a narrow jog between two parallel full-width trunk wires, which the router lays round a
#   neighbour too close for the full width, is laid again at full width where it keeps clear,
#   at places on the manufacturing grid, each jog of a net on its own;
# - a full-width jog that stands closer than the long-life spacing to a macro's obstruction or pin,
#   which neither the router nor the routing stage judges, is laid again in the same way.
# No net is routed again and no cell moves. What is left is printed, and the trunk report after the
# final stage judges the result.

source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
load_design $backend_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints
source flow/trunks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set trunk_nets {}
dict for {clock nets} [clock_networks] {
    lappend trunk_nets {*}[dict get $nets trunk]
}

# Tiles of the shape index, as the routing stage uses them
set tile [expr {10 * $units}]

# The trunk report's limit on a met1 or met2 piece beside a pin
set piece_limit [expr {1 * $units}]
set grid [expr {round([$tech getManufacturingGrid])}]
if {$grid <= 0} {
    set grid 5
}

# Layers whose shapes an edit is judged against
set edit_layers {met1 via met2 via2 met3 via3 met4}

# Count the rule violations that the router's check finds in a box
proc drc_count {box name} {
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set report $::backend_report_dir/5_trunks.$name.drc.rpt
    drt::check_drc -output_file $report -box $box
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Box around a net's wire, grown by some margin
proc wire_box {net margin} {
    set box [[$net getWire] getBBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Split a wire's operations into items
# A segment is {seg layer rule {x y ext} {x y ext}} and a via {via layer rule {x y} techvia}, with
# the path's layer and rule object (or NULL). Returns nothing where the wire holds other forms.
proc wire_items {ops} {
    set items {}
    set count [llength $ops]
    set index 0
    while {$index < $count} {
        set op [lindex $ops $index]
        if {[lindex $op 0] ne "path"} {
            return {}
        }
        set layer [lindex $op 1]
        set type [lindex $op 2]
        set rule NULL
        set body {}
        incr index
        while {$index < $count && [lindex $ops $index 0] ne "path"} {
            lappend body [lindex $ops $index]
            incr index
        }
        if {[lindex $body 0 0] eq "rule"} {
            set rule [lindex $body 0 1]
            set body [lrange $body 1 end]
        }
        set kinds [lmap entry $body {lindex $entry 0}]
        if {$kinds eq {point point}} {
            lassign $body first second
            set ext1 [expr {[llength $first] > 3 ? [lindex $first 3] : ""}]
            set ext2 [expr {[llength $second] > 3 ? [lindex $second 3] : ""}]
            lappend items [list seg $layer $type $rule [list [lindex $first 1] [lindex $first 2] $ext1] \
                [list [lindex $second 1] [lindex $second 2] $ext2]]
        } elseif {$kinds eq {point tech_via}} {
            lassign $body point via
            lappend items [list via $layer $type $rule [list [lindex $point 1] [lindex $point 2]] [lindex $via 1]]
        } elseif {$kinds eq {point rect}} {
            lassign $body point patch
            lappend items [list patch $layer $type $rule [list [lindex $point 1] [lindex $point 2]] [lrange $patch 1 end]]
        } else {
            return {}
        }
    }
    return $items
}

# Write items back as wire operations
proc item_ops {items} {
    set ops {}
    foreach item $items {
        lassign $item kind layer type rule
        lappend ops [list path $layer $type]
        if {$rule ne "NULL"} {
            lappend ops [list rule $rule]
        }
        if {$kind eq "seg"} {
            foreach end [lrange $item 4 5] {
                lassign $end x y ext
                if {$ext eq ""} {
                    lappend ops [list point $x $y]
                } else {
                    lappend ops [list point $x $y $ext]
                }
            }
        } elseif {$kind eq "patch"} {
            lappend ops [list point {*}[lindex $item 4]] [list rect {*}[lindex $item 5]]
        } else {
            lappend ops [list point {*}[lindex $item 4]] [list tech_via [lindex $item 5]]
        }
    }
    return $ops
}

# Boxes of an item as {layer x1 y1 x2 y2}
proc item_boxes {item} {
    lassign $item kind layer type rule
    if {$kind eq "patch"} {
        lassign [lindex $item 4] x y
        lassign [lindex $item 5] x1 y1 x2 y2
        return [list [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
    }
    if {$kind eq "via"} {
        lassign [lindex $item 4] x y
        return [lmap box [[lindex $item 5] getBoxes] {
            list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }]
    }
    set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
    set half [expr {$width / 2}]
    lassign [lindex $item 4] x1 y1 e1
    lassign [lindex $item 5] x2 y2 e2
    if {$e1 eq ""} {
        set e1 $half
    }
    if {$e2 eq ""} {
        set e2 $half
    }
    list [list [$layer getName] {*}[segment_box $x1 $y1 $e1 $x2 $y2 $e2 $half]]
}

# Spacing that a changed box of a net keeps to the other nets
# Trunk layers keep the net's rule spacing, the others their minimum.
proc edit_spacing {net layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $layer_name in {met3 met4}} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getSpacing]
        }
    }
    return [$layer getSpacing]
}

# Find the wire ends and vias of some layers at a point
# Returns {index end} entries, end being 4 or 5 for a segment and via for a via.
proc ends_at {items x y layer_names} {
    set found {}
    set index 0
    foreach item $items {
        if {[[lindex $item 1] getName] in $layer_names} {
            if {[lindex $item 0] in {via patch}} {
                if {[lrange [lindex $item 4] 0 1] eq [list $x $y]} {
                    lappend found [list $index via]
                }
            } else {
                foreach end {4 5} {
                    if {[lrange [lindex $item $end] 0 1] eq [list $x $y]} {
                        lappend found [list $index $end]
                    }
                }
            }
        }
        incr index
    }
    return $found
}

# Pull the upper via of a long pin piece toward the pin
# The piece is a met1 or met2 segment from A to B, where B carries the via up to the next layer.
# The via moves to a point P between A and B, and with it every wire end of the net at B above
# the piece's layer. A wire on the next layer that leaves B across the pull moves as a whole, and
# so do the via at its far end C and the ends at C above it; a wire that runs along the pull only
# changes its length. Where C has other joins, the wire across stays, and a full-width riser on its
# layer under its rule joins B to P instead. Any other join at B leaves the piece as it is. Each
# point P from the
# limit back to A is tried, those on the next layer's tracks first, and the first whose changed
# boxes keep their spacing and whose surroundings pass the rule check is kept. Returns 1 when the
# piece was shortened.
proc shorten_piece {net piece_index limit} {
    global grid edit_layers
    set ops [read_wire_ops [$net getWire]]
    set items [wire_items $ops]
    if {![llength $items]} {
        puts "trunk eco: [$net getName] has a wire form that this stage does not edit"
        return 0
    }
    set piece [lindex $items $piece_index]
    set low [[lindex $piece 1] getName]
    set high [expr {$low eq "met1" ? "met2" : "met3"}]
    set next [expr {$low eq "met1" ? "met3" : "met4"}]
    lassign [lindex $piece 4] ax ay
    lassign [lindex $piece 5] bx by

    # Find which end carries the via up
    set up_at {}
    foreach index [lsearch -all -index 0 $items via] {
        set item [lindex $items $index]
        set via [lindex $item 5]
        if {[[$via getBottomLayer] getName] eq $low && [[$via getTopLayer] getName] eq $high} {
            lappend up_at [lindex $item 4]
        }
    }
    set b_end 5
    set vertical [expr {$ax == $bx}]
    if {[list $ax $ay] in $up_at && [list $bx $by] ni $up_at} {
        lassign [list $bx $by $ax $ay] ax ay bx by
        set b_end 4
    } elseif {[list $bx $by] ni $up_at} {
        puts "trunk eco: [$net getName] piece ($ax $ay)-($bx $by) has no via up at one end"
        return 0
    }

    # A riser ends flush with the pad of the via up, on the pull's axis, so that it stands no
    # nearer the pin's surroundings than the pulled via does
    set pad_ext ""
    foreach index [lsearch -all -index 0 $items via] {
        set item [lindex $items $index]
        set via [lindex $item 5]
        if {[lrange [lindex $item 4] 0 1] eq [list $bx $by] && [[$via getBottomLayer] getName] eq $low} {
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $high} {
                    set pad_ext [expr {$vertical ? max([$box yMax], -[$box yMin]) : max([$box xMax], -[$box xMin])}]
                }
            }
        }
    }

    # Gather the items that move, and check the joins
    # Each entry is an item index with the end (or via point) that moves.
    set moves {}
    set across {}
    set far {}
    foreach entry [ends_at $items $bx $by [list $low $high $next]] {
        lassign $entry index end
        if {$index == $piece_index} {
            continue
        }
        set item [lindex $items $index]
        set layer_name [[lindex $item 1] getName]
        if {$end eq "via"} {
            if {$layer_name eq $low && [[[lindex $item 5] getBottomLayer] getName] ne $low} {
                return 0
            }
            lappend moves [list $index via]
            continue
        }
        if {$layer_name eq $low} {
            puts "trunk eco: [$net getName] has another $low wire at ($bx $by)"
            return 0
        }
        set other [expr {$end == 4 ? 5 : 4}]
        lassign [lindex $item $other] cx cy
        set along [expr {$vertical ? $cx == $bx : $cy == $by}]
        if {$along} {
            lappend moves [list $index $end]
        } elseif {$layer_name eq $high} {
            lappend across [list $index $end] [list $index $other]
            set across_item $item
            lappend far [list $cx $cy]
        } else {
            puts "trunk eco: [$net getName] has a $layer_name wire across the pull at ($bx $by)"
            return 0
        }
    }
    if {[llength $far] > 1} {
        puts "trunk eco: [$net getName] has more than one $high wire across the pull at ($bx $by)"
        return 0
    }
    set far_moves {}
    set riser 0
    foreach point $far {
        lassign $point cx cy
        foreach entry [ends_at $items $cx $cy [list $high $next]] {
            lassign $entry index end
            if {[lsearch -exact $across $entry] >= 0} {
                continue
            }
            set item [lindex $items $index]
            set layer_name [[lindex $item 1] getName]
            if {$end eq "via"} {
                lappend far_moves [list $index via]
                continue
            }
            set other [expr {$end == 4 ? 5 : 4}]
            lassign [lindex $item $other] dx dy
            if {$layer_name eq $next && ($vertical ? $dx == $cx : $dy == $cy)} {
                lappend far_moves [list $index $end]
            } else {
                set riser 1
            }
        }
    }
    # The forms of the edit to try, in turn: the wire across moves as a whole, or it stays and a
    # riser joins it to the pulled via. The riser serves where the wire across cannot move, either
    # for another join at its far end or because the moved wire would pass too close to another
    # net, such as the cell's own output stack beside the pin.
    if {$riser} {
        if {[lindex $across_item 3] eq "NULL"} {
            puts "trunk eco: [$net getName] has another join at ($cx $cy) and a narrow $high wire at ($bx $by)"
            return 0
        }
        puts "trunk eco: [$net getName] has another join at ($cx $cy), so a riser joins ($bx $by) to the pulled via"
        set forms {riser}
    } elseif {[llength $far] && [lindex $across_item 3] ne "NULL"} {
        set forms {move riser}
    } else {
        set forms {move}
    }
    set fixed_moves $moves

    # Candidate points, on the next layer's tracks first, the nearest to B first
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set step [expr {$vertical ? ($by > $ay ? 1 : -1) : ($bx > $ax ? 1 : -1)}]
    set grid_layer [[ord::get_db_tech] findLayer $high]
    set tracks [[ord::get_db_block] findTrackGrid $grid_layer]
    if {$vertical} {
        lassign [$tracks getGridPatternY 0] track0 - track_step
    } else {
        lassign [$tracks getGridPatternX 0] track0 - track_step
    }
    set on_track {}
    set off_track {}
    for {set s [expr {$limit / $grid * $grid}]} {$s >= 0} {incr s -$grid} {
        if {$s >= $length} {
            continue
        }
        set coordinate [expr {($vertical ? $ay : $ax) + $step * $s}]
        if {($coordinate - $track0) % $track_step == 0} {
            lappend on_track $s
        } else {
            lappend off_track $s
        }
    }

    # Try each point, for each form
    set old_ops $ops
    foreach form $forms {
        set riser [expr {$form eq "riser"}]
        set moves $fixed_moves
        if {!$riser} {
            lappend moves {*}$across {*}$far_moves
        } elseif {[llength $forms] > 1} {
            puts [format "trunk eco: %s wire across at (%.3f %.3f) cannot move, so a riser joins it to the pulled via" \
                [$net getName] [expr {$bx / 1000.0}] [expr {$by / 1000.0}]]
        }
        set tried 0
        foreach s [concat $on_track $off_track] {
            set shift [expr {$step * $s - $step * $length}]
            set new_items $items
            set changed {}
            foreach entry $moves {
                lassign $entry index end
                set item [lindex $new_items $index]
                set key [expr {$end eq "via" ? 4 : $end}]
                set point [lindex $item $key]
                if {$vertical} {
                    lset point 1 [expr {[lindex $point 1] + $shift}]
                } else {
                    lset point 0 [expr {[lindex $point 0] + $shift}]
                }
                lset item $key $point
                lset new_items $index $item
                dict set changed $index 1
            }
            lset new_items $piece_index $b_end [list [expr {$vertical ? $bx : $bx + $shift}] [expr {$vertical ? $by + $shift : $by}] \
                [lindex $items $piece_index $b_end 2]]
            dict set changed $piece_index 1
            if {$riser} {
                lappend new_items [list seg [lindex $across_item 1] [lindex $across_item 2] [lindex $across_item 3] [list $bx $by ""] \
                    [list [expr {$vertical ? $bx : $bx + $shift}] [expr {$vertical ? $by + $shift : $by}] $pad_ext]]
                dict set changed [expr {[llength $new_items] - 1}] 1
            }

            # Judge the changed boxes
            set clear 1
            foreach index [dict keys $changed] {
                set item [lindex $new_items $index]
                if {[lindex $item 0] eq "seg"} {
                    lassign [lindex $item 4] x1 y1
                    lassign [lindex $item 5] x2 y2
                    if {$x1 != $x2 && $y1 != $y2 || ($x1 == $x2 && $y1 == $y2 && $index != $piece_index)} {
                        set clear 0
                        break
                    }
                }
                foreach box [item_boxes $item] {
                    set layer_name [lindex $box 0]
                    if {$layer_name in $edit_layers && ![box_clear $layer_name [lrange $box 1 4] [edit_spacing $net $layer_name] [$net getName]]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    break
                }
            }
            if {!$clear} {
                continue
            }

            # Write the wire and check the rules around it
            # A zero-length piece leaves the via stack whole, so it is dropped.
            if {$s == 0} {
                set new_items [lreplace $new_items $piece_index $piece_index]
            }
            write_wire_ops $net [item_ops $new_items]
            set box [wire_box $net [expr {2 * $::units}]]
            set around [list [expr {min($ax, $bx) - 3 * $::units}] [expr {min($ay, $by) - 3 * $::units}] \
                [expr {max($ax, $bx) + 3 * $::units}] [expr {max($ay, $by) + 3 * $::units}]]
            incr tried
            set found [drc_count $around [$net getName]]
            if {$found == 0} {
                puts [format "trunk eco: %s piece (%.3f %.3f)-(%.3f %.3f) shortened from %.3f to %.3f um%s" [$net getName] \
                    [expr {$ax / 1000.0}] [expr {$ay / 1000.0}] [expr {$bx / 1000.0}] [expr {$by / 1000.0}] \
                    [expr {$length / 1000.0}] [expr {$s / 1000.0}] [expr {$riser ? " under a riser" : ""}]]
                return 1
            }
            puts "trunk eco: [$net getName] piece shortened to [expr {$s / 1000.0}] um leaves $found rule violations, tried again"
            write_wire_ops $net $old_ops
            incr ::undone
            if {$tried >= 5} {
                break
            }
        }
    }
    puts "trunk eco: no clear point for the piece of [$net getName] at ([expr {$bx / 1000.0}] [expr {$by / 1000.0}])"
    return 0
}

# Lay a narrow jog again at full width
# The router joins two parallel full-width trunk wires on one layer by a narrow jog where a
# neighbour stands too close for the full width, sometimes with a short full-width piece across.
# The jog, that piece and the router's patches on them are dropped, and the two wires are joined
# by one full-width piece across, which slides along them from the jog to the first place where
# every changed box keeps the rule's spacing. The wires lengthen or shorten to meet it, but never
# past another join. The first place whose surroundings pass the rule check is kept. Returns the
# count of jogs laid again.
proc on_segment {point item} {
    lassign $point x y
    lassign [lindex $item 4] x1 y1
    lassign [lindex $item 5] x2 y2
    expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}
}
proc slide_jogs {net points} {
    global edit_layers units
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    set old_ops [read_wire_ops [$net getWire]]
    set items [wire_items $old_ops]
    if {![llength $items]} {
        return 0
    }
    set die [[ord::get_db_block] getDieArea]
    set laid 0
    foreach layer_name {met3 met4} {

        # Find the narrow segments that the trunk report faults and their free ends
        set narrow {}
        set index 0
        foreach item $items {
            if {[lindex $item 0] eq "seg" && [lindex $item 3] eq "NULL" && [[lindex $item 1] getName] eq $layer_name &&
                ([lrange [lindex $item 4] 0 1] in $points || [lrange [lindex $item 5] 0 1] in $points)} {
                lappend narrow $index
            }
            incr index
        }
        if {![llength $narrow]} {
            continue
        }
        set degree {}
        foreach index $narrow {
            foreach end {4 5} {
                dict incr degree [lrange [lindex $items $index $end] 0 1]
            }
        }
        set ends [dict keys [dict filter $degree value 1]]
        if {[llength $ends] != 2} {
            puts "trunk eco: [$net getName] has narrow $layer_name pieces that are not one jog"
            continue
        }

        # Find the full-width wire at each end, and follow a short piece across to its wire
        set drop $narrow
        set joins {}
        set broken 0
        foreach point $ends {
            set wide {}
            foreach entry [ends_at $items {*}$point [list $layer_name]] {
                lassign $entry index end
                set item [lindex $items $index]
                if {$index in $narrow} {
                    continue
                }
                if {[lindex $item 0] eq "patch"} {
                    lappend drop $index
                } elseif {[lindex $item 0] eq "seg" && [lindex $item 3] ne "NULL"} {
                    lappend wide [list $index $end]
                } else {
                    set broken 1
                }
            }
            if {[llength $wide] != 1} {
                set broken 1
                break
            }
            lappend joins [lindex $wide 0]
        }
        if {$broken} {
            puts "trunk eco: [$net getName] jog on $layer_name has other joins at its ends"
            continue
        }

        # Drop the router's patches along the jog too
        # A patch at a bend of the jog is no end of it, and was left alone where the jog moved away.
        set index 0
        foreach item $items {
            if {[lindex $item 0] eq "patch" && [[lindex $item 1] getName] eq $layer_name && $index ni $drop} {
                foreach piece $narrow {
                    if {[on_segment [lindex $item 4] [lindex $items $piece]]} {
                        lappend drop $index
                        break
                    }
                }
            }
            incr index
        }
        proc horizontal {item} {expr {[lindex $item 4 1] == [lindex $item 5 1]}}
        lassign [lindex $joins 0] first_index first_end
        lassign [lindex $joins 1] second_index second_end
        if {[horizontal [lindex $items $first_index]] != [horizontal [lindex $items $second_index]]} {

            # The shorter wire runs across: it is dropped, and the wire at its far end is the other one
            proc seg_length {item} {
                expr {abs([lindex $item 4 0] - [lindex $item 5 0]) + abs([lindex $item 4 1] - [lindex $item 5 1])}
            }
            if {[seg_length [lindex $items $first_index]] < [seg_length [lindex $items $second_index]]} {
                lassign [list $first_index $first_end $second_index $second_end] second_index second_end first_index first_end
            }
            set across $second_index
            set across_end $second_end
            set far [lrange [lindex $items $across [expr {9 - $across_end}]] 0 1]
            set wide {}
            foreach entry [ends_at $items {*}$far [list $layer_name]] {
                lassign $entry index end
                if {$index == $across} {
                    continue
                }
                set item [lindex $items $index]
                if {[lindex $item 0] eq "patch"} {
                    lappend drop $index
                } elseif {[lindex $item 0] eq "seg" && [lindex $item 3] ne "NULL" &&
                    [horizontal $item] == [horizontal [lindex $items $first_index]]} {
                    lappend wide [list $index $end]
                } else {
                    set broken 1
                }
            }
            if {$broken || [llength $wide] != 1} {
                puts "trunk eco: [$net getName] jog on $layer_name has other joins at its ends"
                continue
            }
            lappend drop $across
            lassign [lindex $wide 0] second_index second_end
        }

        # The two wires, their far ends and the joins on them that must stay
        set along [expr {[horizontal [lindex $items $first_index]] ? 0 : 1}]
        set across_axis [expr {1 - $along}]
        set wires [list [list $first_index $first_end] [list $second_index $second_end]]
        set bounds {}
        foreach wire $wires {
            lassign $wire index end
            set item [lindex $items $index]
            set far [lindex $item [expr {9 - $end}]]
            set low [lindex $far $along]
            set high $low
            set other 0
            foreach entry $items {
                if {$other == $index || $other in $drop} {
                    incr other
                    continue
                }
                set ends_of [list [lrange [lindex $entry 4] 0 1]]
                if {[lindex $entry 0] eq "seg"} {
                    lappend ends_of [lrange [lindex $entry 5] 0 1]
                }
                foreach point $ends_of {
                    if {[on_segment $point $item] && $point ne [lrange [lindex $item $end] 0 1]} {
                        set low [expr {min($low, [lindex $point $along])}]
                        set high [expr {max($high, [lindex $point $along])}]
                    }
                }
                incr other
            }
            lappend bounds [list $far $low $high]
        }

        # Try places across both wires, nearest the jog first
        # The jog's ends may lie an odd count of grid steps apart, so the middle is taken to the
        # manufacturing grid, as is every place: a wire edge off that grid is a rule violation.
        set start [expr {([lindex [lindex $ends 0] $along] + [lindex [lindex $ends 1] $along]) / 2 / $::grid * $::grid}]
        set step [expr {round(0.17 * $units)}]
        set places {}
        for {set k 0} {$k <= 30} {incr k} {
            lappend places [expr {$start + $k * $step}]
            if {$k} {
                lappend places [expr {$start - $k * $step}]
            }
        }
        foreach end_point $ends {
            set places [linsert $places 0 [lindex $end_point $along]]
        }
        # Then every grid step between the jog's ends that the coarse steps passed over: between two
        # shapes of other nets the clear places can be a few grid steps wide.
        set end_low [expr {min([lindex [lindex $ends 0] $along], [lindex [lindex $ends 1] $along])}]
        set end_high [expr {max([lindex [lindex $ends 0] $along], [lindex [lindex $ends 1] $along])}]
        for {set place [expr {($end_low + $::grid - 1) / $::grid * $::grid}]} {$place <= $end_high} {incr place $::grid} {
            if {$place ni $places} {
                lappend places $place
            }
        }
        set half [expr {[[$rule getLayerRule [[ord::get_db_tech] findLayer $layer_name]] getWidth] / 2}]
        set spacing [edit_spacing $net $layer_name]
        set tried 0
        set done 0
        foreach place $places {
            set new_items {}
            set boxes {}
            set fits 1
            foreach wire $wires bound $bounds {
                lassign $wire index end
                lassign $bound far low high
                set item [lindex $items $index]
                set far_along [lindex $far $along]
                # The wire must still reach every join on it
                set reach_low [expr {min($far_along, $place)}]
                set reach_high [expr {max($far_along, $place)}]
                if {$low < $reach_low || $high > $reach_high || $place == $far_along} {
                    set fits 0
                    break
                }
                set near [lindex $item $end]
                lset near $along $place
                lset near 2 ""
                lset item $end $near
                lappend new_items $item
            }
            if {!$fits} {
                continue
            }
            set a [lrange [lindex $new_items 0 $first_end] 0 1]
            set b [lrange [lindex $new_items 1 $second_end] 0 1]
            set item [lindex $items $first_index]
            lappend new_items [list seg [lindex $item 1] [lindex $item 2] [lindex $item 3] [list {*}$a ""] [list {*}$b ""]]
            foreach new $new_items {
                foreach box [item_boxes $new] {
                    lassign $box name x1 y1 x2 y2
                    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax] ||
                        ![box_clear $name [list $x1 $y1 $x2 $y2] $spacing [$net getName]]} {
                        set fits 0
                    }
                }
            }
            if {!$fits} {
                continue
            }

            # Write the wire and check the rules around the jog
            set kept {}
            set index 0
            foreach item $items {
                if {$index ni $drop && $index != $first_index && $index != $second_index} {
                    lappend kept $item
                }
                incr index
            }
            write_wire_ops $net [item_ops [concat $kept $new_items]]
            set around [list [expr {min([lindex $a 0], [lindex $b 0]) - 3 * $units}] [expr {min([lindex $a 1], [lindex $b 1]) - 3 * $units}] \
                [expr {max([lindex $a 0], [lindex $b 0]) + 3 * $units}] [expr {max([lindex $a 1], [lindex $b 1]) + 3 * $units}]]
            incr tried
            set found [drc_count $around [$net getName]]
            if {$found == 0} {
                puts [format "trunk eco: %s jog on %s laid again at full width from (%.3f %.3f) to (%.3f %.3f)" [$net getName] $layer_name \
                    [expr {[lindex $a 0] / 1000.0}] [expr {[lindex $a 1] / 1000.0}] [expr {[lindex $b 0] / 1000.0}] [expr {[lindex $b 1] / 1000.0}]]
                set items [wire_items [read_wire_ops [$net getWire]]]
                incr laid
                set done 1
                break
            }
            puts "trunk eco: [$net getName] jog laid again leaves $found rule violations, tried again"
            write_wire_ops $net $old_ops
            incr ::undone
            if {$tried >= 5} {
                break
            }
        }
        if {!$done} {
            puts "trunk eco: no clear place for the jog of [$net getName] on $layer_name"
        }
    }
    return $laid
}

# Group a net's narrow pieces into jogs
# Pieces that share an end belong to one jog. A trunk that steps across by one track again and
# again has a narrow jog at each step, and each is laid again on its own. Returns the ends of each
# jog's pieces.
proc jog_groups {net points} {
    set items [wire_items [read_wire_ops [$net getWire]]]
    set pieces {}
    foreach item $items {
        if {[lindex $item 0] eq "seg" && [lindex $item 3] eq "NULL" && [[lindex $item 1] getName] in {met3 met4} &&
            ([lrange [lindex $item 4] 0 1] in $points || [lrange [lindex $item 5] 0 1] in $points)} {
            lappend pieces [list [lrange [lindex $item 4] 0 1] [lrange [lindex $item 5] 0 1]]
        }
    }
    set groups {}
    foreach piece $pieces {
        set joined [list {*}$piece]
        set rest {}
        foreach group $groups {
            if {[lindex $piece 0] in $group || [lindex $piece 1] in $group} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        set groups [list {*}$rest [lsort -unique $joined]]
    }
    if {![llength $groups]} {
        return [list $points]
    }
    return $groups
}

# Index the other nets' shapes around the trunks
index_obstacles [wire_tiles $trunk_nets] 1 {} $edit_layers

# Keep the wires as routed, to undo an edit that the rule check rejects
set routed {}
foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
        dict set routed [$net getName] [read_wire_ops [$net getWire]]
    }
}

# Apply a bad case
# A case run saves nothing and ends in an error, so that only its expected lines can pass it.
set case ""
set undone 0
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    set case $::env(CHECK_CASE)
    puts "trunk eco: applying $case"
    source $case
}

# Cut back the trunk ends at the long-life spacing
set mended [mend_trunk_paths $trunk_nets 1]
set kept 0
foreach net $trunk_nets {
    set name [$net getName]
    if {![dict exists $routed $name] || [read_wire_ops [$net getWire]] eq [dict get $routed $name]} {
        continue
    }
    set found [drc_count [wire_box $net [expr {2 * $units}]] $name]
    if {$found} {
        puts "trunk eco: the mended ends of $name leave $found rule violations, so its routed wire stays"
        write_wire_ops $net [dict get $routed $name]
        incr undone
    } else {
        incr kept
    }
}
puts "trunk eco: $mended trunk paths mended, on $kept nets kept"

# Pin boxes of a net's instance pins
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $boxes
}

# Judge a piece as the trunk report does
# The report takes a met1 or met2 piece only where the box of its wire, ends included, lies within
# the limit around one pin's box. Returns how far the piece may run from its end A for that, less
# one grid step, or the limit where the piece already lies within reach, or 0 where A lies out of
# reach of every pin.
proc piece_reach {pins item limit} {
    global grid
    lassign [lindex $item 4] ax ay aext
    lassign [lindex $item 5] bx by bext
    set half [expr {[[lindex $item 1] getWidth] / 2}]
    set aext [expr {$aext eq "" ? $half : $aext}]
    set bext [expr {$bext eq "" ? $half : $bext}]
    set box [list [expr {min($ax, $bx) - ($ax <= $bx ? $aext : $bext)}] [expr {min($ay, $by) - ($ay <= $by ? $aext : $bext)}] \
        [expr {max($ax, $bx) + ($ax >= $bx ? $aext : $bext)}] [expr {max($ay, $by) + ($ay >= $by ? $aext : $bext)}]]
    if {$ax == $bx} {
        set box [list [expr {$ax - $half}] [lindex $box 1] [expr {$ax + $half}] [lindex $box 3]]
    } else {
        set box [list [lindex $box 0] [expr {$ay - $half}] [lindex $box 2] [expr {$ay + $half}]]
    }
    lassign $box x1 y1 x2 y2
    set reach 0
    foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        if {$x1 >= $px1 - $limit && $y1 >= $py1 - $limit && $x2 <= $px2 + $limit && $y2 <= $py2 + $limit} {
            return $limit
        }
        if {$ax - $aext < $px1 - $limit || $ax + $aext > $px2 + $limit || $ay - $aext < $py1 - $limit || $ay + $aext > $py2 + $limit} {
            continue
        }
        if {$ax == $bx} {
            set edge [expr {$by > $ay ? $py2 + $limit - $ay : $ay - ($py1 - $limit)}]
        } else {
            set edge [expr {$bx > $ax ? $px2 + $limit - $ax : $ax - ($px1 - $limit)}]
        }
        set reach [expr {max($reach, $edge - $bext - $grid)}]
    }
    return $reach
}

# Shorten the long pin pieces
# A piece is long when it passes the limit, or when it ends beyond the reach of the pin from
# which its run of met1 or met2 pieces starts.
set shortened 0
set left 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set items [wire_items [read_wire_ops [$net getWire]]]
    set pins [pin_boxes $net]
    set index 0
    set pieces {}
    foreach item $items {
        if {[lindex $item 0] eq "seg" && [[lindex $item 1] getName] in {met1 met2}} {
            lassign [lindex $item 4] x1 y1
            lassign [lindex $item 5] x2 y2
            set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            set reach [expr {max([piece_reach $pins $item $piece_limit], [piece_reach $pins [list {*}[lrange $item 0 3] [lindex $item 5] [lindex $item 4]] $piece_limit])}]
            # A long piece is pulled to the limit, or nearer where the pin's reach is shorter, since
            # the report takes the piece only within that reach
            if {$length > $piece_limit} {
                lappend pieces [list $index [expr {$reach > 0 ? min($reach, $piece_limit) : $piece_limit}]]
            } elseif {$reach < $piece_limit} {
                lappend pieces [list $index $reach]
            }
        }
        incr index
    }
    # Edit from the last piece, so that a dropped item leaves the earlier indices as they are
    foreach entry [lsort -integer -decreasing -index 0 $pieces] {
        lassign $entry index limit
        if {[shorten_piece $net $index $limit]} {
            incr shortened
        } else {
            incr left
        }
    }
}
puts "trunk eco: $shortened pin pieces shortened, $left left"

# Lay the narrow jogs again
set jogs 0
dict for {net points} [trunk_faults $trunk_nets $piece_limit] {
    foreach group [jog_groups $net $points] {
        incr jogs [slide_jogs $net $group]
    }
}
puts "trunk eco: $jogs narrow jogs laid again at full width"

# Lay again the jogs too close to a macro
# The router keeps only the routing spacing to a macro's obstructions and pins, and the routing
# stage widens trunk paths judged against other nets alone, so a full-width jog can stand closer
# than the long-life spacing to a macro's corner. The macros' obstructions and pins join the
# shapes that an edit must clear, and such a jog, with the short piece across it, is taken as
# narrow and laid again as above. Where that fails the net keeps its routed wire.
proc index_macro_obstacles {tiles layers} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $layers} {
                continue
            }
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x1 y1 x2 y2
            for {set i [expr {$x1 / $::tile}]} {$i <= $x2 / $::tile} {incr i} {
                for {set j [expr {$y1 / $::tile}]} {$j <= $y2 / $::tile} {incr j} {
                    if {[dict exists $tiles $i,$j]} {
                        dict lappend ::obstacles [[$box getTechLayer] getName],$i,$j [list $x1 $y1 $x2 $y2 [$inst getName] 0 macro]
                    }
                }
            }
        }
    }
}
proc macro_clear {layer box distance} {
    lassign $box x1 y1 x2 y2
    for {set i [expr {($x1 - $distance) / $::tile}]} {$i <= ($x2 + $distance) / $::tile} {incr i} {
        for {set j [expr {($y1 - $distance) / $::tile}]} {$j <= ($y2 + $distance) / $::tile} {incr j} {
            if {![dict exists $::obstacles $layer,$i,$j]} {
                continue
            }
            foreach other [dict get $::obstacles $layer,$i,$j] {
                lassign $other o1 p1 o2 p2 owner supply kind
                if {$kind ne "macro"} {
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
index_obstacles [wire_tiles $trunk_nets] 1 {} $edit_layers
index_macro_obstacles [wire_tiles $trunk_nets] $edit_layers
set macro_jogs 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set old_ops [read_wire_ops [$net getWire]]
    set items [wire_items $old_ops]
    set points {}
    set index 0
    foreach item $items {
        if {[lindex $item 0] eq "seg" && [lindex $item 3] ne "NULL" && [[lindex $item 1] getName] in {met3 met4}} {
            foreach box [item_boxes $item] {
                set layer_name [lindex $box 0]
                if {![macro_clear $layer_name [lrange $box 1 4] [edit_spacing $net $layer_name]]} {
                    lset items $index 3 NULL
                    lappend points [lrange [lindex $item 4] 0 1] [lrange [lindex $item 5] 0 1]
                    break
                }
            }
        }
        incr index
    }
    if {![llength $points]} {
        continue
    }
    puts "trunk eco: [$net getName] has full-width pieces too close to a macro"
    write_wire_ops $net [item_ops $items]
    set laid 0
    foreach group [jog_groups $net [lsort -unique $points]] {
        incr laid [slide_jogs $net $group]
    }
    if {$laid} {
        incr macro_jogs $laid
    } else {
        write_wire_ops $net $old_ops
        puts "trunk eco: [$net getName] keeps its routed wire beside the macro"
    }
}
puts "trunk eco: $macro_jogs jogs beside a macro laid again at full width"

# Report
set faults [trunk_faults $trunk_nets $piece_limit]
puts "trunk eco: [dict size $faults] trunk nets with pieces over [expr {$piece_limit / double($units)}] um or tapers left"
if {$case ne ""} {
    error "trunk eco: case run, $undone edits undone after the rule check, nothing saved"
}
report_stage_area 5_trunks
save_backend_stage 5_trunks
