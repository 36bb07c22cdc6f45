# clock trunks, the H-tree among them, stay on M6 and M7 above the channel logic
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(HTREE_LAYERS)
