# ============================================================================
# engine_fastroute.tcl  Routing layers and adjustment of the engine top
# ============================================================================

# The spine carries the broadcast and the results between two rows of blocks.
# With the platform's 25% held back on every layer, global routing ended with
# 63 overflows there, so the engine's layers keep back 15%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
