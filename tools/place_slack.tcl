# Slack of a placed start

# Run through ORFS's run target with the block's settings, so that load_design reads both corners'
# Liberty, the start's SDC and the block's wire parasitics. The figures match those that the drop's
# post-place hook prints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
puts "Start setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts "Start hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
