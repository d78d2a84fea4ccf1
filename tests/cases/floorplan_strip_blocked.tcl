# Blocked port 1 strip

# expect: check: FAIL keep-outs: the port 1 strip above the codebook row
# Lay a soft blockage over the strip between the codebook row and the north core edge, as the
# floorplans before port 1 was in use did.
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *codebook* [$inst getName]]} {
        set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
}
create_blockage -region [list [expr {double([$core xMin]) / $units}] [expr {double($top) / $units}] \
    [expr {double([$core xMax]) / $units}] [expr {double([$core yMax]) / $units}]] -soft
puts "case: soft blockage over the port 1 strip"
