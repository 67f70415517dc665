# cell pins are reached on M2 and M3 only, so M4 keeps the smaller reserve of the upper layers.
# The reserves stand for what detailed routing loses to vias and pin access. At 0.25 and 0.15
# the global routes overflowed by 50 to 90 tracks in the bank channels, every such edge still
# had free tracks, and the detailed router closed each of those layouts without a violation.
# Each reserve is therefore 0.05 lower.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
