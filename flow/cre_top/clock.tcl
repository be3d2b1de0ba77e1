# Engine top clock tree

# Build the tree of LVT buffers strong enough for the 60 ps clock slew at SS
set ::env(CTS_BUF_LIST) "BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L"
set ::env(CTS_CLUSTER_SIZE) 24
set ::env(CTS_CLUSTER_DIAMETER) 20

# Size trunk wires on the grade's lowest trunk layer. Global routing keeps
# every clock net on the trunk layers (MIN_CLK_ROUTING_LAYER from the grade).
source $::env(GRADE_DIR)/clock_layers.tcl
set_wire_rc -clock -layer [lindex $::clock_trunk_layers(cre_top) 0]

# Take the slices off the tree builder and give them a balanced trunk of
# their own. The top's registers then hang on rail roots beside each slice,
# fed from the same trunk, and the tree builder grows each rail's tree.
source $::env(PROJECT_ROOT)/flow/common/clock_edits.tcl
source $::env(PROJECT_ROOT)/flow/cre_top/trunk.tcl
source $::env(PROJECT_ROOT)/flow/cre_top/rails.tcl
detach_macro_clocks cre_slice {core_clk}
buffer_clock_port core_clk BUFx12f_ASAP7_75t_L
set trunk_root [[ord::get_db_block] findNet clknet_port_core_clk]
build_slice_trunk $trunk_root 17.28
set ::rail_nets [build_rail_roots $trunk_root BUFx12f_ASAP7_75t_L]
set ::tree_edits $::env(PROJECT_ROOT)/flow/cre_top/tree.tcl

# Scan shift paths across the strip need more hold buffers than repair
# allows by default
set ::repair_args {-max_buffer_percent 40}
