# ============================================================================
# layout_image.tcl : picture of a layout stage from its DEF
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Blockages/Placement true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_PNG)
