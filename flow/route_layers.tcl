# Global routing capacity by layer

# Metal2 holds most pin access and Metal3 the rest, so they keep the most
# room, which also shortens detailed routing.
foreach { layer adjustment } $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
