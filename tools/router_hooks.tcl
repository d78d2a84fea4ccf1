# Layout tool hooks

# Hold nets to a layer range in detailed routing
# The global router keeps the clock trunks on their layers, but the detailed router takes met1
# and met2 near the pins unless each net is held to its own range.
proc keep_to_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Open a trial and take it back
# The clock tree stage measures each build of the trees and takes it back, wires and all.
proc begin_layout_trial {} {
    begin_trial
}

proc undo_layout_trial {} {
    end_trial -undo
}

# Let the estimates foretell extraction with a rules file, and go back to plain estimates
# The rules take effect only under the forecast model, which is the default until plain estimates
# are chosen, so the model is set again each time.
proc estimate_with_rules {rules} {
    set_estimate_model forecast
    set_extraction_rules_file $rules
}

proc estimate_without_rules {} {
    set_estimate_model openroad
}

# Route some nets first
# The nets are routed first, give way last, and keep to their guides' layers. Without timing the
# router also keeps them apart from their neighbours.
proc first_nets_options {nets} {
    list -first_nets [lmap net $nets {$net getName}] -no_timing
}

# Time the inputs of a gate one at a time
# The router's timer otherwise switches the inputs of a gate that share one net together, which
# slowed the edge of an a222oi_1 on the AXI read path by 32 ps and its path by 11 ps against
# sign-off.
proc time_gate_inputs_apart {} {
    set_joint_inputs 0
}

# Repair setup by sizing and pin swaps alone
# The full setup repair also rebuffers and rebuilds logic on nets that already meet the margin:
# on the placed tree of release 1.1 it added 3,688 buffers after sizing alone had met it.
proc repair_setup_by_sizing {margin} {
    repair_timing -setup -setup_margin $margin -sequence {size swap}
}
