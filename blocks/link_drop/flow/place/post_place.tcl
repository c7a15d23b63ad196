# Hold the listed instances and report the start's slack

source $::env(LC_FLOW_DIR)/place/post_place.tcl

# Ideal clocks and placement parasitics, over both corners
puts "Start setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts "Start hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
