# Wire parasitics by corner

# Sign-off extracts the routed block with the kit's RCX rules and reads the slow corner with 12% more
# capacitance and the fast corner with 12% less. The platform's estimate has one set of values for
# both corners, so the flow repaired fast-corner hold against clock trees slower than sign-off's.
# Take the platform's values and scale the capacitance to each corner.
set lc_rc_scale [dict create slow 1.12 fast 0.88]

# Replace the platform's capacitance of Metal2 to Metal5 (pF/um) by a fit to the kit's RCX
# extraction of the routed full-size baseline. The platform gives Metal5 0.086 fF/um against 0.201
# extracted, so long wires over the SRAMs, which run on Metal5, were repaired against about half of
# the load that sign-off reads.
set lc_layer_cap [dict create Metal2 1.50e-04 Metal3 1.84e-04 Metal4 1.79e-04 Metal5 2.01e-04]

set lc_rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set lc_rc_lines [split [read $lc_rc_file] "\n"]
close $lc_rc_file

# Stop if the platform file no longer names a fitted layer
foreach lc_layer [dict keys $lc_layer_cap] {
  if {![regexp "set_layer_rc -layer $lc_layer " [join $lc_rc_lines "\n"]]} {
    error "parasitics.tcl: the platform sets no capacitance for $lc_layer"
  }
}

foreach lc_corner [sta::scenes] {
  if {![dict exists $lc_rc_scale $lc_corner]} {
    error "parasitics.tcl: no capacitance scale for corner $lc_corner"
  }
  set lc_scale [dict get $lc_rc_scale $lc_corner]
  foreach lc_line $lc_rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $lc_line -> lc_command lc_args]} {
      continue
    }
    set lc_index [lsearch -exact $lc_args -capacitance]
    if {$lc_index >= 0} {
      set lc_cap [lindex $lc_args [expr {$lc_index + 1}]]
      set lc_layer_index [lsearch -exact $lc_args -layer]
      if {$lc_layer_index >= 0} {
        set lc_layer [lindex $lc_args [expr {$lc_layer_index + 1}]]
        if {[dict exists $lc_layer_cap $lc_layer]} {
          set lc_cap [dict get $lc_layer_cap $lc_layer]
        }
      }
      lset lc_args [expr {$lc_index + 1}] [expr {$lc_cap * $lc_scale}]
    }
    $lc_command {*}$lc_args -corner $lc_corner
  }
}
