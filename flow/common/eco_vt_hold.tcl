# Hold repair by threshold swaps on the routed level

# Run only where the level asks for it
if {![info exists ::env(ECO_VT_HOLD_MARGIN_PS)] || $::env(ECO_VT_HOLD_MARGIN_PS) eq ""} {
  puts "Threshold swaps: not asked for, 6_1_fill.odb is kept"
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# Read the ECO's extraction of this same block. An SLVT cell and its LVT
# twin share one footprint and pin shapes, so a swap keeps every wire and
# the block needs no new routing, only a new GDS.
read_spef $::env(RESULTS_DIR)/eco.spef

set margin $::env(ECO_VT_HOLD_MARGIN_PS)
set setup_floor $::env(ECO_VT_SETUP_FLOOR_PS)
utl::info FLW 1006 [format "Threshold swaps: hold %.1f ps, setup %.1f ps before" [sta::worst_slack -min] [sta::worst_slack -max]]

# The slower twin of a cell, for the steps named: slvt takes SLVT cells to
# LVT, buffers takes LVT buffers and delay cells to RVT. Empty for any other.
proc slower_twin {master steps} {
  if {"slvt" in $steps && [regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {"buffers" in $steps && [regexp {^((BUF|HB)[^_]*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# Each path's cells that have a slower twin, walking back from the endpoint
# to the launching register or port, as {pin cell twin}. Names the
# endpoints without one in the variable that stuck names. Reads the paths
# first, since any later timing query frees them.
proc swap_candidates {ends steps stuck} {
  upvar $stuck without
  set without {}
  set candidates {}
  foreach end $ends {
    set found 0
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} break
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|DLL)} $master] || $master eq "cre_slice"} break
      set twin [slower_twin $master $steps]
      if {$twin eq ""} continue
      lappend candidates [list $pin $cell $twin]
      set found 1
    }
    if {!$found} {
      lappend without [get_full_name [$end pin]]
    }
  }
  return $candidates
}

# Swap the candidates where setup through the cell keeps the floor, and
# return the number of cells swapped
proc swap_cells {candidates setup_floor} {
  set picks [dict create]
  foreach candidate $candidates {
    lassign $candidate pin cell twin_name
    set twin [get_lib_cells -quiet */$twin_name]
    if {![llength $twin]} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_floor} continue
    dict set picks [get_full_name $cell] [list $cell [lindex $twin 0]]
  }
  dict for {name pick} $picks {
    replace_cell {*}$pick
  }
  return [dict size $picks]
}

# Swap the SLVT cells of each path under the margin to LVT
set swaps 0
set stuck {}
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} break
  set swapped [swap_cells [swap_candidates $ends slvt stuck] $setup_floor]
  utl::info FLW 1009 "Threshold swaps: round $round, [llength $ends] endpoints under the margin, $swapped cells to swap"
  if {!$swapped} break
  incr swaps $swapped
}

# Where a path still misses and has no SLVT cell, swap its LVT buffers to
# RVT. The flow keeps RVT for the clock gate and the port driver, so this
# serves only the few paths that would miss otherwise.
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} break
  set swapped [swap_cells [swap_candidates $ends buffers missing] $setup_floor]
  utl::info FLW 1010 "Threshold swaps to RVT: round $round, [llength $ends] endpoints missing, $swapped buffers to swap"
  if {!$swapped} break
  incr swaps $swapped
}

# The input ports' paths into the blocks get a margin of their own, as in
# the ECO (ECO_PORT_HOLD_PS), because flat timing reads them worse than the
# top does through the blocks' timing views. The top's cells on each such
# path under the margin go one threshold slower: SLVT to LVT, and LVT
# buffers and delay cells to RVT.
if {[env_var_exists_and_non_empty ECO_VT_PORT_HOLD_PS]} {
  set port_margin $::env(ECO_VT_PORT_HOLD_PS)
  set blocks [get_cells -filter "ref_name == cre_slice"]
  set block_inputs [get_pins -of_objects $blocks -filter "direction == input"]
  set port_swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -to $block_inputs \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max $port_margin]
    if {![llength $ends]} break
    set swapped [swap_cells [swap_candidates $ends {slvt buffers} missing] $setup_floor]
    utl::info FLW 1013 "Threshold swaps on input port paths into the blocks: round $round, [llength $ends] endpoints under $port_margin ps, $swapped cells to swap"
    if {!$swapped} break
    incr port_swaps $swapped
  }
  set ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -to $block_inputs \
    -group_path_count 5000 -endpoint_path_count 1 -slack_max $port_margin]
  utl::info FLW 1014 "Threshold swaps on input port paths into the blocks: $port_swaps cells, [llength $ends] endpoints still under $port_margin ps"
  incr swaps $port_swaps
}

set hold [sta::worst_slack -min]
utl::info FLW 1007 [format "Threshold swaps: %d cells, hold %.1f ps, setup %.1f ps after" $swaps $hold [sta::worst_slack -max]]
if {$hold < 0} {
  utl::warn FLW 1008 "Threshold swaps left hold at [format %.1f $hold] ps, [llength [lsort -unique $stuck]] endpoints without a swap: [lrange [lsort -unique $stuck] 0 9]"
}
if {$swaps} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
