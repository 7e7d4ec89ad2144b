# Global routing resources

# Derate the lower layers more, which keeps the detailed router out of crowded
# Metal2. Every strip blocks Metal2 to Metal4, so the channels between facing
# strips reach the logic band only sideways: 0.65 on Metal2 and 0.5 on Metal3
# overflowed at the channel mouths in the trial layout.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Route the clock trees on Metal4 and Metal5, whose lower resistance keeps the
# extracted branches close to the estimates that the trees were balanced on
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
