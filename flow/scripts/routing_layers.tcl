# Routing layers and global-routing capacity
source $::env(MANUFACTURING_RULES)

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers \
    -clock $::rule_clock_min_layer-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25
