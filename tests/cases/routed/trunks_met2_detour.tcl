# Trunk net with a met2 detour

# expect: trunks: exception clknet_[^ ]+ met2 segment .* of 20.000 um is no via stack piece beside a pin
# Append a 20 um met2 segment to the first trunk net that has a full-width met3 segment, at that
# segment's start, as if the router had left the trunk layers there.
set block [ord::get_db_block]
set met2 [[$block getTech] findLayer met2]
set names [lsort [lmap net [$block getNets] {
    expr {[$net getNonDefaultRule] ne "NULL" && [string match clknet_* [$net getName]] ? [$net getName] : [continue]}
}]]
foreach name $names {
    set net [$block findNet $name]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set start {}
    set layer ""
    while {![llength $start] && [set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code == $odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
        } elseif {$code == $odb::dbWireDecoder_POINT && $layer eq "met3"} {
            set start [$decoder getPoint]
        }
    }
    if {[llength $start]} {
        break
    }
}
lassign $start x y
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $met2 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20000}]
$encoder end
puts "case: $name has a 20 um met2 segment from ([expr {$x / 1000.0}] [expr {$y / 1000.0}])"
