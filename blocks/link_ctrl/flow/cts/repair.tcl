# Timing repair after the tree

utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design $::env(LC_CTS_INPUT) 4_1_cts.sdc

# Read the constraints again with the tree built
# Port budgets count from the register nearest the mean clock arrival, which is chosen when the SDC
# is read, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LC_SDC_FILE)
source [file join $::env(LC_FLOW_DIR) cts free_scan_enable.tcl]
source [file join $::env(LC_FLOW_DIR) timing port_hold.tcl]

# Keep each net whose every load is a kept cell
# The hold repair would buffer such a net ahead of its loads, finds none that it may touch, and stops
# with RSZ-3009 (the status register's top bit into its kept buffer). The flag stays in the database
# for the repairs that follow.
foreach pattern $::env(LC_DONT_TOUCH) {
  foreach inst [get_cells $pattern] {
    set kept_inst [sta::sta_to_db_inst $inst]
    if {![$kept_inst isDoNotTouch]} continue
    foreach iterm [$kept_inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]] > 0} continue
      set kept 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[$load getInst] isDoNotTouch]} {
          set kept 0
        }
      }
      if {$kept && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        puts "Kept net [$net getName], whose loads are all dont-touch"
      }
    }
  }
}

# Repair SRAM input hold with room for the global-route view
# There the SRAM data pins see faster edges and the clock pins longer nets, and their hold slack
# reads up to 0.31 ns less than in this estimate. Repair at global route reroutes after every buffer,
# which took minutes a buffer in the full block, so the SRAM inputs get the difference here as extra
# hold uncertainty on the SRAM clock pins, which is removed before the constraints are written.
set lc_sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
                      -filter "lib_pin_name == A_CLK"]
lc_with_port_hold_room {
  set_clock_uncertainty -hold 0.35 $lc_sram_clocks
  repair_timing_helper
  unset_clock_uncertainty -hold $lc_sram_clocks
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
