# ============================================================================
# global_route.tcl : layer capacity and padding before global routing
# ============================================================================

# The placer reads these values too, and packs cells when they are set
# early, so they are set only here. At 0.35 met2 overflowed by 16,000 tracks
# in the lower west strip while met4 stayed half empty, so met2 keeps a
# smaller reserve. The remaining overflow is horizontal, in the south band
# below the macro block's south-west corner, where the detailed router runs
# half of the crossing wires on met1. A met1 reserve of 0.20 in place of 0.40
# cut the overflow from 11,462 to 3,118 tracks and detailed routing from
# 6.8 to 4.9 minutes, still with no violation (run R7).
#
# Once the clock gates were split and copied per cluster (run R31e), the
# south band's hot spot was gone and 27 single tracks of overflow remained,
# spread over the region at 43% mean usage, every one beside free tracks,
# with no violation after detailed routing. Every reserve was lowered by
# 0.05 there, since the detailed router uses those tracks anyway.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
