# Engine top, after global routing

# Repair the scan data pins' hold on the global routes, then report
source $::env(PROJECT_ROOT)/flow/common/scan_hold_route.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::info FLW 990 "After repair on global routes: $slew_misses slew and $cap_misses capacitance misses"
if {$slew_misses || $cap_misses} {
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt
  estimate_parasitics -global_routing
  utl::info FLW 991 "After the second slew repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
  report_worst_slack -max
  report_worst_slack -min
}
