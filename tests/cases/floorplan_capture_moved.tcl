# Port 1 capture register away from its pin

# expect: check: FAIL placement: 95 of 96 port 1 data pins captured in the strip at the pin, 1 elsewhere
# Move the register that captures dout1[0] of the first codebook macro below the macro row, where
# the placer had put half of these registers before they were fixed at their pins.
set block [ord::get_db_block]
set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match *codebook* [$inst getName]] ? $inst : [continue]}
}]] 0]
set pin [$macro findITerm {dout1[0]}]
set register [lindex [lmap other [[$pin getNet] getITerms] {expr {[$other getInst] ne $macro ? [$other getInst] : [continue]}}] 0]
$register setPlacementStatus PLACED
$register setLocation [[$macro getBBox] xMin] [expr {[[$macro getBBox] yMin] - 200000}]
puts "case: [$register getName] moved below [$macro getName]"
