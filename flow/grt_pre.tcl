# Before global routing

# Lower the routing reserve on M6
# No pin of the block lies on M6 or above, so M6 carries through-routes and vias alone, and over the
# banks it is the only horizontal layer. The stock 25% reserve hid tracks there that the detailed
# router can use. A region setting only adds to the layer's reserve, so the layer's own is lowered.
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
