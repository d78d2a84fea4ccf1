# Misspelled snapshot port

source constraints/flow.sdc
set_input_delay {*}[at_mean_arrival clk] -max 5.9 [get_ports snap_vaild]
