# Trunk ECO with a wire that its shape index lacks

# expect: trunk eco: laid a met3 blocker along the piece of [^ ]+
# expect: trunk eco: [^ ]+ piece shortened to [0-9.]+ um leaves [1-9][0-9]* rule violations, tried again
# expect: trunk eco: no clear point for the piece of
# expect: trunk eco: case run, [1-9][0-9]* edits undone after the rule check
# Lay a met3 wire of a new net along the first pin piece that is longer than the report allows,
# after the shapes are indexed, so that every point where the via up to met3 could go passes the
# spacing screen and meets the wire. The router's rule check must undo each such edit.
# A layout whose met1 and met2 pieces all keep the report's limit has no such piece, so there the
# case lowers the stage's limit to one grid step below its longest met1 or met2 piece, which then
# counts as long, and the stage shortens that piece alone (and any of the same length).
set longest 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    foreach item [wire_items [read_wire_ops [$net getWire]]] {
        if {[lindex $item 0] ne "seg" || [[lindex $item 1] getName] ni {met1 met2}} {
            continue
        }
        lassign [lindex $item 4] x1 y1
        lassign [lindex $item 5] x2 y2
        set longest [expr {max($longest, abs($x2 - $x1) + abs($y2 - $y1))}]
    }
}
if {$longest <= $piece_limit} {
    if {$longest <= $grid} {
        error "trunk eco: no met1 or met2 piece on a trunk net to block"
    }
    set piece_limit [expr {$longest - $grid}]
    puts [format "trunk eco: piece limit lowered to %.3f um, below the longest met1 or met2 piece" \
        [expr {$piece_limit / double($units)}]]
}
set blocked 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    foreach item [wire_items [read_wire_ops [$net getWire]]] {
        if {[lindex $item 0] ne "seg" || [[lindex $item 1] getName] ni {met1 met2}} {
            continue
        }
        lassign [lindex $item 4] x1 y1
        lassign [lindex $item 5] x2 y2
        if {abs($x2 - $x1) + abs($y2 - $y1) <= $piece_limit} {
            continue
        }
        set blocker [odb::dbNet_create $block eco_case_blocker]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $blocker]
        $encoder newPath [$tech findLayer met3] ROUTED
        if {$x1 == $x2} {
            $encoder addPoint $x1 [expr {min($y1, $y2) - $units}]
            $encoder addPoint $x1 [expr {max($y1, $y2) + $units}]
        } else {
            $encoder addPoint [expr {min($x1, $x2) - $units}] $y1
            $encoder addPoint [expr {max($x1, $x2) + $units}] $y1
        }
        $encoder end
        puts "trunk eco: laid a met3 blocker along the piece of [$net getName]"
        set blocked 1
        break
    }
    if {$blocked} {
        break
    }
}
