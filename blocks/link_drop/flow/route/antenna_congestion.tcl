# Route hooks of the drop

# Antenna repair on a congested route
# repair_antennas reroutes the nets it changes and stops with GRT-0232 while any gcell edge is over,
# even where the route before it was let end with congestion. Pass -allow_congestion so that it
# reports the overflow and the detailed router takes it.
# Rename the stock command once only, in case the hook is sourced again in the same session.
if {[info commands stock_repair_antennas] eq ""} {
  rename repair_antennas stock_repair_antennas
  proc repair_antennas {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    stock_repair_antennas {*}$args
  }
}

# Detailed route iterations
# On record 5 the baseline and its three reruns each held 1 to 3 violations from iteration 30 or 32
# to the end of a pass, while each stubborn-tile pass took 20 to 30 minutes, and the tool's route
# reached zero in its sixteenth. Stop each pass after iteration 40, in every variant alike.
set ::env(DETAILED_ROUTE_END_ITERATION) 40
