# Clock trunks routed again where their wire runs below the trunk layers

# Runs on the ECO's routed level, before the threshold swaps. Only the
# chosen trunk nets lose their wires; every other wire stays as it is, and
# the detailed router routes the chosen nets again along their guides.
if {![info exists ::env(ECO_TRUNK_LOW_UM)] || $::env(ECO_TRUNK_LOW_UM) eq ""} {
  puts "Trunk reroute: not asked for, 6_1_fill.odb is kept"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PROJECT_ROOT)/flow/common/clock_routing.tcl
source $::env(GRADE_DIR)/clock_layers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_layers $::clock_trunk_layers($::env(DESIGN_NAME))
set bottom [lindex $trunk_layers 0]
set access_um [expr {[env_var_exists_and_non_empty CLOCK_ACCESS_UM] ? $::env(CLOCK_ACCESS_UM) : 0.5}]
set reach [expr {round($access_um * $dbu)}]
set threshold [expr {round($::env(ECO_TRUNK_LOW_UM) * $dbu)}]
set ports [expr {[env_var_exists_and_non_empty CLOCK_PORTS] ? $::env(CLOCK_PORTS) : {core_clk apb_clk}}]

# Sum the wire of a net below the bottom trunk layer, leaving out pieces
# whose both ends lie within reach of one of the net's pins. The own
# clock-layer check joins pieces into connected runs; this sum only ranks
# the nets, so each straight piece stands alone.
proc trunk_low_wire {net bottom_level reach} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set last ""
  set low 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_VWIRE} {
      set level 0
      set last ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $level > 0 && $level < $bottom_level && $point ne $last} {
        set near 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          set inside 1
          foreach end [list $last $point] {
            lassign $end x y
            if {max($x0 - $x, $x - $x1, $y0 - $y, $y - $y1, 0) > $reach} { set inside 0 }
          }
          if {$inside} { set near 1; break }
        }
        if {!$near} {
          incr low [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set level [[$decoder getLayer] getRoutingLevel]
    }
  }
  return $low
}

proc trunk_low_total {nets bottom_level reach} {
  set total 0
  foreach net $nets {
    incr total [trunk_low_wire $net $bottom_level $reach]
  }
  return $total
}

# Choose the trunk nets with the most wire below the trunk layers
set bottom_level [[[ord::get_db_tech] findLayer $bottom] getRoutingLevel]
set trunks [clock_routing::trunk_nets $ports]
set chosen {}
foreach net $trunks {
  if {[trunk_low_wire $net $bottom_level $reach] >= $threshold} {
    lappend chosen $net
  }
}
set before [trunk_low_total $trunks $bottom_level $reach]
utl::info FLW 1011 [format "Trunk reroute: %d of %d trunk nets with %.1f um or more below %s, %.1f um on all trunks" \
  [llength $chosen] [llength $trunks] $::env(ECO_TRUNK_LOW_UM) $bottom [ord::dbu_to_microns $before]]
if {![llength $chosen]} {
  puts "Trunk reroute: no net to route again, 6_1_fill.odb is kept"
  exit
}

# Route the chosen nets again along their guides as global routing wrote
# them. On the top no guide run longer than a gcell lies below the trunk
# layers, so the low wire is the detailed router's.
foreach net $chosen {
  odb::dbWire_destroy [$net getWire]
}
set droute_args [list -output_drc $::env(REPORTS_DIR)/eco_trunk_drc.rpt -verbose 1]
append_env_var droute_args OR_SEED -or_seed 1
detailed_route {*}$droute_args

set after [trunk_low_total $trunks $bottom_level $reach]
utl::info FLW 1012 [format "Trunk reroute: %.1f um below %s on all trunks, from %.1f um" \
  [ord::dbu_to_microns $after] $bottom [ord::dbu_to_microns $before]]

# Write the block before extracting it, as the ECO does
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
