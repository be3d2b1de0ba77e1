# Flat timing of the engine across both levels

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set clocks $::env(CLOCKS)
set paths $::env(PATHS)
file mkdir $out
set started [clock milliseconds]
puts "flat: $mode mode at $corner, clocks $clocks, into $out"

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Hold each figure for the driver, which parses this file alone
set summary [open $out/summary.tsv w]
proc record {key value} {
  puts $::summary "$key\t$value"
  flush $::summary
}
record corner $corner
record mode $mode
record clocks $clocks

# Read the corner's views, with the staging macro as a cell
suppress_msg 1212
foreach library $::env(LIBS) {
  read_liberty $library
}

# Link the top, with the slice's netlist under each of its copies. A
# missing module would become a black box and drop its paths unseen.
sta::redirect_string_begin
set link_error [catch {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design cre_top
} message]
set link_log [sta::redirect_string_end]
puts $link_log
if {$link_error} {
  error "the netlists do not link: $message"
}
if {[regexp {(Warning|Error)[^\n]*} $link_log warning]} {
  error "the netlists do not link cleanly: $warning"
}
set slices [get_cells -filter "ref_name == cre_slice" *]
if {[llength $slices] != $::env(SLICE_COPIES)} {
  error "the top holds [llength $slices] slices, not $::env(SLICE_COPIES)"
}
record leaf_cells [sta::network_leaf_instance_count]
record slices [llength $slices]
puts "flat: linked [sta::network_leaf_instance_count] cells, [llength $slices] slices at [elapsed] s"

# Read each level's parasitics, the slice's once for every copy
foreach spef [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
  if {![file readable $spef]} {
    error "no parasitics at $spef"
  }
}
sta::redirect_string_begin
set spef_error [catch {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    set name [get_full_name $slice]
    read_spef -path [string map {[ \\[ ] \\]} $name] $::env(SLICE_SPEF)
  }
} message]
set spef_log [sta::redirect_string_end]
if {$spef_error} {
  error "the parasitics do not read: $message"
}
if {[regexp {(Warning|Error)[^\n]*} $spef_log warning]} {
  puts [join [lrange [split $spef_log "\n"] 0 19] "\n"]
  error "the parasitics do not match the netlists: $warning"
}
record top_spef $::env(TOP_SPEF)
record slice_spef $::env(SLICE_SPEF)
puts "flat: read parasitics at [elapsed] s"

# Refuse a driver left without parasitics where it has a load. Unused
# ports and the tree's dummy loads drive nothing, so they pass.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated 0
set partial 0
set section ""
set handle [open $out/annotation.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {[string trim $line] eq ""} continue
  if {$section eq "" || ![regexp {^( +)(\S+)$} $line -> indent name]} {
    error "annotation report: unparsed line '$line'"
  }
  if {$section eq "partially unannotated"} {
    # Each driver is indented by one space and its loads without parasitics by two
    if {[string length $indent] == 1} {
      incr partial
      puts "flat: parasitics of $name miss some of its loads"
    }
    continue
  }
  set pin [sta::get_port_pin_error driver $name]
  set loads 0
  set net [$pin net]
  if {$net ne "NULL"} {
    set others [$net connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_leaf] && [$other is_load]} {
        incr loads
      }
    }
    $others finish
  }
  if {$loads} {
    incr unannotated
    puts "flat: no parasitics on $name, which drives $loads pins"
  }
}
close $handle
record unannotated_loaded_drivers $unannotated
record partially_annotated_drivers $partial

# Read the mode's constraints as sign-off does, with the mode's case
# analysis and the tree's mean arrival for the port budgets
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set sdc_error [catch {source $::env(SDC)} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$sdc_error} {
  error "$::env(SDC) does not read: $message"
}
if {[regexp {[^\n]*(not found|matches nothing|no objects)[^\n]*} $sdc_log warning]} {
  error "$::env(SDC) names an object that is not there: $warning"
}
record sdc $::env(SDC)
if {$clocks eq "propagated"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
}
puts "flat: constraints read at [elapsed] s"

