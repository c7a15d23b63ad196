# Global route of a placed start

# Route the placed database in DB with the router capacity of the block's global route stage
# (LC_ROUTE_ADJUSTMENT, Metal2 to Metal5), to compare placements by overflow and wire length. The clock
# nets are routed as plain nets, since no tree is built yet.
read_db $::env(DB)
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(LC_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal Metal2-Metal5
global_route -allow_congestion -verbose
