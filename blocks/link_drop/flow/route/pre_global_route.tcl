# Global route hooks of the drop

source [file join $::env(LC_FLOW_DIR) route pre_global_route.tcl]
source [file join $::env(DROP_FLOW_DIR) route antenna_congestion.tcl]
