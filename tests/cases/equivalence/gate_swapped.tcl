# One gate of the command valid logic swapped

# expect: case: .* changed from sky130_fd_sc_hd__[a-z0-9]+_[0-9]+ to sky130_fd_sc_hd__
# Swap the gate nearest to the D pin of the cmd_valid register for its dual, the AND-OR gate for
# the OR-AND gate with the same pins, so that the netlist stays whole but computes another
# next state. A gate far from the register can differ only in states that are never reached.
set duals {
    nand2 nor2 nand3 nor3 nand4 nor4 and2 or2 and3 or3 and4 or4
    a21o o21a a21oi o21ai a22o o22a a22oi o22ai a31o o31a a31oi o31ai
    a32o o32a a32oi o32ai a211o o211a a211oi o211ai a221o o221a a221oi o221ai
    a2111o o2111a a2111oi o2111ai a2bb2o o2bb2a a2bb2oi o2bb2ai
}
foreach {first second} $duals {
    dict set duals $second $first
}
set register [lindex [get_fanin -to [get_ports cmd_valid] -startpoints_only -only_cells] 0]
set data_pin [get_pins [get_full_name $register]/D]
set swapped ""
for {set level 1} {$level <= 6 && $swapped eq ""} {incr level} {
    set cone [lsort [lmap cell [get_fanin -to $data_pin -only_cells -levels $level] {get_full_name $cell}]]
    foreach name $cone {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} $master -> function drive] || ![dict exists $duals $function]} {
            continue
        }
        set dual [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $duals $function]_$drive]
        if {$dual ne "NULL" && [$inst swapMaster $dual]} {
            set swapped $name
            set swapped_level $level
            break
        }
    }
}
if {$swapped eq ""} {
    error "case: no gate with a dual within six levels of [get_full_name $data_pin]"
}
puts "case: $swapped changed from $master to [$dual getName], at level $swapped_level of the register's fan-in"
