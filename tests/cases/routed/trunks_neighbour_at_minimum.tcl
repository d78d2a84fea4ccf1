# Neighbour at minimum spacing beside a trunk

# expect: trunks: exception clknet_[^ ]+ met3 shape .* lies 0.300 um from case_neighbour
# Lay a minimum-width met3 wire of a new net beside the first long full-width met3 segment of a
# trunk net, at the layer's minimum spacing instead of twice that.
set block [ord::get_db_block]
set met3 [[$block getTech] findLayer met3]
set names [lsort [lmap net [$block getNets] {
    expr {[$net getNonDefaultRule] ne "NULL" && [string match clknet_* [$net getName]] ? [$net getName] : [continue]}
}]]
set found {}
foreach name $names {
    set net [$block findNet $name]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set point {}
    while {![llength $found] && [set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code == $odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set point {}
            set wide 0
        } elseif {$code == $odb::dbWireDecoder_RULE} {
            set wide 1
        } elseif {$code == $odb::dbWireDecoder_POINT} {
            set here [$decoder getPoint]
            if {$layer eq "met3" && $wide && [llength $point] && [lindex $point 1] == [lindex $here 1] &&
                abs([lindex $here 0] - [lindex $point 0]) > 10000} {
                set found [list {*}$point [lindex $here 0]]
            }
            set point $here
        }
    }
    if {[llength $found]} {
        break
    }
}
lassign $found x1 y x2
set half [expr {[[[$net getNonDefaultRule] getLayerRule $met3] getWidth] / 2}]
set offset [expr {$half + [$met3 getSpacing] + [$met3 getWidth] / 2}]
set neighbour [odb::dbNet_create $block case_neighbour]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $neighbour]
$encoder newPath $met3 ROUTED
$encoder addPoint [expr {min($x1, $x2) + 2000}] [expr {$y + $offset}]
$encoder addPoint [expr {min($x1, $x2) + 6000}] [expr {$y + $offset}]
$encoder end
puts "case: case_neighbour laid 0.3 um beside $name at y [expr {($y + $offset) / 1000.0}]"
