# After the clock tree

# Buffer the clock ports beside their pins, then make the level's own edits
# to the built tree
source $::env(PROJECT_ROOT)/flow/common/clock_edits.tcl
foreach port {core_clk apb_clk} {
  buffer_clock_port $port BUFx12f_ASAP7_75t_L
}
if {[info exists ::tree_edits]} {
  source $::tree_edits
}

# Order each scan chain by clock leaf
if {![info exists ::env(SCAN_REORDER)] || $::env(SCAN_REORDER)} {
  source $::env(PROJECT_ROOT)/flow/common/scan_reorder.tcl
}
detailed_placement
estimate_parasitics -placement

# Read the mode's constraints again, now that at_mean_arrival can name the
# register nearest the mean clock arrival, then repair against them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Free the kit's delay cells for this repair. The platform bars every xp
# cell, the HB delay cells among them, and hold repair then strings one
# BUFx2 or more onto nearly every scan SI path (4,572 in the slice, 11,528
# at the top in the first pass).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
source $::env(PROJECT_ROOT)/flow/common/scan_hold.tcl
exclude_scan_hold
if {[info exists ::repair_args]} {
  repair_timing_helper {*}$::repair_args
} else {
  repair_timing_helper
}
repair_scan_hold
detailed_placement
