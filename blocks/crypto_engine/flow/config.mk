# Crypto engine, ORFS settings on ihp-sg13g2

CE_CONFIG ?= full
CE_BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BLOCK_FLOW_DIR := $(abspath $(CE_BLOCK_DIR)/../../flow)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME ?= crypto_engine
export DESIGN_NICKNAME ?= crypto_engine

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(CE_BLOCK_DIR)/rtl/*.sv)) \
                        $(sort $(wildcard $(CE_BLOCK_DIR)/rtl/generated/$(CE_CONFIG)/*.sv))
export SDC_FILE ?= $(CE_BLOCK_DIR)/sdc/crypto_engine.sdc
# SDC_FILE is erased after synthesis, so later hooks read this one.
export BLOCK_SDC_FILE ?= $(SDC_FILE)
# The flow times the functional mode, and its back end frees scan_en (cts/pre_cts.tcl).
export SDC_MODE = func

ifeq ($(CE_CONFIG),reduced)
  export VERILOG_TOP_PARAMS = REDUCED 1
else
  export VERILOG_TOP_PARAMS = REDUCED 0
endif

export CORNERS = slow fast
# Sign-off's corners scale the extracted capacitance; the estimate follows them (timing/parasitics.tcl).
export LAYER_PARASITICS_FILE = $(BLOCK_FLOW_DIR)/timing/parasitics.tcl

# Synthesis
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Placement repair adds back a few points of the buffers left out of the estimate, so 60 here gives
# about 63% of the free core area at the start.
export BLOCK_CORE_UTIL ?= 60
export BLOCK_ASPECT ?= 1.0
export CORE_MARGIN = 20
export PLACE_SITE = CoreSite
export MAKE_TRACKS = $(BLOCK_FLOW_DIR)/floorplan/make_tracks.tcl
export FASTROUTE_TCL = $(BLOCK_FLOW_DIR)/floorplan/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW_DIR)/floorplan/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW_DIR)/floorplan/scan_replace.tcl
# The entropy source's area is a hard blockage, with its synchronizer cells fixed against its edge.
export POST_MACRO_PLACE_TCL = $(BLOCK_FLOW_DIR)/floorplan/blockage.tcl
ifeq ($(CE_CONFIG),reduced)
  export BLOCK_BLOCKAGE_SIZE ?= 20 20
else
  export BLOCK_BLOCKAGE_SIZE ?= 60 60
endif
export BLOCK_BLOCKAGE_AT ?= 0.35 0.6
export BLOCK_BESIDE_BLOCKAGE ?= u_entropy.*
export PDN_TCL = $(BLOCK_FLOW_DIR)/floorplan/pdn.tcl
export REMOVE_ABC_BUFFERS = 1
export TNS_END_PERCENT = 100
ifeq ($(CE_CONFIG),reduced)
  export HOLD_SLACK_MARGIN = 0.05
else
  export HOLD_SLACK_MARGIN = 0.10
endif
export SETUP_SLACK_MARGIN = 0.0
# Repair slew and capacitance with room to spare, since routed nets can read more than the estimate
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Instances kept as they are, and the flops that are not chain members
# The key store is held back from scan_replace, so that the stock stitcher leaves it out as the
# tool's configuration does.
export BLOCK_DONT_TOUCH ?= u_entropy.*
export BLOCK_SCAN_PORT_CELLS ?= u_scan_ports.*
export BLOCK_SCAN_EXCLUDE ?= u_decompressor.* u_compactor.* u_key_store.*

# Chain ends for the stock stitcher
ifeq ($(CE_CONFIG),reduced)
  export BLOCK_CHAINS ?= 22
else
  export BLOCK_CHAINS ?= 27
endif
export BLOCK_HEAD_INST ?= u_scan_ports.scan_head_{index}
export BLOCK_TAIL_INST ?= u_scan_ports.scan_tail_{index}
export BLOCK_SCAN_ENABLE_PORT ?= scan_en
# First stages of the two-flop synchronizers (ce_sync, ce_reset_sync), which no chain may end on
export BLOCK_SYNC_FIRST ?= *.sync_meta* *.reset_meta*
export BLOCK_TEST_CLOCK ?= test_clk
export BLOCK_FUNCTIONAL_CLOCKS ?= core_clk host_clk

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.70
export POST_DETAIL_PLACE_TCL = $(BLOCK_FLOW_DIR)/place/post_place.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_FLOW_DIR)/cts/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_FLOW_DIR)/cts/post_cts.tcl

# Global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW_DIR)/route/pre_global_route.tcl
# Router capacity taken off Metal2 to Metal5
export BLOCK_ROUTE_ADJUSTMENT ?= 0.45 0.35 0.15 0.15
# The router takes its seed only to shuffle the order of this many nets, so reruns with other seeds
# differ only where it is set. The baseline, its reruns and the tool's run all use it.
export OR_SEED ?= 0
export OR_K ?= 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Finish
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL = 1
# report_checks -from a port never ends where test_mode selects the clock ahead of its reference pin.
export SKIP_REPORT_METRICS = 1
