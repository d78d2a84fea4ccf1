# Late clock at one SRAM clock pin

# expect: insertion: FAIL clk at ss_100C_1v60: 1 sinks above 3.50 ns, latest [0-9.]+ ns at [^ ]+\.macro/clk[01]
# Make the clock driver of one SRAM clock pin twenty times slower, as a far undersized cell would
# be. The driver taken is the first whose net has that macro pin as its only load, so that the
# macro pin alone goes late and a check that leaves out the macro pins passes. Any change to the
# routed netlist would leave wires that extraction refuses, so the slower cell is modelled by a
# late derate on that one instance.
set target ""
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [clock_sinks clk]] {
    if {![is_memory_pin $pin]} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
        set target $pin
        break
    }
}
if {$target eq ""} {
    error "case: no SRAM clock pin has a driver of its own"
}
set driver [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"]
set cell [get_property $driver instance]
set_timing_derate -late -cell_delay 20.0 $cell
puts "case: [get_full_name $cell], which drives [get_full_name $target] alone, twenty times slower"
