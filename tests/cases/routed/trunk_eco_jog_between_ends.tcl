# Trunk ECO with a narrow jog that can be laid again only between its ends

# expect: trunk eco: made a narrow jog of [^ ]+ with ends 3.005 um apart
# expect: trunk eco: indexed two shapes beside the ends of the jog of [^ ]+
# expect: trunk eco: [^ ]+ jog on met3 laid again at full width
# expect: trunk eco: 1 narrow jogs laid again at full width
# expect: trunk eco: 0 trunk nets with pieces over [0-9.]+ um or tapers left
# expect: trunk eco: case run, [0-9]+ edits undone after the rule check
# The router steps a trunk across by a track with a narrow jog between two parallel full-width
# wires, whose ends can lie an odd count of manufacturing grid steps apart along the wires. This
# case builds that form on any layout. It takes the first trunk net without faults that steps
# across on met3 by a short full-width piece between two full-width wires leaving it in opposite
# directions, the second of them free of joins over its first 4 um. It makes that piece narrow and
# moves the second wire's end 3.005 um (601 grid steps) away along a new narrow piece, as routed. It then
# indexes two shapes that the layout lacks, one beside each end of the jog, beyond the other wire,
# so that the full-width piece across cannot stand at either end but can stand 0.85 um or more
# from both. The stage then runs on that net alone and must lay the jog again between the ends.
set units [$tech getDbUnitsPerMicron]
set gap [expr {601 * $grid}]
set faults [trunk_faults $trunk_nets $piece_limit]
set chosen {}
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL" || ([dict exists $faults $net] && [llength [dict get $faults $net]])} {
        continue
    }
    set items [wire_items [read_wire_ops [$net getWire]]]
    set index -1
    foreach across $items {
        incr index
        if {[lindex $across 0] ne "seg" || [[lindex $across 1] getName] ne "met3" || [lindex $across 3] eq "NULL"} {
            continue
        }
        lassign [lindex $across 4] x1 y1
        lassign [lindex $across 5] x2 y2
        if {$x1 != $x2 || $y1 == $y2 || abs($y2 - $y1) > 1.5 * $units} {
            continue
        }
        # Each end joins the piece to one horizontal full-width wire and nothing else but patches
        set wires {}
        foreach point [list [list $x1 $y1] [list $x2 $y2]] {
            set found {}
            foreach entry [ends_at $items {*}$point {met2 met3 met4}] {
                lassign $entry other end
                set item [lindex $items $other]
                if {$other == $index || [lindex $item 0] eq "patch"} {
                    continue
                }
                if {[lindex $item 0] eq "seg" && [[lindex $item 1] getName] eq "met3" && [lindex $item 3] ne "NULL" &&
                    [lindex $item 4 1] == [lindex $item 5 1]} {
                    lappend found [list $other $end]
                } else {
                    lappend found none
                }
            }
            lappend wires $found
        }
        if {[llength [lindex $wires 0]] != 1 || [llength [lindex $wires 1]] != 1 || "none" in [concat {*}$wires]} {
            continue
        }
        lassign [lindex $wires 0 0] first first_end
        lassign [lindex $wires 1 0] second second_end
        set first_far [lindex $items $first [expr {9 - $first_end}] 0]
        set second_far [lindex $items $second [expr {9 - $second_end}] 0]
        set direction [expr {$second_far > $x1 ? 1 : -1}]
        if {($first_far - $x1) * $direction >= 0 || ($second_far - $x1) * $direction < $gap + $units} {
            continue
        }
        # No join on the second wire within its first 4 um
        set joined 0
        set y [lindex $items $second $second_end 1]
        set other -1
        foreach item $items {
            incr other
            if {$other == $second || $other == $index} {
                continue
            }
            foreach key {4 5} {
                if {$key == 5 && [lindex $item 0] ne "seg"} {
                    continue
                }
                lassign [lindex $item $key] px py
                if {$py == $y && ($px - $x1) * $direction >= 0 && ($px - $x1) * $direction <= $gap + $units && [list $px $py] ne [list $x2 $y2]} {
                    set joined 1
                }
            }
        }
        if {!$joined} {
            set chosen [list $net $items $index $second $second_end $direction]
            break
        }
    }
    if {[llength $chosen]} {
        break
    }
}
if {![llength $chosen]} {
    error "trunk eco: no full-width step across on met3 to make a jog of"
}
lassign $chosen net items index second second_end direction
set trunk_nets [list $net]

# Make the jog: the piece across narrow, and a narrow piece along to the second wire's new end
lassign [lindex $items $index 4] x1 y1
lassign [lindex $items $index 5] x2 y2
set near [lindex $items $second $second_end]
set corner [list [lindex $near 0] [lindex $near 1]]
set moved [list [expr {[lindex $near 0] + $direction * $gap}] [lindex $near 1]]
lset items $index 3 NULL
lset items $second $second_end [list {*}$moved ""]
lappend items [list seg [lindex $items $index 1] [lindex $items $index 2] NULL [list {*}$corner ""] [list {*}$moved ""]]
write_wire_ops $net [item_ops $items]
dict set routed [$net getName] [read_wire_ops [$net getWire]]
puts [format "trunk eco: made a narrow jog of %s with ends %.3f um apart" [$net getName] [expr {$gap / double($units)}]]

# The jog's ends and axes
set along 0
set across_axis 1
set start [expr {[lindex $corner 1] == $y1 ? [list $x2 $y2] : [list $x1 $y1]}]
set ends [lsort -integer -index 0 [list $start $moved]]
set layer_name met3

# Each shape stands across the piece at one end, a little less than the spacing beyond the piece's
# far edge, and the spacing or more beyond the near wire.
set half [expr {[[[$net getNonDefaultRule] getLayerRule [$tech findLayer $layer_name]] getWidth] / 2}]
set spacing [edit_spacing $net $layer_name]
set depth [expr {60 * $grid}]
foreach near $ends far [lreverse $ends] {
    set u [lindex $near $along]
    set c [lindex $near $across_axis]
    set other [lindex $far $across_axis]
    set side [expr {$other > $c ? 1 : -1}]
    set c1 [expr {$other + $side * ($half + $spacing - 10 * $grid)}]
    if {abs($c1 - $c) < $half + $spacing} {
        error "trunk eco: the jog of [$net getName] steps too little across for the shapes"
    }
    set c2 [expr {$c1 + $side * $depth}]
    set box [expr {$along == 0 ? [list [expr {$u - $half}] [expr {min($c1, $c2)}] [expr {$u + $half}] [expr {max($c1, $c2)}]] :
        [list [expr {min($c1, $c2)}] [expr {$u - $half}] [expr {max($c1, $c2)}] [expr {$u + $half}]]}]
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
        for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
            dict lappend obstacles $layer_name,$i,$j [list $x1 $y1 $x2 $y2 eco_case_shape 0]
        }
    }
}
puts "trunk eco: indexed two shapes beside the ends of the jog of [$net getName]"
