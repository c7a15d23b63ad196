# Constraints with the tree built

# Port budgets follow the built tree, so each repair reads the SDC again with clocks propagated, in
# its own view, and frees scan enable again as the back end times it.
proc block_read_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(BLOCK_SDC_FILE)]
  uplevel #0 [list source [file join $::env(BLOCK_FLOW_DIR) cts free_scan_enable.tcl]]
}
