source $::env(LAYOUT_TOOL_HOOK)

# ROUTING LAYERS
# Signals use M2 to M7 and the clock nets M5 to M7, as the tree was built for. A quarter of each layer's
# tracks is held back from the global router for the detailed router's pin access and the grid's vias.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
