# Rail slice clock tree

# Size trunk wires on the grade's lowest trunk layer. Global routing keeps
# every clock net on the trunk layers (MIN_CLK_ROUTING_LAYER from the grade).
source $::env(GRADE_DIR)/clock_layers.tcl
set_wire_rc -clock -layer [lindex $::clock_trunk_layers(cre_slice) 0]

# Take the staging macros off the clock net
source $::env(PROJECT_ROOT)/flow/common/clock_edits.tcl
source $::env(PROJECT_ROOT)/flow/common/leaf_tree.tcl
detach_macro_clocks fakeregfile_128x64 {wclk rclk}

# Give every register group and macro a leaf driver beside it, then build
# equal levels of buffers from the port to the leaf drivers
buffer_clock_port core_clk $::env(CLOCK_PORT_BUFFER)
set root [[ord::get_db_block] findNet clknet_port_core_clk]
leaf_tree::split_gates $::env(CLOCK_GROUP_SIZE) $::env(CLOCK_GROUP_SPAN_UM) $::env(CLOCK_GATE_MASTER)
leaf_tree::group_free $root $::env(CLOCK_GROUP_SIZE) $::env(CLOCK_GROUP_SPAN_UM) $::env(CLOCK_LEAF_BUFFER)
leaf_tree::attach_macros $root $::env(CLOCK_MACRO_BUFFER)
leaf_tree::build_levels $root $::env(CLOCK_TAP_FANOUT) $::env(CLOCK_TREE_BUFFER)
leaf_tree::repeat_root $root $::env(CLOCK_ROOT_SPAN_UM) $::env(CLOCK_TREE_BUFFER)
global_connect

# Leave the built tree to the tree builder's checks only. Its one clock net
# is the port's, whose only load is the root buffer, so it adds nothing.
set ::env(CTS_ARGS) [list -clk_nets core_clk -buf_list BUFx12f_ASAP7_75t_L]
