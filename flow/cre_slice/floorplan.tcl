# Rail slice floorplan

source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Find the staging macros
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_(lo|hi)} $name -> bank half]} {
    utl::error FLW 910 "Staging macro $name is not in a bank"
  }
  lappend staging [list $bank $half $name $inst]
}
if {[llength $staging] != 8} {
  utl::error FLW 911 "Expected 8 staging macros, found [llength $staging]"
}

# Place the banks along the south edge, one in each quarter of the core.
# In each bank the low half is mirrored so that both pin edges face the
# channel between them, which carries the address, data and hold buffers.
set channel 6.0
set quarter [expr {$core_width / 4.0}]
foreach entry $staging {
  lassign $entry bank half name inst
  set master [$inst getMaster]
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set bank_width [expr {2 * $macro_width + $channel}]
  set bank_left [expr {$core_left + $bank * $quarter + ($quarter - $bank_width) / 2.0}]
  if {$half eq "lo"} {
    set x $bank_left
    set orientation MY
  } else {
    set x [expr {$bank_left + $macro_width + $channel}]
    set orientation R0
  }
  puts "Placing bank $bank $half ($name) at $x $core_bottom $orientation"
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation
}

# Keep the datapath out of the pin channels and the gaps between banks.
# Global placement packed it there, and global routing then overflowed at
# the macros' pins. The blockages are soft, so that the detailed placer can
# still put repair and hold buffers next to the pins.
set macro_height 0.0
set macro_spans {}
foreach entry $staging {
  set box [[lindex $entry 3] getBBox]
  set macro_height [expr {max($macro_height, [$box yMax] / double($dbu))}]
  lappend macro_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set macro_spans [lsort -real -index 0 $macro_spans]
set channel_density [expr {[info exists ::env(CHANNEL_DENSITY)] ? $::env(CHANNEL_DENSITY) : 0}]
set gap_left $core_left
foreach span [concat $macro_spans [list [list [expr {$core_left + $core_width}] 0]]] {
  lassign $span macro_left macro_right
  if {$macro_left - $gap_left > 0.1} {
    set blockage [odb::dbBlockage_create $block [expr {round($gap_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
      [expr {round($macro_left * $dbu)}] [expr {round($macro_height * $dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity $channel_density
  }
  set gap_left $macro_right
}
puts "Channel blockages up to $macro_height um, [expr {$channel_density}]% density in global placement"

# Place the north pins: receive over the west half, transmit over the east
# half and the chunk descriptor out in the middle between them
set north_margin 1.0
set middle_width 16.0
set middle [expr {$die_width / 2.0}]
set receive [ordered_ports {rx_valid rx_ready rx_sop rx_eop rx_flow* rx_header* rx_data*}]
set descriptor_out [ordered_ports {cd_out_valid cd_out_ready cd_out_data*}]
set transmit [ordered_ports {tx_valid tx_ready tx_sop tx_eop tx_header* tx_data*}]
place_pin_row $receive north $north_margin [expr {$middle - $middle_width / 2}] M5
place_pin_row $descriptor_out north [expr {$middle - $middle_width / 2}] [expr {$middle + $middle_width / 2}] M5
place_pin_row $transmit north [expr {$middle + $middle_width / 2}] [expr {$die_width - $north_margin}] M5

# Place the south pins: clock and reset at the middle, in the gap between
# banks 1 and 2, the strip's descriptor and report ports to the west, and
# configuration and scan to the east
set clock_reset [ordered_ports {core_clk rst_n}]
set strip_west [ordered_ports {cd_in_valid cd_in_ready cd_in_data* rpt_valid rpt_data*}]
set strip_east [ordered_ports {cfg_enable cfg_slot_timeout* scan_en scan_in* scan_out*}]
place_pin_row $clock_reset south [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
place_pin_row $strip_west south [expr {$middle - 2.0 - 0.2 * [llength $strip_west]}] [expr {$middle - 2.0}] M5
place_pin_row $strip_east south [expr {$middle + 2.0}] [expr {$middle + 2.0 + 0.2 * [llength $strip_east]}] M5

# Swap in the scan flops here, ahead of the floorplan's timing repair, so
# that the repair sizes them
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
