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
# of height, 466 rows. The routed slice read 54.26% on that core
# (cre_slice-route-3). With the clock tree by structure and the scan data
# pins' own hold margin the cells took 450 um2 less, and the same slice read
# 50.0% after global routing on a core 10 rows taller (cre_slice-cts-3), so
# the core was then 453 rows high. That slice read 53.40% at sign-off, which
# counts cells, taps and macros (7,195 um2, cre_slice-route-4), so the core
# is now 461 rows high for 52.5%.
export DIE_AREA = 0 0 111.024 125.55
export CORE_AREA = 0.432 0.54 110.592 125.01
export FOOTPRINT_TCL = $(LEVEL_DIR)floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LEVEL_DIR)pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply.tcl
export PLACE_DENSITY = 0.66
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(LEVEL_DIR)clock.tcl
# Leaf drivers: clock gates and buffers of at most this many registers each,
# and the fanout of the last level of the tree above them. An ICGx4 with 24
# registers read 54 ps of delay and 79 ps of slew at its registers at SS
# (first try of cre_slice-cts-3). An ICGx5 with 16 comes to about 38 ps,
# and a BUFx6f matches it on the free groups.
export CLOCK_GROUP_SIZE = 16
export CLOCK_GROUP_SPAN_UM = 24
export CLOCK_GATE_MASTER = ICGx5_ASAP7_75t_L
export CLOCK_LEAF_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_TREE_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_PORT_BUFFER = BUFx24_ASAP7_75t_L
# Each macro's two clock pins load 50 fF, which took a BUFx12f to 61.8 ps at
# SS in flat timing of the tree stage
export CLOCK_MACRO_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TAP_FANOUT = 12
# The net from the port buffer to the top level is split by repeaters into
# pieces of at most this length
export CLOCK_ROOT_SPAN_UM = 45
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins in ps. Hold inside the slice reads a few ps worse in
# flat timing with the top than alone, and sign-off read FF hold 9 ps
# below the flow's last figure with a 10 ps margin (+1 ps, cre_slice-route-2).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# The scan data pins get their hold repair with a margin of their own, and
# the shift mode's constraints a hold repair of their own (flow/common/scan_hold.tcl)
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/cre_slice/shift.sdc
export SCAN_HOLD_MARGIN = 8
export SKIP_REPORT_METRICS = 1

# Slew and capacitance margins in percent. Sign-off's extraction read port
# slews up to 40% over the repaired estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and ECO
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)eco.tcl
# The ECO repairs slew and capacitance that extraction shows anywhere, 20%
# and 10% below the limits, scan_en's nets among them
export ECO_REPAIR_DESIGN = 1
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 10
# Output ports over 60 ps on the ECO's extraction get a port buffer. A port
# under 80 ps before the ECO's reroute read 91.8 ps after it and 112.3 ps at
# sign-off (rpt_data[26], first ECO of cre_slice-route-7).
export ECO_SLEW_TARGET = 60
# A port buffer whose driver is over 40 um away goes halfway to the driver.
# At the port, rpt_data[10]'s buffer left 80 um of wire on a BUFx3 in front
# of it, 108.1 ps at sign-off (cre_slice-route-7 before its last ECO).
export ECO_PORT_BUFFER_REACH_UM = 40
