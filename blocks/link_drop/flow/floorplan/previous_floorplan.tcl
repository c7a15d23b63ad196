# SRAMs, blockages and pins of the previous start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set previous [odb::dbDatabase_create]
odb::read_db $previous $::env(DROP_PREVIOUS_ODB)
set previous_block [[$previous getChip] getBlock]
if { [$previous_block getDbUnitsPerMicron] != $dbu } {
  utl::error FLW 911 "The previous start has other database units."
}

# Place every SRAM as the previous start has it
# Copy each one's location and orientation as they are. place_macro aligned the pins to the tracks in
# the previous full start and moved one SRAM 0.42 um right, 0.1 um past the core's edge. Asked for that
# place again, it refuses it (MPL-0034).
set placed 0
foreach old [$previous_block getInsts] {
  if { ![[$old getMaster] isBlock] } {
    continue
  }
  set name [$old getName]
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != [[$old getMaster] getName] } {
    utl::error FLW 912 "SRAM $name of the previous start is not in the drop with the same master."
  }
  $inst setOrient [$old getOrient]
  $inst setLocation {*}[$old getLocation]
  $inst setPlacementStatus [$old getPlacementStatus]
  set box [$inst getBBox]
  set old_box [$old getBBox]
  if { [$box xMin] != [$old_box xMin] || [$box yMin] != [$old_box yMin] } {
    utl::error FLW 920 "SRAM $name did not take its previous place."
  }
  incr placed
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$previous_block findInst [$inst getName]] == "NULL" } {
    utl::error FLW 913 "SRAM [$inst getName] of the drop is not in the previous start."
  }
}

# Copy the placement blockages
foreach old [$previous_block getBlockages] {
  set box [$old getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$old isSoft] } {
    $blockage setSoft
  }
  if { [$old getMaxDensity] > 0 } {
    $blockage setMaxDensity [$old getMaxDensity]
  }
}

# Fix the signal pins where the previous start has them
# place_pin marks each pin FIRM, so the place stage's place_pins leaves every one of them where it is.
set pins 0
foreach bterm [$previous_block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$block findBTerm [$bterm getName]] == "NULL" } {
    utl::error FLW 914 "Pin [$bterm getName] of the previous start is not in the drop."
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1 } {
    utl::error FLW 915 "Pin [$bterm getName] of the previous start is not a single shape."
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] \
    -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
    -pin_size [list [expr { ([$box xMax] - [$box xMin]) / double($dbu) }] \
      [expr { ([$box yMax] - [$box yMin]) / double($dbu) }]]
  incr pins
}
puts "From the previous start: $placed SRAMs, [llength [$previous_block getBlockages]] blockages, $pins pins"
odb::dbDatabase_destroy $previous
