# Engine top

export DESIGN_NAME = cre_top
export DESIGN_NICKNAME = cre_top
export PLATFORM = asap7
LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Placed slice views, once they exist. Synthesis keeps the slice a black box.
SLICE_VIEWS = $(PROJECT_ROOT)/build/cre_slice/views
export SLICE_VIEW_DIR = $(SLICE_VIEWS)
LEVEL_LEFS = $(wildcard $(SLICE_VIEWS)/cre_slice.lef)
LEVEL_SLOW_LIBS = $(wildcard $(SLICE_VIEWS)/cre_slice_SS.lib)
LEVEL_FAST_LIBS = $(wildcard $(SLICE_VIEWS)/cre_slice_FF.lib)
# The routed slice's layout, merged into the top's GDS
LEVEL_GDS = $(wildcard $(PROJECT_ROOT)/build/cre_slice/results/asap7/cre_slice/base/6_final.gds)
include $(LEVEL_DIR)../common/kit.mk

# Sources
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/cre_top/func.sdc

# Synthesis
export SYNTH_BLACKBOXES = cre_slice
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
#
# Width: eight slices of 111.024 um with seven channels of 8.64 um, and
# 0.864 um at each end, make 950.4 um.
#
# Height: a 29.97 um strip on the south edge holds the segmenter, the tracker
# centre, the register bank and the APB port below slices 3 and 4, and each
# rail's share of the tracker and its strip stages below its own slice. The
# first pass had a 19.98 um strip (about 600 um2 of cells a rail at 50%), but
# placed with scan, the tree and 11,528 hold buffers it left global routing
# with 1,060 horizontal overflows after 25 rounds below slices 3 and 4, where
# the central fence and two rail fences of about 4,000 cells each share the
# width of two slices with the host ports (cre_top-route-1). The strip is 37
# rows taller now. The slices take 125.55 um and a 5.13 um strip on the north
# edge holds the rail port buffers, so the die is 160.65 um high, 5.9 to 1,
# and holds four rows of 40 um supply bumps. The core leaves two rows at the
# south and north edges, because a rail on the die edge loses its vias.
export DIE_AREA = 0 0 950.4 160.65
export CORE_AREA = 0 0.54 950.4 160.11
export FOOTPRINT_TCL = $(LEVEL_DIR)floorplan.tcl
export MACRO_ROWS_HALO_X = 0.864
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(LEVEL_DIR)pdn.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply.tcl
export PLACE_DENSITY = 0.45

# Clock tree
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(LEVEL_DIR)clock.tcl
# Slice trunk repeaters: a BUFx12f every 80 um read 98.8 ps of slew at the
# first repeater's input, where one net carried both first pieces
# (cre_top-route-6)
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_SPACING_UM = 80
# One 60 um piece to each slice pin read up to 61.8 ps at the slice's port
# buffer, whose input the piece also drives (cre_top-route-11)
export TRUNK_PIN_SPACING_UM = 40
# Leaf drivers and levels below the rail roots, as in the slice
export CLOCK_GROUP_SIZE = 16
export CLOCK_GROUP_SPAN_UM = 24
export CLOCK_GATE_MASTER = ICGx5_ASAP7_75t_L
export CLOCK_LEAF_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_TREE_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_FANOUT = 12
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# The scan data pins get their hold repair with a margin of their own, and
# the shift mode's constraints a hold repair of their own (flow/common/scan_hold.tcl)
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/cre_top/shift.sdc
export SCAN_HOLD_MARGIN = 8
export SKIP_REPORT_METRICS = 1

# Routing and ECO
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)eco.tcl
# Keep the buffers that slew repair put on long nets when timing repair runs
# on the global routes. In the first routed pass that repair took both
# buffers out of each scan_in net of slice 0 (470 um from the port's buffer
# to the slice) to gain setup, after the stage's slew repair had run, and
# those nets read 751 ps of slew at sign-off. Any slew or capacitance miss
# left is repaired again on the global routes.
export SKIP_BUFFER_REMOVAL = 1
# Hold the port registers to the mean clock arrival in the routed-block ECO
export PORT_SKEW_CLOCKS = core_clk
export PORT_SKEW_TARGET_PS = 40
# Repair slew and capacitance that extraction shows anywhere, 20% and 10%
# below the limits. Repaired to the limit, the last pass still had 24 pins
# over 100 ps at sign-off after the block was routed again.
export ECO_REPAIR_DESIGN = 1
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 10
# Repair hold from registers into the slices against 26 ps in place of the
# clock's 8 ps, because flat timing read 15.6 ps less hold into a slice flop
# than the slice's model did (cre_top-route-2, flow/common/eco_route.tcl)
export ECO_MACRO_HOLD_PS = 26
# Repair hold from the input ports into the slices against 22 ps. Flat timing
# read -7.6 ps of FF hold from rail5_rx_header[5] into slice 5's receive
# buffer where the top's model read +5.7 ps (the first ECO stage of
# cre_top-route-12).
export ECO_PORT_HOLD_PS = 22
# Mend the hold that the ECO's own routing leaves by swapping SLVT cells on
# the paths to LVT, which needs no new routing. Routing 496 hold cells for
# the port paths left -5.0 ps at u_tracker/entry_taken[5] (cre_top-route-12).
export ECO_VT_HOLD_MARGIN_PS = 8
export ECO_VT_SETUP_FLOOR_PS = 30
# Swap thresholds on the input ports' paths into the slices under 25 ps.
# After the trunk reroute, flat timing read -0.6 ps of FF hold from
# rail5_rx_data[124] into slice 5's receive buffer, where the top read
# +22.6 ps (cre_top-route-13).
export ECO_VT_PORT_HOLD_PS = 25
# Route again each trunk net with 0.5 um or more of wire below M5 outside
# its pins' reach. The ECO's full routing left 342.7 um of trunk wire below
# M5 by the own clock-layer check (cre_top-route-12). Routing the 74 such
# nets again alone left 323.8 um, and a second pass did not lower it
# (cre_top-route-13).
export ECO_TRUNK_LOW_UM = 0.5
# Leave 30 ps of setup on the paths that hold repair lengthens. The last pass
# read 37 ps less setup at sign-off than the ECO did, and its hold cells on
# the desc_valid port's paths left -25.7 ps (cre_top-route-4).
export ECO_HOLD_SETUP_MARGIN = 30
# Mend nets with a load over 85 ps on the extraction before that repair.
# The placement estimate read 59 ps and 60 ps where sign-off's extraction
# read 104.1 ps and 99.8 ps on the last two nets over the limit
# (cre_top-route-5, flow/common/eco_slew.tcl).
export ECO_SPEF_SLEW_TARGET = 85
