# Slow edge on a gated-clock net

# expect: clock transitions: FAIL clk at ss_100C_1v60 in mode func: [0-9]+ pins? above the clock-path limit of 0.50 ns
# Put 0.3 pF more on the net that a clock gate drives, the head of a gated-clock tree, as a far
# load moved onto it would. The sinks' insertion stays within its limit, and the sign-off
# command's transition check, which judges pins against the data limit, passes it. Any change to
# the routed netlist would leave wires that extraction refuses, so the load is set on the net.
set gate ""
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_clock_gate]} {
        set gate $cell
        break
    }
}
if {$gate eq ""} {
    error "case: no clock gate"
}
set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
set_load 0.3 $net
puts "case: 0.3 pF more on [get_full_name $net]"
