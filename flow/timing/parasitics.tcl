# Wire parasitics by corner

# Sign-off extracts the routed block with the kit's RCX rules and reads the slow corner with 12% more
# capacitance and the fast corner with 12% less. The platform's estimate has one set of values for
# both corners, so the flow repaired fast-corner hold against clock trees slower than sign-off's.
# Take the platform's values and scale the capacitance to each corner.
set block_rc_scale [dict create slow 1.12 fast 0.88]

# Replace the platform's capacitance of Metal2 to Metal5 (pF/um) by a fit to the kit's RCX
# extraction of a routed block (the link controller's full-size baseline). The platform gives Metal5
# 0.086 fF/um against 0.201 extracted, so long Metal5 wires were repaired against about half of the
# load that sign-off reads.
set block_layer_cap [dict create Metal2 1.50e-04 Metal3 1.84e-04 Metal4 1.79e-04 Metal5 2.01e-04]

set block_rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set block_rc_lines [split [read $block_rc_file] "\n"]
close $block_rc_file

# Stop if the platform file no longer names a fitted layer
foreach block_layer [dict keys $block_layer_cap] {
  if {![regexp "set_layer_rc -layer $block_layer " [join $block_rc_lines "\n"]]} {
    error "parasitics.tcl: the platform sets no capacitance for $block_layer"
  }
}

foreach block_corner [sta::scenes] {
  if {![dict exists $block_rc_scale $block_corner]} {
    error "parasitics.tcl: no capacitance scale for corner $block_corner"
  }
  set block_scale [dict get $block_rc_scale $block_corner]
  foreach block_line $block_rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $block_line -> block_command block_args]} {
      continue
    }
    set block_index [lsearch -exact $block_args -capacitance]
    if {$block_index >= 0} {
      set block_cap [lindex $block_args [expr {$block_index + 1}]]
      set block_layer_index [lsearch -exact $block_args -layer]
      if {$block_layer_index >= 0} {
        set block_layer [lindex $block_args [expr {$block_layer_index + 1}]]
        if {[dict exists $block_layer_cap $block_layer]} {
          set block_cap [dict get $block_layer_cap $block_layer]
        }
      }
      lset block_args [expr {$block_index + 1}] [expr {$block_cap * $block_scale}]
    }
    $block_command {*}$block_args -corner $block_corner
  }
}
