# Trunk wire shapes

# Cut one box out of another
proc cut {box cutter} {
    lassign $box x1 y1 x2 y2
    lassign $cutter c1 d1 c2 d2
    if {$c1 >= $x2 || $c2 <= $x1 || $d1 >= $y2 || $d2 <= $y1} {
        return [list $box]
    }
    set pieces {}
    if {$c1 > $x1} {
        lappend pieces [list $x1 $y1 $c1 $y2]
    }
    if {$c2 < $x2} {
        lappend pieces [list $c2 $y1 $x2 $y2]
    }
    set middle_x1 [expr {max($x1, $c1)}]
    set middle_x2 [expr {min($x2, $c2)}]
    if {$d1 > $y1} {
        lappend pieces [list $middle_x1 $y1 $middle_x2 $d1]
    }
    if {$d2 < $y2} {
        lappend pieces [list $middle_x1 $d2 $middle_x2 $y2]
    }
    return $pieces
}

# Tell whether a box lies wholly within others
proc covered {box covers} {
    set left [list $box]
    foreach cover $covers {
        set next {}
        foreach piece $left {
            lappend next {*}[cut $piece $cover]
        }
        set left $next
        if {![llength $left]} {
            return 1
        }
    }
    return 0
}

# Decode a wire into segments and vias
# A segment is {layer width x1 y1 x2 y2 box}, its box extended at each end by half its width
# or by the extension that the wire gives. A via is {name x y boxes}, with {layer box} boxes.
proc decode {wire} {
    set segments {}
    set vias {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set point {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set point {}
        } elseif {$code == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign $point x y
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
            }
            lappend vias [list [$via getName] $x $y $boxes]
            set layer [$decoder getLayer]
            set width [$layer getWidth]
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint_ext] x y extension
            if {$code == $odb::dbWireDecoder_POINT} {
                set extension [expr {$width / 2}]
            }
            set here [list $x $y $extension]
            if {[llength $point] && [lrange $here 0 1] ne [lrange $point 0 1]} {
                lassign $point x1 y1 extension1
                set half [expr {$width / 2}]
                if {$y1 == $y} {
                    set box [list [expr {min($x1, $x) - ($x1 < $x ? $extension1 : $extension)}] [expr {$y - $half}] \
                        [expr {max($x1, $x) + ($x1 < $x ? $extension : $extension1)}] [expr {$y + $half}]]
                } else {
                    set box [list [expr {$x - $half}] [expr {min($y1, $y) - ($y1 < $y ? $extension1 : $extension)}] \
                        [expr {$x + $half}] [expr {max($y1, $y) + ($y1 < $y ? $extension : $extension1)}]]
                }
                lappend segments [list [$layer getName] $width $x1 $y1 $x $y $box]
            }
            set point $here
        }
    }
    list $segments $vias
}
