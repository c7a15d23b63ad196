# Link controller, ORFS settings on ihp-sg13g2

LC_CONFIG ?= full
LC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LC_BLOCK_DIR ?= $(abspath $(LC_FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME ?= link_ctrl
export DESIGN_NICKNAME ?= link_ctrl

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(LC_BLOCK_DIR)/rtl/*.sv)) \
                        $(sort $(wildcard $(LC_BLOCK_DIR)/rtl/generated/$(LC_CONFIG)/*.sv))
export SDC_FILE ?= $(LC_BLOCK_DIR)/sdc/link_ctrl.sdc
# SDC_FILE is erased after synthesis, so later hooks read this one.
export LC_SDC_FILE ?= $(SDC_FILE)
# The flow times the functional mode, and its back end frees scan_en (cts/pre_cts.tcl).
export SDC_MODE = func

ifeq ($(LC_CONFIG),reduced)
  export VERILOG_TOP_PARAMS = REDUCED 1
else
  export VERILOG_TOP_PARAMS = REDUCED 0
endif

# SRAM views
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units, which stops repair_design
# (RSZ-0169). tools/flow.py writes run-time copies with 0.064 pF to LC_VIEWS_DIR, and the LEF and GDS
# are used where they lie.
LC_ROOT := $(abspath $(LC_FLOW_DIR)/../../..)
LC_SRAMS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LC_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export LC_VIEWS_DIR ?= $(LC_ROOT)/build/views/ihp-sg13g2
export ADDITIONAL_LEFS = $(foreach m,$(LC_SRAMS),$(LC_PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(LC_SRAMS),$(LC_PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(LC_SRAMS),$(LC_VIEWS_DIR)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LC_SRAMS),$(LC_VIEWS_DIR)/$(m)_slow_1p08V_125C.lib)
# The SRAMs are characterized at -55 C, the cells at -40 C.
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LC_SRAMS),$(LC_VIEWS_DIR)/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast
# Sign-off's corners scale the extracted capacitance; the estimate follows them (timing/parasitics.tcl).
export LAYER_PARASITICS_FILE = $(LC_FLOW_DIR)/timing/parasitics.tcl

# Synthesis
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Placement repair adds back about 3 points of the buffers left out of the estimate, so 60 here gives
# about 63% of the free core area at the start. The channels between SRAM tiers take the hold buffers
# of the SRAM inputs: at 60 um and 65% they overflowed, and detailed placement failed after repair.
export LC_CORE_UTIL ?= 60
export LC_ASPECT ?= 1.0
export LC_MACRO_CHANNEL ?= 100
# Every route between the upper and lower halves of the full block passes between the two SRAM
# columns, so that channel is wider than the others.
export LC_COLUMN_CHANNEL ?= 160
export LC_BLOCKAGE_SIZE ?= 80 80
export CORE_MARGIN = 20
export PLACE_SITE = CoreSite
export MAKE_TRACKS = $(LC_FLOW_DIR)/floorplan/make_tracks.tcl
export FASTROUTE_TCL = $(LC_FLOW_DIR)/floorplan/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(LC_FLOW_DIR)/floorplan/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(LC_FLOW_DIR)/floorplan/scan_replace.tcl
# The reduced block's two SRAMs span the core in tiers at its top and bottom edges. In the full block
# two tiers of SRAMs on each edge walled the rows between them in, and global routing overflowed in
# the gaps between a tier's two SRAMs, so there only the two tallest SRAMs line each edge and the others
# stand in pairs, back to back, on alternate sides (floorplan/sram_stagger.tcl). The blockage is then
# placed by fractions of the core, beside a pair, rather than of the band between tiers.
ifeq ($(LC_CONFIG),reduced)
  export LC_SRAM_PLAN = tiers
  export MACRO_PLACEMENT_TCL = $(LC_FLOW_DIR)/floorplan/macro_place.tcl
  export LC_BLOCKAGE_AT ?= 0.4 0.5
else
  export LC_SRAM_PLAN = stagger
  export MACRO_PLACEMENT_TCL = $(LC_FLOW_DIR)/floorplan/macro_place_stagger.tcl
  export LC_BLOCKAGE_AT ?= 0.6 0.4
endif
# Every SRAM is placed by the hook, so the macro placer that runs after it has nothing to do. Its halo
# check would still fail on an SRAM as wide as the core.
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(LC_FLOW_DIR)/floorplan/pdn.tcl
export REMOVE_ABC_BUFFERS = 1
export TNS_END_PERCENT = 100
# The full block's global-route view of hold, after the repair there, read 83 to 85 ps more slack than
# sign-off on the endpoints whose capture clocks run round the SRAMs, so its repairs keep 0.10 ns.
ifeq ($(LC_CONFIG),reduced)
  export HOLD_SLACK_MARGIN = 0.05
else
  export HOLD_SLACK_MARGIN = 0.10
endif
export SETUP_SLACK_MARGIN = 0.0
# The full block's port paths read up to 0.41 ns less hold slack in sign-off than in the repairs' views,
# so the repairs lower the minimum input delays by 0.20 ns (timing/port_hold.tcl).
ifneq ($(LC_CONFIG),reduced)
  export LC_PORT_HOLD_ROOM = 0.20
endif
# Repair slew and capacitance with room to spare, since routed nets can read more than the estimate
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Instances kept as they are, and the scan cells that are not chain members
LC_DONT_TOUCH ?= u_debug.*
export LC_DONT_TOUCH
LC_SCAN_PORT_CELLS ?= u_scan_ports.*
export LC_SCAN_PORT_CELLS
LC_SCAN_EXCLUDE ?= u_decompressor.* u_compactor.*
export LC_SCAN_EXCLUDE

# Chain ends for the stock stitcher
ifeq ($(LC_CONFIG),reduced)
  export LC_CHAINS ?= 8
else
  export LC_CHAINS ?= 64
endif
export LC_HEAD_INST ?= u_scan_ports.scan_head_{index}
export LC_TAIL_INST ?= u_scan_ports.scan_tail_{index}
export LC_SCAN_ENABLE_PORT ?= scan_en
# First stages of the two-flop synchronizers (lc_sync, lc_reset_sync), which no chain may end on
export LC_SYNC_FIRST ?= *.sync_meta* *.reset_meta*
export LC_TEST_CLOCK ?= test_clk
export LC_FUNCTIONAL_CLOCKS ?= core_clk tx_clk rx_clk
export LC_FLOW_DIR

# Placement
# Pins stay off the die edge for LC_PIN_MACRO_CLEARANCE um either side of an SRAM that lies within
# LC_PIN_MACRO_REACH um of that edge (place/pre_io_placement.tcl).
export PRE_IO_PLACEMENT_TCL = $(LC_FLOW_DIR)/place/pre_io_placement.tcl
export LC_PIN_MACRO_REACH ?= 40
export LC_PIN_MACRO_CLEARANCE ?= 10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.70
export POST_DETAIL_PLACE_TCL = $(LC_FLOW_DIR)/place/post_place.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Given no buffer list, the tree builder built the full block's tree of 2,239 sg13g2_buf_16
# (101,561 um2). Legalizing that area after the tree and after each repair moved cells by up to
# 99 to 161 um, and the setup that the repairs had closed opened again by up to 1 ns at global route.
# With buf_2 to buf_8 the tree took about half the area and the moves halved. The reduced block keeps
# the builder's default, which its CI figures were taken with.
ifneq ($(LC_CONFIG),reduced)
  export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
endif
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LC_FLOW_DIR)/cts/pre_cts.tcl
export POST_CTS_TCL = $(LC_FLOW_DIR)/cts/post_cts.tcl

# Global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(LC_FLOW_DIR)/route/pre_global_route.tcl
# Router capacity taken off Metal2 to Metal5. The reduced block's SRAMs span its core, and there the
# incremental route after repair overflowed at 0.65 and 0.5 on Metal2 and Metal3. In the full block
# the stitched design crowds the channel between the SRAM columns: global routing converged only
# with Metal4 and Metal5 left whole, and not at 0.65 and 0.5 on Metal2 and Metal3.
ifeq ($(LC_CONFIG),reduced)
  export LC_ROUTE_ADJUSTMENT ?= 0.45 0.35 0.15 0.15
else
  export LC_ROUTE_ADJUSTMENT ?= 0.45 0.35 0 0
endif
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
