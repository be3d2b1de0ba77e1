# Engine top floorplan

source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Find the slices by rail
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_slice"} continue
  if {![regexp {g_rail\\?\[(\d)\\?\]} [$inst getName] -> rail]} {
    utl::error FLW 920 "Slice [$inst getName] belongs to no rail"
  }
  dict set slices $rail $inst
}
if {[dict size $slices] != 8} {
  utl::error FLW 921 "Expected 8 slices, found [dict size $slices]"
}

# Place the slices in one row in rail order, rail 0 at the west, above the
# south strip and below the north strip
set south_strip 29.97
set end_gap 0.864
set channel 8.64
dict for {rail inst} $slices {
  set slice_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$end_gap + $rail * ($slice_width + $channel)}]
  puts "Placing slice $rail ([$inst getName]) at $x $south_strip"
  place_macro -macro_name [$inst getName] -location [list $x $south_strip] -orientation R0
}

# Place each rail's ports on the north edge straight above the slice pins
# they feed. The slice's cd_out ports leave the top as rail<r>_cd.
dict for {rail inst} $slices {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(rx_|tx_|cd_out_)} $pin]} continue
    set port rail${rail}_[regsub {^cd_out_} $pin cd_]
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 922 "Slice pin $pin of rail $rail has no top port $port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {[$die yMax] / double($dbu)}]] \
      -pin_size {0.024 0.096} -force_to_die_boundary
  }
}

# Place the host ports at the middle of the south edge: clock and reset at
# the centre, descriptor and completion to the west, APB and scan to the east
set middle [expr {$die_width / 2.0}]
set host_west [ordered_ports {desc_valid desc_ready desc_data* cpl_valid cpl_ready cpl_data*}]
set host_east [ordered_ports {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_en scan_in* scan_out*}]
place_pin_row [ordered_ports {core_clk core_rst_n}] south [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
place_pin_row $host_west south [expr {$middle - 2.0 - 0.3 * [llength $host_west]}] [expr {$middle - 2.0}] M5
place_pin_row $host_east south [expr {$middle + 2.0}] [expr {$middle + 2.0 + 0.3 * [llength $host_east]}] M5

# Swap in the scan flops here, ahead of the fences, so that the fences are
# sized with them, and ahead of the floorplan's timing repair, so that the
# repair sizes them
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Fence the strip logic below the slices. Each rail's share (everything under
# g_rail[r] but the slice) is held below its own slice, and the central logic
# below slices 3 and 4, in front of the host ports. OpenROAD treats every
# region as a fence that other cells may not enter, so each fence stops
# 2.7 um short of the slice halo and 2.16 um inside the slice's sides, which
# leaves those rows, the channels and the north strip to the trunk and the
# port buffers. The fences serve global placement only and are dropped after
# it (flow/common/post_global_place.tcl).
proc fence {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "Fence $name: [llength $members] cells in ([lmap value $box {expr {$value / double($dbu)}}])"
}

# Sort the strip's cells by owner and add up their area
set central_pattern {^(u_segmenter|u_tracker|u_reg_bank|u_apb_port|u_core_reset_sync|u_apb_reset_sync|u_core_apb_reset_sync)/|^reset_stage\d}
set members [dict create central {}]
set area [dict create central 0]
foreach rail [dict keys $slices] {
  dict set members $rail {}
  dict set area $rail 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^g_rail\\?\[(\d)\\?\]\.(.*)$} $name -> rail rest]} {
    if {[string match u_slice* $rest]} continue
    set owner $rail
  } elseif {[regexp $central_pattern $name]} {
    set owner central
  } else {
    continue
  }
  dict lappend members $owner $inst
  dict set area $owner [expr {[dict get $area $owner] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Fence each rail below its own slice
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set inset [expr {round(2.16 * $dbu)}]
set fence_bottom [[$block getCoreArea] yMin]
set fence_top [expr {round(($south_strip - $::env(MACRO_ROWS_HALO_Y) - 2.7) * $dbu)}]
set west_middle [expr {[dict size $slices] / 2 - 1}]
set east_middle [expr {$west_middle + 1}]
dict for {rail inst} $slices {
  if {$rail == $west_middle || $rail == $east_middle} continue
  set box [$inst getBBox]
  fence rail$rail [list [expr {[$box xMin] + $inset}] $fence_bottom [expr {[$box xMax] - $inset}] $fence_top] \
    [dict get $members $rail]
}

# Share the strip below the two middle slices between their rails and the
# central logic in proportion to their area, the central fence in the middle
set west_box [[dict get $slices $west_middle] getBBox]
set east_box [[dict get $slices $east_middle] getBBox]
set left [expr {[$west_box xMin] + $inset}]
set right [expr {[$east_box xMax] - $inset}]
set shared [expr {[dict get $area $west_middle] + [dict get $area central] + [dict get $area $east_middle]}]
set free_width [expr {$right - $left - 4 * $inset}]
set west_edge [expr {$left + $site * round($free_width * [dict get $area $west_middle] / $shared / $site)}]
set east_edge [expr {$right - $site * round($free_width * [dict get $area $east_middle] / $shared / $site)}]
fence rail$west_middle [list $left $fence_bottom $west_edge $fence_top] [dict get $members $west_middle]
fence central [list [expr {$west_edge + 2 * $inset}] $fence_bottom [expr {$east_edge - 2 * $inset}] $fence_top] \
  [dict get $members central]
fence rail$east_middle [list $east_edge $fence_bottom $right $fence_top] [dict get $members $east_middle]
