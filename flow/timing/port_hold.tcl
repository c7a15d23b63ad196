# Hold room for input ports

# Clock pins of the registers whose paths from input ports have less hold slack than the given room,
# clocks and scan enable left out
proc block_port_capture_clocks {room} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $sources && $name ne $::env(BLOCK_SCAN_ENABLE_PORT)} {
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

# Run a repair with BLOCK_PORT_HOLD_UNCERTAINTY on those registers, where it is set
# Input ports reach their registers over nets that the estimates make longer than the router does,
# and sign-off times the port budgets from the register nearest the routed tree's mean arrival. On
# the link controller, port paths read up to 0.15 ns (fast) and 0.41 ns (slow) less hold slack in
# sign-off than in the global-route view, where every other path's uncertainty stays the SDC's.
proc block_with_port_hold_room {script} {
  if {![info exists ::env(BLOCK_PORT_HOLD_UNCERTAINTY)] || $::env(BLOCK_PORT_HOLD_UNCERTAINTY) eq ""} {
    uplevel 1 $script
    return
  }
  # Take only registers that the room can make repair, so that the internal paths of the others keep
  # the SDC's uncertainty. On the link controller, hold buffers on the paths into every port register
  # loaded the statistics counters' carry chains, and setup fell to -1.89 ns.
  set room [expr {$::env(BLOCK_PORT_HOLD_UNCERTAINTY) + $::env(HOLD_SLACK_MARGIN)}]
  set pins [block_port_capture_clocks $room]
  puts "port hold: uncertainty $::env(BLOCK_PORT_HOLD_UNCERTAINTY) ns on [llength $pins] register clock pins"
  set_clock_uncertainty -hold $::env(BLOCK_PORT_HOLD_UNCERTAINTY) $pins
  set status [catch {uplevel 1 $script} result options]
  unset_clock_uncertainty -hold $pins
  return -options $options $result
}
