# Pin placement clear of the SRAMs

# Keep pins off every stretch of the die edge that an SRAM faces. A pin there reaches its logic only
# across the SRAM, on the few Metal4 tracks that the SRAM leaves free, so its net is long, crowds the
# router at the SRAM's corners and gathers antenna area on the input's gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reach [expr { int($::env(LC_PIN_MACRO_REACH) * $dbu) }]
set clearance [expr { int($::env(LC_PIN_MACRO_CLEARANCE) * $dbu) }]
set excludes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { max([$die xMin], [$box xMin] - $clearance) / double($dbu) }]
  set x1 [expr { min([$die xMax], [$box xMax] + $clearance) / double($dbu) }]
  set y0 [expr { max([$die yMin], [$box yMin] - $clearance) / double($dbu) }]
  set y1 [expr { min([$die yMax], [$box yMax] + $clearance) / double($dbu) }]
  if { [$box yMin] - [$die yMin] <= $reach } {
    lappend excludes [format "bottom:%.2f-%.2f" $x0 $x1]
  }
  if { [$die yMax] - [$box yMax] <= $reach } {
    lappend excludes [format "top:%.2f-%.2f" $x0 $x1]
  }
  if { [$box xMin] - [$die xMin] <= $reach } {
    lappend excludes [format "left:%.2f-%.2f" $y0 $y1]
  }
  if { [$die xMax] - [$box xMax] <= $reach } {
    lappend excludes [format "right:%.2f-%.2f" $y0 $y1]
  }
}

# Pass the stretches to place_pins, which the stage runs next in this session
set args [expr { [info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : "" }]
foreach exclude $excludes {
  append args " -exclude $exclude"
}
set ::env(PLACE_PINS_ARGS) [string trim $args]
puts "Pin placement: $::env(PLACE_PINS_ARGS)"
