# Constraints after the tree

source [file join $::env(BLOCK_FLOW_DIR) timing constraints.tcl]
block_read_constraints
