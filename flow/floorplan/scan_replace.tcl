# Swap flops for scan flops

# scan_replace crashes on IHP once the power grid exists, so it runs here, ahead of macro placement.
set block [ord::get_db_block]

# Hold back the flops that no chain takes (decompressor, compactor and any the block keeps out)
set excluded {}
foreach pattern $::env(BLOCK_SCAN_EXCLUDE) {
  foreach inst [get_cells -quiet $pattern] {
    if { [[[sta::sta_to_db_inst $inst] getMaster] isSequential] } {
      lappend excluded $inst
    }
  }
}
if { [llength $excluded] == 0 } {
  utl::error FLW 902 "No sequential cell matches BLOCK_SCAN_EXCLUDE ($::env(BLOCK_SCAN_EXCLUDE))."
}
set_dont_touch $excluded

scan_replace

unset_dont_touch $excluded

# Count what was swapped
set scan_cells 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan_cells
  } elseif { [string match sg13g2_df* $master] } {
    incr plain_flops
  }
}
puts "Scan cells: $scan_cells, plain flops left: $plain_flops, held back: [llength $excluded]"

# Release dont-touch flops for placement
# The resizer cannot buffer a net with a dont-touch load (RSZ-3006 on the domain reset), and a flop is
# never removed or resized here. The place stage holds them again at its end, so the start database
# marks every listed instance.
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 0
  }
}
