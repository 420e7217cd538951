# ============================================================================
# global_route.tcl : layer capacity and padding before global routing
# ============================================================================

# The placer reads these values too, and packs cells when they are set
# early, so they are set only here. At 0.35 met2 overflowed by 16,000 tracks
# in the lower west strip while met4 stayed half empty, and detailed routing
# still closed, so met2 and met1 keep a smaller reserve.
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