# Slack of every max and every min check, in ps
set wns [sta::worst_slack_cmd max]
set whs [sta::worst_slack_cmd min]
record setup_wns_ps [format %.2f [expr {$wns * 1e12}]]
record setup_tns_ps [format %.2f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
record setup_violations [sta::endpoint_violation_count max]
record hold_wns_ps [format %.2f [expr {$whs * 1e12}]]
record hold_tns_ps [format %.2f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
record hold_violations [sta::endpoint_violation_count min]
record endpoints [sta::endpoint_count]
puts "flat: timed at [elapsed] s"

# Paths from scan_en to every scan enable, flop SE and clock-gate SE alike.
# The functional mode holds scan_en at 0, so only the shift mode has them.
set enable_pins [get_pins -quiet -hierarchical */SE]
record scan_enable_pins [llength $enable_pins]
foreach {side name} {max setup min hold} {
  set reached [dict create]
  set worst ""
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set reached [get_full_name [get_property $path_end endpoint]] 1
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set unreached 0
  foreach pin $enable_pins {
    if {![dict exists $reached [get_full_name $pin]]} {
      incr unreached
    }
  }
  record scan_en_${name}_ps [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
  record scan_en_${name}_unreached $unreached
}
puts "flat: scan_en paths at [elapsed] s"

# Write the worst paths and endpoints
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count $paths -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${name}_paths.rpt
  report_checks -path_delay $side -group_path_count $paths -sort_by_slack -format end \
    -digits 1 > $out/${name}_ends.rpt
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $out/check_setup.rpt
set handle [open $out/check_setup.rpt]
record check_setup_lines [llength [lsearch -all -inline -not [split [read $handle] "\n"] ""]]
close $handle
puts "flat: paths written at [elapsed] s"

if {$clocks ne "propagated"} {
  record seconds [elapsed]
  record end ok
  close $summary
  puts "flat: done at [elapsed] s, clocks ideal, so no clock figures"
  exit 0
}

# Skew between related registers and latency, as the timer reports them
report_clock_skew -setup -digits 1 > $out/skew_setup.rpt
report_clock_skew -hold -digits 1 > $out/skew_hold.rpt
report_clock_latency -digits 1 > $out/latency.rpt

# Walk every clock network from its source
set network {}
set queue {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend queue $source
  }
}
while {[llength $queue]} {
  set next {}
  foreach pin $queue {
    if {[dict exists $network $pin]} continue
    dict set network $pin 1
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set to [[$edges next] to_pin]
        if {[sta::is_clock $to]} {
          lappend next $to
        }
      }
      $edges finish
    }
  }
  set queue $next
}

# Note the active edge of a sink, from its clock-to-output or check arcs
proc active_edge {pin} {
  set active ""
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return $active
}

# Give a sink's latency for each clock that reaches it, late or early, in ps
proc latencies {pin edge side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp { (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $name] time $source]) * 1e12}]
    if {![dict exists $found $name] || ($side eq "max" ? $time > [dict get $found $name] : $time < [dict get $found $name])} {
      dict set found $name $time
    }
  }
  $paths finish
  return $found
}

proc level_of {name} {
  if {[regexp {^g_rail\[(\d+)\]\.u_slice/} $name -> rail]} {
    return slice$rail
  }
  return top
}

# Write every pin of the trees with its slew, and every sink with its latency
set pins_file [open $out/clock_pins.tsv w]
set sinks_file [open $out/clock_sinks.tsv w]
puts $pins_file "pin\tlevel\tkind\tcell\tslew_ps"
puts $sinks_file "clock\tpin\tlevel\tcell\tedge\tlate_ps\tearly_ps"
set sinks 0
set written 0
set unclocked {}
dict for {pin _} $network {
  if {[$pin is_hierarchical]} continue
  incr written
  set name [get_full_name $pin]
  set instance [$pin instance]
  set cell [expr {[$pin is_top_level_port] ? "port" : [get_property $instance ref_name]}]
  set kind [expr {[$pin is_driver] ? "driver" : "load"}]
  if {![$pin is_top_level_port] && ![$pin is_driver]} {
    # A load whose cell drives no clock is a sink of the tree
    set drives 0
    set others [$instance pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_driver] && [dict exists $network $other]} {
        set drives 1
      }
    }
    $others finish
    if {!$drives} {
      set kind sink
      set edge [active_edge $pin]
      if {$edge eq ""} {
        lappend unclocked $name
        set kind "clock as data"
      } else {
        set late [latencies $pin $edge max]
        set early [latencies $pin $edge min]
        dict for {clock time} $late {
          if {![dict exists $early $clock]} {
            error "$name has a late arrival of $clock and no early one"
          }
          puts $sinks_file [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $clock $name [level_of $name] $cell $edge \
            $time [dict get $early $clock]]
          incr sinks
        }
      }
    }
  }
  puts $pins_file [format "%s\t%s\t%s\t%s\t%.2f" $name [level_of $name] $kind $cell [get_property $pin slew_max]]
}
close $pins_file
close $sinks_file
record clock_pins $written
record clock_sinks $sinks
record clock_as_data [llength $unclocked]
puts "flat: $written clock pins, $sinks sink latencies at [elapsed] s"

record seconds [elapsed]
record end ok
close $summary
puts "flat: done at [elapsed] s"
