# Flow settings with the routing layers raised to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_HALO = 1.0
