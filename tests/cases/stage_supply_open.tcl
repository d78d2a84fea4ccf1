# Open macro supply pin

# expect: supplies: .*codebook0.*/vccd1 is not on VDD
source flow/settings.tcl
source flow/common.tcl
load_design $flow_dir/2_pdn.odb
set block [ord::get_db_block]
set macro [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] *codebook0*]
# Cut the first codebook macro's power pin from its net
[[$block findInst $macro] findITerm vccd1] disconnect
check_supplies
