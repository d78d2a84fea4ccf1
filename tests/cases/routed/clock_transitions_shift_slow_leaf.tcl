# Slow edge on a leaf net of the AXI tree, in the shift mode

# expect: clock transitions: FAIL axi_clk at ss_100C_1v60 in mode shift: [0-9]+ pins? above the clock-path limit of 0.50 ns
# Put 0.5 pF more on the first leaf net of the AXI tree, as a leaf cell far too weak for its
# registers would leave it. The shift constraints hold the same clock-path limit as the functional
# ones. Any change to the routed netlist would leave wires that extraction refuses, so the load
# is set on the net.
set net [lindex [dict get [clock_networks] axi_clk leaf_timer] 0]
if {$net eq ""} {
    error "case: no leaf net of axi_clk"
}
set_load 0.5 $net
puts "case: 0.5 pF more on [get_full_name $net]"
