# Beam-search processor, layout constraints

# Functional constraints
source constraints/func.sdc

# Free scan controls
# Placement and repair see the scan enable's tree and the shift paths only while scan_en and
# scan_mode are free, so they carry input budgets here instead of a case value. scan_mode stays
# fixed in every mode and gets a short budget, because with the full one its path through the
# scan output gates was too short for hold and too long for setup at once.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival clk] -max 5.9 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 2.0 [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_en scan_mode}]

# Clock edges for the tree builder
# Sign-off holds register clock pins to 0.15 ns at the typical corner, where edges are about 1.7
# times as fast as at the slow corner that the tree is built for. The library limit of 0.5 ns let
# leaf drivers reach 0.29 ns here, so the tree aims at 0.26 ns.
set_max_transition -clock_path 0.26 [all_clocks]
