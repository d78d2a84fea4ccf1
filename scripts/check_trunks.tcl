# Clock trunk report

source flow/settings.tcl
source flow/common.tcl
set design $::env(CHECK_DESIGN)
set report [open $::env(CHECK_REPORT) w]
load_design $design
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
puts "trunks: reading $design"

# Apply a bad case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "trunks: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Trunk layers at twice the minimum width and spacing
set trunk_layers {met3 met4}
set pin_piece_layers {met1 met2}
set pin_piece_length [expr {1.0 * $units}]
foreach name $trunk_layers {
    set layer [[$block getTech] findLayer $name]
    dict set wanted_width $name [expr {2 * [$layer getWidth]}]
    dict set wanted_spacing $name [expr {2 * [$layer getSpacing]}]
    puts [format "trunks: %s needs width %.3f um and spacing %.3f um" $name \
        [expr {double([dict get $wanted_width $name]) / $units}] [expr {double([dict get $wanted_spacing $name]) / $units}]]
}
set reach [tcl::mathfunc::max {*}[dict values $wanted_spacing]]

# Count and print an exception
set exceptions 0
proc exception {text} {
    incr ::exceptions
    puts $::report "  EXCEPTION $text"
    if {$::exceptions <= 100} {
        puts "trunks: exception $text"
    }
}
proc um {value} {
    format %.3f [expr {double($value) / $::units}]
}

# Find the nets above the leaf buffers
# The walk starts at each clock's source port and passes buffers, inverters and clock gates.
# A net that reaches a register or macro clock pin is a leaf net.
set trunk_clock {}
foreach clock [all_clocks] {
    set front [get_nets -of_objects [get_property $clock sources]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set leaf 0
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set inst [get_property $pin instance]
                if {[get_property $pin is_register_clock]} {
                    set leaf 1
                } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter] || [get_property $inst is_clock_gate]} {
                    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                        set output_net [get_nets -quiet -of_objects $output]
                        if {$output_net ne "NULL" && [llength $output_net]} {
                            lappend next $output_net
                        }
                    }
                } else {
                    puts "trunks: [get_name $clock] reaches [get_full_name $pin], which is neither a tree cell nor a clock pin"
                }
            }
            if {!$leaf} {
                dict set trunk_clock [[sta::sta_to_db_net $net] getName] [get_name $clock]
            }
        }
        set front $next
    }
}
if {[dict size $trunk_clock] == 0} {
    error "trunks: no clock net above the leaf buffers found"
}
puts "trunks: [dict size $trunk_clock] nets above the leaf buffers"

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

# Distance between two boxes
proc gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
    set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
    expr {hypot($dx, $dy)}
}

