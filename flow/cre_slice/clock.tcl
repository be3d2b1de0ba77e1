# Rail slice clock tree

# Build the tree of LVT buffers strong enough for the 60 ps clock slew at SS
set ::env(CTS_BUF_LIST) "BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L"
set ::env(CTS_CLUSTER_SIZE) 24
set ::env(CTS_CLUSTER_DIAMETER) 20

# Size trunk wires on the grade's lowest trunk layer. Global routing keeps
# every clock net on the trunk layers (MIN_CLK_ROUTING_LAYER from the grade).
source $::env(GRADE_DIR)/clock_layers.tcl
set_wire_rc -clock -layer [lindex $::clock_trunk_layers(cre_slice) 0]

# Take the staging macros off the tree builder
source $::env(PROJECT_ROOT)/flow/common/clock_edits.tcl
detach_macro_clocks fakeregfile_128x64 {wclk rclk}
set ::tree_edits $::env(PROJECT_ROOT)/flow/cre_slice/tree.tcl
