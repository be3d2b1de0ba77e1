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
# The trunk runs along the free rows between the strip fences and the
# slices, 2.7 um below the slices' south edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cre_slice"} {
    set slice_bottom [[$inst getBBox] yMin]
  }
}
build_slice_trunk $trunk_root [expr {$slice_bottom / double([[ord::get_db_block] getDbUnitsPerMicron]) - 2.7}]
set ::rail_nets [build_rail_roots $trunk_root BUFx12f_ASAP7_75t_L]
set ::tree_edits $::env(PROJECT_ROOT)/flow/cre_top/tree.tcl

# Build trees below the rail roots, the clock gates and the APB clock port
# only, so that the tree builder leaves the slice trunk as it is built here.
# Without the list it buffered the trunk again, and the slice pins came about
# 400 ps after the port at SS (cre_top-route-1). With the list a net behind
# a clock gate gets a tree only if it is listed, so every gate's output is.
# The names go to the tree builder as the database spells them.
set clock_roots $::rail_nets
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend clock_roots [$gated getName]
  }
}
set apb_root [[[ord::get_db_block] findBTerm apb_clk] getNet]
lappend clock_roots [$apb_root getName]
utl::info FLW 955 "Clock tree roots: [llength $clock_roots] nets"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_roots " "]]

# Scan shift paths across the strip need more hold buffers than repair
# allows by default
set ::repair_args {-max_buffer_percent 40}
