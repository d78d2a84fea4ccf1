# Overlapping statistics macros

# expect: macros: .*stats0.* and .*stats1.* overlap or break the halo
source flow/settings.tcl
source flow/common.tcl
load_design $flow_dir/2_pdn.odb
set block [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set first [$block findInst [lsearch -inline $macros *stats0*]]
set second [$block findInst [lsearch -inline $macros *stats1*]]
# Slide the second statistics macro halfway onto the first
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + [[$first getBBox] dx] / 2}] $y
$second setPlacementStatus FIRM
check_macros
