# Hold room for input ports

# Run a repair with the input ports' minimum delays lowered by LC_PORT_HOLD_ROOM, where it is set
# Input ports reach their registers over nets that the estimates make longer than the router does,
# and sign-off times the port budgets from the register nearest the routed tree's mean arrival. On
# the record 10 block, port paths read up to 0.15 ns (fast) and 0.41 ns (slow) less hold slack in
# sign-off than in the global-route view.
# The room goes on the port paths alone. Held as clock uncertainty on their registers' clock pins, it
# also put hold delay cells on an SRAM read path into such a register, which then missed setup.
proc lc_with_port_hold_room {script} {
  if {![info exists ::env(LC_PORT_HOLD_ROOM)] || $::env(LC_PORT_HOLD_ROOM) eq ""} {
    uplevel 1 $script
    return
  }

  # read the constraints with every minimum input delay lowered
  rename set_input_delay lc_sdc_set_input_delay
  proc set_input_delay {args} {
    if {"-min" in $args} {
      lset args end-1 [expr {[lindex $args end-1] - $::env(LC_PORT_HOLD_ROOM)}]
    }
    lc_sdc_set_input_delay {*}$args
  }
  lc_read_constraints
  rename set_input_delay ""
  rename lc_sdc_set_input_delay set_input_delay
  puts "port hold: minimum input delays lowered by $::env(LC_PORT_HOLD_ROOM) ns"

  uplevel 1 $script

  # restore them before the constraints are written
  lc_read_constraints
}

proc lc_read_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(LC_SDC_FILE)]
  uplevel #0 [list source [file join $::env(LC_FLOW_DIR) cts free_scan_enable.tcl]]
}
