# Slow edge on the AXI tree's root chain

# expect: insertion: FAIL axi_clk root chain: [^ ]+ at [0-9.]+ ns, above the clock-path transition of 0.26 ns
# Put 0.3 pF more on the net that drives the AXI tree's root, as a driver far too weak for the
# root's large input would leave its edge. The chain's other nets and every sink keep their
# timing, so a check that judges only the sinks passes. Any change to the routed netlist would
# leave wires that extraction refuses, so the load is set on the net.
set net [lindex [clock_root_chain s_axi_aclk] end]
set_load 0.3 $net
puts "case: 0.3 pF more on [get_full_name $net]"
