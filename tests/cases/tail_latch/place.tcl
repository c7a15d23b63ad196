# Place a small test block
set case_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# take the tail latch block unless another netlist, top and floorplan are given
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$case_dir/tail_block.v"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tail_block"}]
set die_area [expr {[info exists ::env(DIE_AREA)] ? $::env(DIE_AREA) : "0 0 60 60"}]
set core_area [expr {[info exists ::env(CORE_AREA)] ? $::env(CORE_AREA) : "7.2 7.56 52.8 52.92"}]
read_verilog $netlist
link_design $top

# make the floorplan and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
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
