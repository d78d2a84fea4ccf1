# Read port chip select with an asynchronous reset

# expect: check: FAIL .*/csb1 from
# Give the register that drives the first codebook macro's read port select an asynchronous reset
# from the core reset pin, as a netlist change that the check must catch.
source flow/scan.tcl
set macro [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match *codebook* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set select [get_pins $macro/csb1]
set register [lindex [get_fanin -to $select -startpoints_only -only_cells] 0]
set inst [[ord::get_db_block] findInst [get_full_name $register]]
set master [[$inst getMaster] getName]
regsub {__dfxtp_} $master {__dfrtp_} reset_master
set replaced [replace_master $inst [[ord::get_db] findMaster $reset_master]]
[$replaced findITerm RESET_B] connect [[[ord::get_db_block] findBTerm rst_n] getNet]
puts "case: [$replaced getName] now $reset_master with RESET_B on rst_n"
