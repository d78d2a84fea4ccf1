# Turned queue and a stray snapshot pin

# expect: check: FAIL macros: .*queue0.* (R0|MX), east column
# expect: check: FAIL pins: every port on its interface's edge
# Turn u_queue0 the other way, R0 in the base outline and MX in the compact one, which faces its
# port into the blocked channel or the codebook row, and move snap_valid from the west edge to the
# east edge.
set queue [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match *queue0* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set inst [[ord::get_db_block] findInst $queue]
set x1 [[$inst getBBox] xMin]
set y1 [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
set turned [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
$inst setOrient $turned
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $x1 - [[$inst getBBox] xMin]}] [expr {$y + $y1 - [[$inst getBBox] yMin]}]
$inst setPlacementStatus FIRM
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name snap_valid -layer met3 -location [list [expr {[$die xMax] / 1000.0}] 300] -force_to_die_boundary
puts "case: $queue turned $turned, snap_valid on the east edge"
