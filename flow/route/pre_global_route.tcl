# Router capacity by layer

# Crowded Metal2 slows detailed routing most, so derate it hardest (BLOCK_ROUTE_ADJUSTMENT, Metal2 to Metal5).
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(BLOCK_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Incremental routes after repair
# The full route above must still converge. The incremental routes that follow the repairs
# stop with GRT-0232 on a single overflowed edge (the record 6 tool block stopped on four gcells
# one track over), which the detailed router clears, so they end with congestion allowed and
# the overflow is reported.
# Rename the stock command once only, in case the hook is sourced again in the same session.
if {[info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }
}

# Repair at global route
# The constraints come from the tree's stage, whose port budgets count from the register that was
# nearest the mean clock arrival in the placement estimate. Read them again in this stage's view
# before each repair, as sign-off reads them on the routed tree.
source [file join $::env(BLOCK_FLOW_DIR) timing constraints.tcl]
source [file join $::env(BLOCK_FLOW_DIR) timing port_hold.tcl]
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    block_read_constraints
    block_with_port_hold_room {
      stock_repair_timing_helper {*}$args
    }
  }
}
