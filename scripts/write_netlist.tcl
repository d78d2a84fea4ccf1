# Placed netlist

source flow/settings.tcl
source flow/common.tcl
load_design $flow_dir/3_place.odb
set block [ord::get_db_block]

# Apply a bad case
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "netlist: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Write the placed netlist
set placed $::env(PLACED_NETLIST)
file mkdir [file dirname $placed]
write_verilog $placed
puts "netlist: wrote $placed"

# Write a copy without the dropped outputs
# The RTL ties the scan outputs low and the stitched chains drive them, so the comparison
# leaves them out of both designs. Their buffers stay and drive nothing in the copy.
set compared $::env(COMPARED_NETLIST)
set dropped 0
foreach port $::env(DROPPED_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            odb::dbBTerm_destroy $bterm
            incr dropped
        }
    }
}
if {$dropped == 0} {
    error "netlist: no port named $::env(DROPPED_PORTS)"
}
file mkdir [file dirname $compared]
write_verilog $compared
puts "netlist: wrote $compared without $dropped port bits of $::env(DROPPED_PORTS)"
