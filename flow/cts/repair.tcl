# Timing repair after the tree

utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design $::env(BLOCK_CTS_INPUT) 4_1_cts.sdc

# Read the constraints again with the tree built
# Port budgets count from the register nearest the mean clock arrival, which is chosen when the SDC
# is read, so the wires are estimated first.
estimate_parasitics -placement
source [file join $::env(BLOCK_FLOW_DIR) timing constraints.tcl]
block_read_constraints
source [file join $::env(BLOCK_FLOW_DIR) timing port_hold.tcl]

# Repair setup and hold
block_with_port_hold_room {
  repair_timing_helper
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
puts "CTS repair written"
