# Protect named instances before buffer removal

# Keep the scan port cells and the listed instances for the whole flow. eliminate_dead_logic and
# remove_buffers would otherwise take the unloaded head buffers, the decompressor behind them and the
# kept buffer. A stitcher releases the port cells it rewires and holds them again.
set ::lc_protected {}
foreach pattern [concat $::env(LC_SCAN_PORT_CELLS) $::env(LC_DONT_TOUCH)] {
  set insts [get_cells -quiet $pattern]
  if { [llength $insts] == 0 } {
    utl::error FLW 901 "No instance matches '$pattern'."
  }
  foreach inst $insts {
    lappend ::lc_protected [get_full_name $inst]
  }
}
set_dont_touch $::lc_protected
puts "Protected [llength $::lc_protected] instances."

# Size the core for the start's cell area
# The core holds the SRAMs (in tiers on its top and bottom edges, or with LC_SRAM_PLAN = stagger on
# those edges and in pairs between) and the cells at LC_CORE_UTIL percent of the rest. Buffers that
# remove_buffers takes out are left out of the count, and each flop that scan_replace will swap counts
# with its scan twin's area.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_sides {}
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macro_sides [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]
    continue
  }
  set name [$master getName]
  if { [string match sg13g2_buf_* $name] && ![$inst isDoNotTouch] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
  if { [string match sg13g2_df* $name] && $scan_master != "NULL" } {
    incr flops
    set scan_growth [expr { $scan_growth + ([$scan_master getWidth] - [$master getWidth]) * double([$master getHeight]) / $dbu / $dbu }]
  }
}
set start_area [expr { $cell_area + $scan_growth }]
set core_area [expr { $macro_area + $start_area * 100.0 / $::env(LC_CORE_UTIL) }]
set core_width [expr { sqrt($core_area / $::env(LC_ASPECT)) }]
set core_height [expr { $core_area / $core_width }]

# Widen the core until each tier or edge row of SRAMs fits across it with a channel between its two,
# and make it tall enough for the tiers, their channels and at least 100 um of rows in the middle, or
# for the edge rows and the pairs with a channel above and below each pair.
source [file join [file dirname [info script]] sram_tiers.tcl]
set channel $::env(LC_MACRO_CHANNEL)
set macro_list {}
foreach {width height} $macro_sides {
  lappend macro_list [list macro $width $height]
}
if { [llength $macro_list] > 0 && $::env(LC_SRAM_PLAN) == "stagger" } {
  # Edge rows as wide as a tier, and enough height for a channel around each pair.
  source [file join [file dirname [info script]] sram_stagger.tcl]
  set groups [lc_sram_stagger $macro_list]
  foreach group [lrange $groups 0 1] {
    set members [lindex $group 1]
    set row_width [expr { ([llength $members] - 1) * $::env(LC_COLUMN_CHANNEL) + 4.0 }]
    foreach member $members {
      set row_width [expr { $row_width + [lindex $member 1] }]
    }
    if { $core_width < $row_width } {
      set core_width $row_width
      set core_height [expr { $core_area / $core_width }]
    }
  }
  set min_height [lc_stagger_height $groups $channel]
  if { $core_height < $min_height } {
    set core_height $min_height
  }
} elseif { [llength $macro_list] > 0 } {
  set tiers [lc_sram_tiers $macro_list]
  foreach tier $tiers {
    set row_width [expr { ([llength $tier] - 3) * $channel + 4.0 }]
    foreach member [lrange $tier 2 end] {
      set row_width [expr { $row_width + [lindex $member 1] }]
    }
    if { $core_width < $row_width } {
      set core_width $row_width
      set core_height [expr { $core_area / $core_width }]
    }
  }
  set min_height [expr { [lc_tier_span $tiers $channel] + 2 * $channel + 100.0 }]
  if { $core_height < $min_height } {
    set core_height $min_height
  }
}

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
puts [format "Core %.2f x %.2f um: cells %.0f um2 (%d flops, scan adds %.0f), macros %.0f um2, utilization %s%%" \
  $core_width $core_height $cell_area $flops $scan_growth $macro_area $::env(LC_CORE_UTIL)]
