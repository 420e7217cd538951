# ============================================================================
# global_route.tcl : layer capacity and padding before global routing
# ============================================================================

# The placer reads these values too, and packs cells when they are set
# early, so they are set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
