# Late leaf on one group of core registers

# expect: insertion: FAIL clk at ss_100C_1v60: [0-9]+ sinks above 3.50 ns
# Make the leaf driver of the first core register twenty times slower, as a far undersized leaf
# cell would be. Any change to the routed netlist would leave wires that extraction refuses, so
# the slower cell is modelled by a late derate on that one instance.
set pin [lindex [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [all_registers -rise_clock clk -edge_triggered -clock_pins]] 0]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set leaf [get_property $driver instance]
set_timing_derate -late -cell_delay 20.0 $leaf
puts "case: [get_full_name $leaf], which drives [get_full_name $pin], twenty times slower"
