# ----------------------------------------------------------------------------
# fastroute.tcl  Global-route layers and capacity adjustments
# ----------------------------------------------------------------------------
# GRT_LAYER_ADJUST holds the reserves of Metal2 to Metal5. Crowded Metal2
# slows the lane's detailed routing most, so the lane keeps the largest
# reserve there. The top's cells sit in the strip, the column and the
# channels, whose upward tracks the lanes' nets need, so it keeps less.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach layer {Metal2 Metal3 Metal4 Metal5} reserve $::env(GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $reserve
}
