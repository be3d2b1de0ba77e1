# Rail slice

export DESIGN_NAME = cre_slice
export DESIGN_NICKNAME = cre_slice
export PLATFORM = asap7
LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LEVEL_DIR)../common/kit.mk

# Sources
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/cre_slice/func.sdc

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
#
# Height from the area: the slice synthesizes to 30,500 cells and 3,830 um2
# (make cells). Scan adds about 12% and the tree, hold buffers and timing
# repair about 20% more, so the final layout holds about 5,130 um2 of cells
# beside 2,200 um2 of macros. At the 53% utilization of the final layout that
# needs 13,840 um2 of core.
#
# Width from the banks: each bank is two 8.36 um macros facing a 6 um pin
# channel, 22.7 um, and a quarter of the core holds one bank with a 4.8 um
# gap to the next, for routing out of the channels. A 110.16 um core (a
# multiple of the 0.432 um grid of sites and M5 tracks) then needs 125.82 um
# of height, 466 rows.
export DIE_AREA = 0 0 111.024 126.9
export CORE_AREA = 0.432 0.54 110.592 126.36
export FOOTPRINT_TCL = $(LEVEL_DIR)floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LEVEL_DIR)pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply.tcl
export PLACE_DENSITY = 0.66
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(LEVEL_DIR)clock.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins in ps. Hold inside the slice reads a few ps worse in
# flat timing with the top than alone, and sign-off read FF hold 9 ps
# below the flow's last figure with a 10 ps margin (+1 ps, cre_slice-route-2).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Slew and capacitance margins in percent. Sign-off's extraction read port
# slews up to 40% over the repaired estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and ECO
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)eco.tcl
