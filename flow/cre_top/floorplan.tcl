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
set south_strip 19.98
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
