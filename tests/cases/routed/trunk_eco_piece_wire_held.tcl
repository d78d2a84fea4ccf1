# Trunk ECO with a pin piece whose wire across cannot move toward the pin

# expect: trunk eco: laid a met3 wire beside the wire across from the piece of [^ ]+
# expect: trunk eco: [^ ]+ wire across at \([0-9. ]+\) cannot move, so a riser joins it to the pulled via
# expect: trunk eco: [^ ]+ piece \([0-9. ]+\)-\([0-9. ]+\) shortened from [0-9.]+ to [0-9.]+ um under a riser
# expect: trunk eco: 1 pin pieces shortened, 0 left
# expect: trunk eco: case run, [0-9]+ edits undone after the rule check
# A clock buffer's input pin can stand so close to its own output stack that the full-width met3
# wire across the top of the input's met2 piece cannot move toward the pin. This case builds that
# form on any layout: it takes the longest met2 pin piece of a trunk net whose via up meets a
# full-width met3 wire across it, at least 8 um long, whose far end has no join that would hold it.
# It lays a met3 wire of a new net beside the far half of that wire, on the pin's side, at exactly
# the long-life spacing, and indexes it, so that the wire across cannot move by one grid step while
# a riser at the via stays clear of it. The stage then runs on that net alone, with the piece limit
# one grid step below the piece's length where the piece keeps the report's limit.
set units [$tech getDbUnitsPerMicron]
set best {}
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set items [wire_items [read_wire_ops [$net getWire]]]
    set ups {}
    foreach item $items {
        if {[lindex $item 0] eq "via" && [[[lindex $item 5] getBottomLayer] getName] eq "met2" &&
            [[[lindex $item 5] getTopLayer] getName] eq "met3"} {
            lappend ups [lrange [lindex $item 4] 0 1]
        }
    }
    set index 0
    foreach item $items {
        incr index
        if {[lindex $item 0] ne "seg" || [[lindex $item 1] getName] ne "met2"} {
            continue
        }
        lassign [lindex $item 4] ax ay
        lassign [lindex $item 5] bx by
        if {[list $bx $by] ni $ups} {
            lassign [list $ax $ay $bx $by] bx by ax ay
        }
        if {[list $bx $by] ni $ups || [list $ax $ay] in $ups} {
            continue
        }
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        set vertical [expr {$ax == $bx}]
        foreach across $items {
            if {[lindex $across 0] ne "seg" || [[lindex $across 1] getName] ne "met3" || [lindex $across 3] eq "NULL"} {
                continue
            }
            foreach end {4 5} {
                if {[lrange [lindex $across $end] 0 1] ne [list $bx $by]} {
                    continue
                }
                lassign [lindex $across [expr {9 - $end}]] cx cy
                if {($vertical ? $cy != $by : $cx != $bx) || abs($cx - $bx) + abs($cy - $by) < 8 * $units} {
                    continue
                }
                # The far end may carry vias and met4 wires along the pull, and nothing else
                set held 0
                foreach other $items {
                    if {$other eq $across || [lindex $other 0] ne "seg" || [[lindex $other 1] getName] ni {met3 met4}} {
                        continue
                    }
                    foreach point [list [lrange [lindex $other 4] 0 1] [lrange [lindex $other 5] 0 1]] {
                        if {$point ne [list $cx $cy]} {
                            continue
                        }
                        set x_same [expr {[lindex $other 4 0] == [lindex $other 5 0]}]
                        if {[[lindex $other 1] getName] eq "met3" || $x_same != $vertical} {
                            set held 1
                        }
                    }
                }
                if {!$held && (![llength $best] || $length > [lindex $best 1])} {
                    set best [list $net $length $ax $ay $bx $by $cx $cy $across]
                }
            }
        }
    }
}
if {![llength $best]} {
    error "trunk eco: no met2 pin piece under a long met3 wire across to hold"
}
lassign $best net length ax ay bx by cx cy across
set trunk_nets [list $net]
if {$length <= $piece_limit} {
    set piece_limit [expr {$length - $grid}]
    puts [format "trunk eco: piece limit lowered to %.3f um, below the piece's length" [expr {$piece_limit / double($units)}]]
}

# The new wire: on the pin's side of the wire across, from its middle to its far end
set vertical [expr {$ax == $bx}]
set layer [$tech findLayer met3]
set half [expr {[[[$net getNonDefaultRule] getLayerRule $layer] getWidth] / 2}]
set spacing [edit_spacing $net met3]
set own_half [expr {[$layer getWidth] / 2}]
set offset [expr {$half + $spacing + $own_half}]
set held [odb::dbNet_create $block eco_case_held]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $held]
$encoder newPath $layer ROUTED
if {$vertical} {
    set y [expr {$by + ($ay > $by ? $offset : -$offset)}]
    $encoder addPoint [expr {($bx + $cx) / 2 / $grid * $grid}] $y
    $encoder addPoint $cx $y
} else {
    set x [expr {$bx + ($ax > $bx ? $offset : -$offset)}]
    $encoder addPoint $x [expr {($by + $cy) / 2 / $grid * $grid}]
    $encoder addPoint $x $cy
}
$encoder end
puts "trunk eco: laid a met3 wire beside the wire across from the piece of [$net getName]"
index_obstacles [wire_tiles $trunk_nets] 1 {} $edit_layers
