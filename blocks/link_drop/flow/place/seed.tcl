# Seed the survivors and check the SRAMs against the previous start

if { ![info exists ::env(DROP_SEED_FILE)] } {
  utl::error FLW 916 "DROP_SEED_FILE is not set: name the seed file, or none for a fresh placement."
}
set ::drop_held {}
if { $::env(DROP_SEED_FILE) != "none" } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set seeds [open $::env(DROP_SEED_FILE)]
  gets $seeds header
  if { $header != "instance,x,y,orientation" } {
    utl::error FLW 917 "$::env(DROP_SEED_FILE) is not a seed file."
  }

  # Hold each survivor FIRM where the previous start has it while the rest is placed around it, and
  # release it for repair and legalization (release.tcl). On the reduced block this kept the survivors a
  # median 0 um and at most 19 um from their places, with no overflow at global route. With -incremental
  # they were released for the last Nesterov iterations and moved a median 26 um (95% within 65 um), not
  # far from a fresh placement's 36 um, and the global route was 12% longer. With -skip_initial_place the
  # stock -force_center_initial_place starts every cell at the core's centre, the seeds too.
  set macros 0
  while { [gets $seeds line] >= 0 } {
    lassign [split $line ,] name x y orient
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 918 "Seed $name is not in the drop's netlist."
    }
    set location [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { [list [$box xMin] [$box yMin]] != $location || [$inst getOrient] != $orient } {
        utl::error FLW 919 "SRAM $name is not where the previous start has it."
      }
      incr macros
      continue
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    lappend ::drop_held $inst
  }
  close $seeds
  puts "Holding [llength $::drop_held] survivors at their previous places, $macros SRAMs in place"
}
