# Trunk ECO with a wire across a narrow jog that its shape index lacks

# expect: trunk eco: laid a met3 blocker across the jog of [^ ]+
# expect: trunk eco: [^ ]+ jog laid again leaves [1-9][0-9]* rule violations, tried again
# expect: trunk eco: no clear place for the jog of
# expect: trunk eco: case run, [1-9][0-9]* edits undone after the rule check
# Lay a met3 wire of a new net across the first narrow met3 trunk piece that the report faults,
# after the shapes are indexed, so that every place where the full-width piece could go passes
# the spacing screen and meets the wire. The router's rule check must undo each such edit.
set blocked 0
dict for {net points} [trunk_faults $trunk_nets $piece_limit] {
    foreach item [wire_items [read_wire_ops [$net getWire]]] {
        if {[lindex $item 0] ne "seg" || [lindex $item 3] ne "NULL" || [[lindex $item 1] getName] ne "met3"} {
            continue
        }
        lassign [lindex $item 4] x1 y1
        lassign [lindex $item 5] x2 y2
        if {[list $x1 $y1] ni $points && [list $x2 $y2] ni $points} {
            continue
        }
        set blocker [odb::dbNet_create $block eco_case_blocker]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $blocker]
        $encoder newPath [$tech findLayer met3] ROUTED
        set y [expr {($y1 + $y2) / 2}]
        $encoder addPoint [expr {min($x1, $x2) - 8 * $units}] $y
        $encoder addPoint [expr {max($x1, $x2) + 8 * $units}] $y
        $encoder end
        puts "trunk eco: laid a met3 blocker across the jog of [$net getName]"
        set blocked 1
        break
    }
    if {$blocked} {
        break
    }
}
if {!$blocked} {
    puts "trunk eco: no narrow met3 jog to block"
}
