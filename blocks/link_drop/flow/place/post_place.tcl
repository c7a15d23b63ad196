# Hold the listed instances and report the start's slack

source $::env(LC_FLOW_DIR)/place/post_place.tcl

# Report with the block's own wire parasitics, as the later stages time it. The detailed placement
# step has sourced the platform's setRC.tcl over them, so the estimate is made again first. The
# clocks are still ideal, and hold is repaired only once the tree is built.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "Start setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts "Start hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