# Boxes of a wire shape as layer and corners, with a via split into its layers
proc shape_boxes {shape} {
    if {![$shape isVia]} {
        return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Wire decoding and box cutting
source scripts/trunk_shapes.tcl

# List the segments of each trunk net and check their layers and widths
# A narrow piece on a trunk layer that lies wholly within the net's own via pads and full-width
# segments adds no metal of its own, so it is listed as covered and not counted.
set trunk_shapes {}
foreach name [lsort -dictionary [dict keys $trunk_clock]] {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    puts $report "net $name clock [dict get $trunk_clock $name] rule $rule_name"
    if {$rule eq "NULL"} {
        exception "$name carries no non-default rule"
    } else {
        foreach layer_name $trunk_layers {
            set layer_rule [$rule getLayerRule [[$block getTech] findLayer $layer_name]]
            if {$layer_rule eq "NULL" || [$layer_rule getWidth] < [dict get $wanted_width $layer_name] ||
                [$layer_rule getSpacing] < [dict get $wanted_spacing $layer_name]} {
                exception "$name rule $rule_name is below twice the minimum on $layer_name"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        exception "$name is not routed"
        continue
    }
    set pins [pin_boxes $net]
    lassign [decode $wire] segments vias

    # Gather the metal that a narrow piece may lie within
    set covers {}
    foreach via $vias {
        lassign $via via_name x y boxes
        puts $report "  via $via_name at ([um $x] [um $y])"
        foreach entry $boxes {
            dict lappend covers {*}$entry
        }
    }
    foreach segment $segments {
        lassign $segment layer_name width x1 y1 x2 y2 box
        if {$layer_name in $trunk_layers && $width >= [dict get $wanted_width $layer_name]} {
            dict lappend covers $layer_name $box
            lappend trunk_shapes [list $name $layer_name {*}$box]
        }
    }

    # Judge each segment
    foreach segment $segments {
        lassign $segment layer_name width x1 y1 x2 y2 box
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        set where "([um $x1] [um $y1])-([um $x2] [um $y2])"
        set line "  $layer_name width [um $width] length [um $length] $where"
        if {$layer_name in $trunk_layers} {
            if {$width >= [dict get $wanted_width $layer_name]} {
                puts $report $line
            } elseif {[dict exists $covers $layer_name] && [covered $box [dict get $covers $layer_name]]} {
                puts $report "$line covered"
            } else {
                puts $report $line
                exception "$name $layer_name segment $where is [um $width] um wide"
            }
        } elseif {$layer_name in $pin_piece_layers} {
            puts $report $line
            set beside 0
            lassign $box bx1 by1 bx2 by2
            foreach pin $pins {
                lassign $pin px1 py1 px2 py2
                if {$bx1 >= $px1 - $pin_piece_length && $by1 >= $py1 - $pin_piece_length &&
                    $bx2 <= $px2 + $pin_piece_length && $by2 <= $py2 + $pin_piece_length} {
                    set beside 1
                    break
                }
            }
            if {$length > $pin_piece_length || !$beside} {
                exception "$name $layer_name segment $where of [um $length] um is no via stack piece beside a pin"
            }
        } else {
            puts $report $line
            exception "$name segment $where on $layer_name"
        }
    }
}

# Index the trunk shapes by tile
set tile [expr {20 * $units}]
proc tiles {x1 y1 x2 y2} {
    set keys {}
    for {set i [expr {int(floor(double($x1 - $::reach) / $::tile))}]} {$i <= int(floor(double($x2 + $::reach) / $::tile))} {incr i} {
        for {set j [expr {int(floor(double($y1 - $::reach) / $::tile))}]} {$j <= int(floor(double($y2 + $::reach) / $::tile))} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}
set near {}
set index 0
foreach entry $trunk_shapes {
    lassign $entry name layer x1 y1 x2 y2
    foreach key [tiles $x1 $y1 $x2 $y2] {
        dict lappend near $layer,$key $index
    }
    incr index
}
puts "trunks: [llength $trunk_shapes] trunk shapes on $trunk_layers"

# Check a neighbour shape against the trunk shapes around it
set flagged {}
proc neighbour {owner layer x1 y1 x2 y2} {
    set checked {}
    foreach key [tiles $x1 $y1 $x2 $y2] {
        if {![dict exists $::near $layer,$key]} {
            continue
        }
        foreach index [dict get $::near $layer,$key] {
            if {[dict exists $checked $index]} {
                continue
            }
            dict set checked $index 1
            lassign [lindex $::trunk_shapes $index] name - tx1 ty1 tx2 ty2
            if {$name eq $owner} {
                continue
            }
            set distance [gap [list $tx1 $ty1 $tx2 $ty2] [list $x1 $y1 $x2 $y2]]
            if {$distance < [dict get $::wanted_spacing $layer]} {
                set key "$name $owner $layer [um $x1] [um $y1]"
                if {![dict exists $::flagged $key]} {
                    dict set ::flagged $key 1
                    puts $::report "net $name"
                    exception [format "%s %s shape (%s %s %s %s) lies %s um from %s (%s %s %s %s)" $name $layer \
                        [um $tx1] [um $ty1] [um $tx2] [um $ty2] [um $distance] $owner [um $x1] [um $y1] [um $x2] [um $y2]]
                }
            }
        }
    }
}

# Check the spacing to every other net's wires
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set count 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set owner [$net getName]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            foreach box [shape_boxes $shape] {
                if {[lindex $box 0] in $trunk_layers} {
                    neighbour $owner {*}$box
                    incr count
                }
            }
        }
    }

    # Check the supplies
    foreach swire [$net getSWires] {
        set owner [$net getName]
        foreach box [$swire getWires] {
            set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach part $boxes {
                set layer [[$part getTechLayer] getName]
                if {$layer in $trunk_layers} {
                    neighbour $owner $layer [$part xMin] [$part yMin] [$part xMax] [$part yMax]
                    incr count
                }
            }
        }
    }
}

# Check the ports of other nets
foreach bterm [$block getBTerms] {
    set owner [[$bterm getNet] getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $trunk_layers} {
                neighbour $owner $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr count
            }
        }
    }
}

# Check the pins and obstructions inside cells and macros
set master_shapes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_shapes $master_name]} {
        set found {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
                lappend found [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
                        lappend found [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        dict set master_shapes $master_name $found
    }
    if {![llength [dict get $master_shapes $master_name]]} {
        continue
    }
    set transform [$inst getTransform]
    foreach entry [dict get $master_shapes $master_name] {
        lassign $entry pin layer x1 y1 x2 y2
        set rect [odb::Rect $x1 $y1 $x2 $y2]
        $transform apply $rect
        set owner "[$inst getName]/$pin"
        if {$pin ne "obstruction"} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set owner [[$iterm getNet] getName]
            }
        }
        neighbour $owner $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        incr count
    }
}

# Check the placement blockages of the routing layers
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $trunk_layers} {
        neighbour obstruction $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
    }
}
puts "trunks: $count shapes of other nets, supplies and obstructions on $trunk_layers compared"

# Verdict
close $report
puts "trunks: report in $::env(CHECK_REPORT)"
if {$exceptions} {
    error "trunks: $exceptions exceptions"
}
puts "trunks: [dict size $trunk_clock] trunk nets, no exception"
