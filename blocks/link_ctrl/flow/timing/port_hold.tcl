# Hold room for input ports

# Clock pins of the registers whose paths from input ports have less hold slack than the given room,
# clocks and scan enable left out
proc lc_port_capture_clocks {room} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $sources && $name ne $::env(LC_SCAN_ENABLE_PORT)} {
      lappend ports $port
    }
  }

  set pins {}
  foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint_clock_pin]
    if {$pin eq "" || $pin eq "NULL" || [get_property $path_end slack] >= $room} {
      continue
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock]} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [get_pins [dict keys $pins]]
}

# Run a repair with LC_PORT_HOLD_UNCERTAINTY on those registers, where it is set
# Input ports reach their registers over nets that the estimates make longer than the router does,
# and sign-off times the port budgets from the register nearest the routed tree's mean arrival. On
# the record 10 block, port paths read up to 0.13 ns (fast) and 0.32 ns (slow) less hold slack in
# sign-off than in the global-route view, where every other path's uncertainty stays the SDC's.
proc lc_with_port_hold_room {script} {
  if {![info exists ::env(LC_PORT_HOLD_UNCERTAINTY)] || $::env(LC_PORT_HOLD_UNCERTAINTY) eq ""} {
    uplevel 1 $script
    return
  }
  # Take only registers that the room can make repair, so that the internal paths of the others keep
  # the SDC's uncertainty. Hold buffers on the paths into every port register loaded the statistics
  # counters' carry chains, and setup fell to -1.89 ns.
  set room [expr {$::env(LC_PORT_HOLD_UNCERTAINTY) + $::env(HOLD_SLACK_MARGIN)}]
  set pins [lc_port_capture_clocks $room]
  puts "port hold: uncertainty $::env(LC_PORT_HOLD_UNCERTAINTY) ns on [llength $pins] register clock pins"
  set_clock_uncertainty -hold $::env(LC_PORT_HOLD_UNCERTAINTY) $pins
  uplevel 1 $script
  unset_clock_uncertainty -hold $pins
}
