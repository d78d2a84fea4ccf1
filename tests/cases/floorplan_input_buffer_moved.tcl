# Input buffer away from its pin

# expect: check: FAIL placement: 102 of 103 inputs feed one cell within 150 um of the pin, 1 farther
# Move the buffer of snap_q[3] 350 um into the core, as far as the placer had drawn it in the compact
# outline before far buffers were brought to their pins.
set block [ord::get_db_block]
set net [[$block findBTerm {snap_q[3]}] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + 350000}] $y
puts "case: [$buffer getName] moved 350 um east"
