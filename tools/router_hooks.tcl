# Router hooks

# Hold nets to a layer range in detailed routing
# The global router keeps the clock trunks on their layers, but the detailed router takes met1
# and met2 near the pins unless each net is held to its own range.
proc keep_to_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
