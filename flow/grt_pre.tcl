# GLOBAL ROUTING: LAYERS
# Clock nets that reach no register or macro clock pin (trunk, arms and upper tree levels) keep to M5 to M7;
# M5 and M7 run upright and M6 across, so horizontal runs of the tree take M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
