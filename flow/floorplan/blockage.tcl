# Hard placement blockage and the cells beside it

# The blockage stands for an area held for a hard block that the digital flow does not place (an
# entropy source, say), at BLOCK_BLOCKAGE_AT (fractions of the core) and BLOCK_BLOCKAGE_SIZE um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
lassign $::env(BLOCK_BLOCKAGE_AT) fx fy
lassign $::env(BLOCK_BLOCKAGE_SIZE) size_x size_y

# Snap the blockage to whole sites and rows, so that the cells beside it land on legal sites
set site_width 0.48
set row_height 3.78
set x0 [expr { $core_x0 + round(($fx * ($core_x1 - $core_x0) - $size_x / 2) / $site_width) * $site_width }]
set y0 [expr { $core_y0 + round(($fy * ($core_y1 - $core_y0) - $size_y / 2) / $row_height) * $row_height }]
set x1 [expr { $x0 + ceil($size_x / $site_width) * $site_width }]
set y1 [expr { $y0 + ceil($size_y / $row_height) * $row_height }]
odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
  [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
puts [format "Hard placement blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]

# Place the listed cells in a column against the blockage's right edge, from its middle row down,
# and fix them, so that the placer and the legalizer keep them there.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [expr { [lindex [$row getOrigin] 1] / double($dbu) }] [$row getOrient]]
}
set rows [lsort -real -index 0 $rows]
set x [expr { $x1 + 2 * $site_width }]
set y [expr { $y0 + floor(($y1 - $y0) / 2 / $row_height) * $row_height }]
set placed 0
foreach pattern $::env(BLOCK_BESIDE_BLOCKAGE) {
  foreach inst [get_cells -quiet $pattern] {
    set db_inst [sta::sta_to_db_inst $inst]
    set orient R0
    foreach row $rows {
      if { abs([lindex $row 0] - $y) < 0.01 } {
        set orient [lindex $row 1]
      }
    }
    $db_inst setOrient $orient
    $db_inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $db_inst setPlacementStatus FIRM
    incr placed
    set y [expr { $y - $row_height }]
  }
}
if { $placed == 0 } {
  utl::error FLW 903 "No instance matches BLOCK_BESIDE_BLOCKAGE ($::env(BLOCK_BESIDE_BLOCKAGE))."
}
puts "Placed $placed cells beside the blockage."
