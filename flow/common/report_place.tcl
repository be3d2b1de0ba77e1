# Placed level report at SS and FF

set level $::env(LEVEL)
set out $::env(REPORT_DIR)
file mkdir $out
puts "report: $level from $::env(DB)"

read_db $::env(DB)

# Read the graded slow and fast views
define_corners SS FF
foreach corner {SS FF} {
  foreach library [glob $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib* $::env(LIB_DIR)/*_${corner}.lib] {
    read_liberty -corner $corner $library
  }
  if {[info exists ::env(LEVEL_VIEWS)]} {
    read_liberty -corner $corner $::env(LEVEL_VIEWS)/cre_slice_${corner}.lib
  }
}
read_sdc $::env(PROJECT_ROOT)/constraints/$level/func.sdc
source $::env(LEVEL_SETUP)
estimate_parasitics -placement

# Report setup at SS and hold at both corners, with ideal clocks
report_checks -corner SS -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -corner FF -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
# Slack in the Liberty unit of ASAP7, ps
set wns [sta::worst_slack -corner SS -max]
set tns [sta::total_negative_slack -corner SS -max]
set hold_ss [sta::worst_slack -corner SS -min]
set hold_ff [sta::worst_slack -corner FF -min]

# Measure the placed area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  incr cells
}

# Global route for the congestion figure
set overflow "-"
if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
  # The router writes the report only where it leaves congestion
  set overflow 0
  if {[file exists $out/congestion.rpt]} {
    set overflow [llength [regexp -all -inline {violation} [read [open $out/congestion.rpt]]]]
  }
}

set summary [format "level %s wns_ns %.3f tns_ns %.3f hold_ss_ns %.3f hold_ff_ns %.3f cells %d area_um2 %.0f utilization_pct %.1f overflow %s" \
  $level [expr {$wns / 1e3}] [expr {$tns / 1e3}] [expr {$hold_ss / 1e3}] [expr {$hold_ff / 1e3}] \
  $cells $cell_area [expr {100.0 * $cell_area / $core_area}] $overflow]
puts "report: $summary"
set handle [open $out/summary.txt w]
puts $handle $summary
close $handle
