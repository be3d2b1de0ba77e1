# Hold margins of the scan data paths

# SI pins of the scan flops. Each is checked for hold in every mode, because
# the scan flop's view sets its SI hold check without a condition on SE.
proc scan_data_pins {} {
  get_pins -quiet -hierarchical */SI
}

# Leave the scan data pins out of the stage's repair with the level's hold
# margin. Flops on one clock leaf read 13.5 ps to 18 ps of hold slack on
# their SI pins after the tree, under the slice's 20 ps margin, which gave
# most of the slice's 4,600 hold cells (cre_slice-cts-3).
proc exclude_scan_hold {} {
  set pins [scan_data_pins]
  if {[llength $pins]} {
    set_false_path -hold -to $pins
  }
}

# Repair the scan data pins with a margin of their own, then the shift
# mode's constraints
proc repair_scan_hold {} {
  set margin $::env(SCAN_HOLD_MARGIN)
  set pins [scan_data_pins]
  if {[llength $pins]} {
    unset_path_exceptions -hold -to $pins
  }
  utl::info FLW 1001 [format "Scan data hold before repair: %.1f ps" [sta::worst_slack -min]]
  repair_timing -hold -hold_margin $margin -verbose

  # Shift mode, then the functional constraints back. The functional case
  # analysis on scan_en stays in force, so scan_en's own hold is left to the
  # ECO stage.
  if {[env_var_exists_and_non_empty SHIFT_SDC]} {
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    utl::info FLW 1002 [format "Shift hold before repair: %.1f ps" [sta::worst_slack -min]]
    repair_timing -hold -hold_margin $margin -verbose
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
  }
  utl::info FLW 1003 [format "Hold after the scan repair: %.1f ps" [sta::worst_slack -min]]
}
