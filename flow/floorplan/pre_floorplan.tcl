# Protect named instances and size the core

# Keep the scan port cells and the listed instances for the whole flow. eliminate_dead_logic and
# remove_buffers would otherwise take the unloaded head buffers, the decompressor behind them and the
# kept cells. A stitcher releases the port cells it rewires and holds them again.
set ::block_protected {}
foreach pattern [concat $::env(BLOCK_SCAN_PORT_CELLS) $::env(BLOCK_DONT_TOUCH)] {
  set insts [get_cells -quiet $pattern]
  if { [llength $insts] == 0 } {
    utl::error FLW 901 "No instance matches '$pattern'."
  }
  foreach inst $insts {
    lappend ::block_protected [get_full_name $inst]
  }
}
set_dont_touch $::block_protected
puts "Protected [llength $::block_protected] instances."

# Size the core for the start's cell area
# Buffers that remove_buffers takes out are left out of the count, each flop that scan_replace will
# swap counts with its scan twin's area, and the hard blockage is added on top.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match sg13g2_buf_* $name] && ![$inst isDoNotTouch] } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
  if { [string match sg13g2_df* $name] && $scan_master != "NULL" } {
    incr flops
    set scan_growth [expr { $scan_growth + ([$scan_master getWidth] - [$master getWidth]) * double([$master getHeight]) / $dbu / $dbu }]
  }
}
lassign $::env(BLOCK_BLOCKAGE_SIZE) blockage_x blockage_y
set start_area [expr { $cell_area + $scan_growth }]
set core_area [expr { $start_area * 100.0 / $::env(BLOCK_CORE_UTIL) + $blockage_x * $blockage_y }]
set core_width [expr { sqrt($core_area / $::env(BLOCK_ASPECT)) }]
set core_height [expr { $core_area / $core_width }]

# Snap to sites and rows
set site_width 0.48
set row_height 3.78
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]
set margin_x [expr { ceil($::env(CORE_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(CORE_MARGIN) / $row_height) * $row_height }]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
set ::env(DIE_AREA) [list 0 0 [expr { 2 * $margin_x + $core_width }] [expr { 2 * $margin_y + $core_height }]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "Core %.2f x %.2f um: cells %.0f um2 (%d flops, scan adds %.0f), blockage %.0f x %.0f um, utilization %s%%" \
  $core_width $core_height $cell_area $flops $scan_growth $blockage_x $blockage_y $::env(BLOCK_CORE_UTIL)]
