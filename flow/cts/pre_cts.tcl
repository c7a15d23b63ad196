# Back end entry before the tree

# Release dont-touch flops and chain tail buffers
# clock_tree_synthesis must move the flops' clock pins onto the tree (ODB-0370), and repair cannot buffer
# a net with a dont-touch load (RSZ-3006), which every stitched tail buffer is. Repair never removes a
# flop, and a tail buffer drives only a compactor input, so neither is at risk. The head buffers and
# the other listed instances stay held.
set tail_pattern [string map {"{index}" "*"} $::env(BLOCK_TAIL_INST)]
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  if { [[$inst getMaster] isSequential] || [string match $tail_pattern [$inst getName]] } {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "Released $released dont-touch flops and tail buffers for the back end."

# Free scan enable
source [file join $::env(BLOCK_FLOW_DIR) cts free_scan_enable.tcl]

# Repair after stitching
# The start was repaired before the chains and the scan enable net existed, so repair the design
# (slew, capacitance, fanout of the new nets) and legalize again before the tree is built.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
