# Link controller netlist drop, ORFS settings on ihp-sg13g2

DROP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DROP_BLOCK_DIR := $(abspath $(DROP_FLOW_DIR)/..)

# The link controller's settings (its reduced file has already included them)
ifndef LC_FLOW_DIR
  include $(DROP_FLOW_DIR)/../../link_ctrl/flow/config.mk
endif

# The drop is placed over the start of this block (tools/flow.py passes DROP_PREVIOUS_ODB)
export DROP_PREVIOUS_BLOCK = link_ctrl

# Sources
# The link controller's RTL, with each module that the drop changes taken from the drop's own folder
DROP_RTL := $(sort $(wildcard $(DROP_BLOCK_DIR)/rtl/*.sv))
export VERILOG_FILES = $(filter-out $(addprefix $(LC_BLOCK_DIR)/rtl/,$(notdir $(DROP_RTL))), \
                         $(sort $(wildcard $(LC_BLOCK_DIR)/rtl/*.sv))) \
                       $(DROP_RTL) \
                       $(sort $(wildcard $(LC_BLOCK_DIR)/rtl/generated/$(LC_CONFIG)/*.sv))

# Floorplan
# The link controller sizes its core from the cell area, which the drop changes. The drop keeps the
# previous start's die, core, SRAM places, blockage and pins instead.
export PRE_FLOORPLAN_TCL = $(DROP_FLOW_DIR)/floorplan/pre_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DROP_FLOW_DIR)/floorplan/previous_floorplan.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = $(DROP_FLOW_DIR)/place/seed.tcl
export POST_GLOBAL_PLACE_TCL = $(DROP_FLOW_DIR)/place/release.tcl
export POST_DETAIL_PLACE_TCL = $(DROP_FLOW_DIR)/place/post_place.tcl

# Global and detailed route
# The stock chains of version 2 left the first global route with 10 overflowed gcell edges, one
# track over each. Two of them are a net that passes the end of the SRAM of lane 1's receive buffer,
# where the gcells inside the macro have no capacity. The route and the antenna repairs after it end
# with the overflow reported, and the detailed router takes those edges, which sign-off's routing
# group judges. The baseline, its reruns and the tool's run all take this.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export DROP_FLOW_DIR
export PRE_GLOBAL_ROUTE_TCL = $(DROP_FLOW_DIR)/route/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(DROP_FLOW_DIR)/route/antenna_congestion.tcl
