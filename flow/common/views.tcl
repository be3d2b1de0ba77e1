# Abstract and timing view of a level

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
puts "views: $level at $corner from $::env(DB)"

read_db $::env(DB)

# Read one corner only, so the view gets that corner's clock to output
foreach library [glob $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib* $::env(LIB_DIR)/*_${corner}.lib] {
  read_liberty $library
}

# Read the constraints without the port driver, which the model would
# otherwise count into every arc
set ::env(ABSTRACT_VIEW) 1
set routed [string match *6_final* $::env(DB)]
set tree [expr {$routed || [string match *4_*cts* $::env(DB)]}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/$level/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed level, and estimate a placed one. The kit has one set of
# extraction rules, so every corner reads the same parasitics. The timer sees
# extracted parasitics only once they are read back from SPEF: without that,
# the views of cre_slice-route-6 held pin loads alone, and the slice's mean
# register arrival read 172.9 ps at SS instead of 249.3 ps.
if {$routed} {
  source [file join [file dirname [info script]] via_resistance.tcl]
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $out/${level}_${corner}.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}

# Record the mean, latest and earliest clock arrival at the level's registers and
# macros, which the top balances its own registers to
if {$tree} {
  set total 0.0
  set count 0
  set latest 0.0
  set earliest 1e9
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */wclk]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDFH|DFF|fakeregfile)} $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 993 "No register or macro clock pin has a clock arrival"
  }
  set mean [expr {$total / $count}]
  set fh [open $out/${level}_${corner}_clock.txt w]
  puts $fh "mean_arrival_ps $mean"
  puts $fh "latest_arrival_ps $latest"
  puts $fh "earliest_arrival_ps $earliest"
  puts $fh "sinks $count"
  close $fh
  puts "views: mean clock arrival $mean ps, latest $latest ps, earliest $earliest ps, over $count sinks"
}

# Write the model with the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
puts "views: wrote $out/${level}_$corner.lib"
