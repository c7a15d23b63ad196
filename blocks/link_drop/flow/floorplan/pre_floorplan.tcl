# Die and core of the previous start

# Protect the listed instances as the link controller does. Its hook also sizes a core for the drop's
# cell area, and that die and core are then replaced by the previous start's.
source $::env(LC_FLOW_DIR)/floorplan/pre_floorplan.tcl

if { ![info exists ::env(DROP_PREVIOUS_ODB)] || ![file exists $::env(DROP_PREVIOUS_ODB)] } {
  utl::error FLW 910 "No previous start: DROP_PREVIOUS_ODB must name its 3_place.odb."
}
set previous [odb::dbDatabase_create]
odb::read_db $previous $::env(DROP_PREVIOUS_ODB)
set previous_block [[$previous getChip] getBlock]
set previous_dbu [$previous_block getDbUnitsPerMicron]

proc drop_microns { rect dbu } {
  return [list [expr { [$rect xMin] / double($dbu) }] [expr { [$rect yMin] / double($dbu) }] \
    [expr { [$rect xMax] / double($dbu) }] [expr { [$rect yMax] / double($dbu) }]]
}
set ::env(DIE_AREA) [drop_microns [$previous_block getDieArea] $previous_dbu]
set ::env(CORE_AREA) [drop_microns [$previous_block getCoreArea] $previous_dbu]
odb::dbDatabase_destroy $previous
puts "Die $::env(DIE_AREA) and core $::env(CORE_AREA) um of the previous start"
