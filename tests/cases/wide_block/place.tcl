# Place the wide block
set case_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design wide_block

# make the floorplan and rows
initialize_floorplan -die_area {0 0 110 110} -core_area {7.2 7.56 102.72 102.06} -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# place the cells
global_placement -density 0.6 -skip_io
detailed_placement
check_placement
write_db $::env(OUT_DB)
