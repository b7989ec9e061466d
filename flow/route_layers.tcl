# Global routing layers and clock layers

# Derate the vertical and the horizontal layers for global routing
# Heavier derating of Metal2 and Metal3 (0.65 and 0.5) left more overflow over
# the banks at every iteration of the same route (runs R04 and R05). At 0.3 on
# every layer (run R08), 18 nets still crossed the top bank row upright, where
# the macros leave no track, because the center channel beside it was full;
# the detailed router left all of its 276 markers on those nets, and none in
# the channels where the global route had overflowed by one or two tracks.
# At 0.15 and 0.25 one gcell at the head of the center channel still
# overflowed after ten rounds; 0.12 and 0.25 route with none.
foreach layer {Metal2 Metal4} {
  set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_VERTICAL)
}
foreach layer {Metal3 Metal5} {
  set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_HORIZONTAL)
}

# Keep every clock net on Metal4 and Metal5
# The trunk nets must lie on these two layers under the trunk rule. The leaf
# nets go there too, since the router takes one layer range for all clocks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Put the trunk rule on the trunk nets
source flow/trunk_rule.tcl

