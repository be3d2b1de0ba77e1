# Slew mend on extracted parasitics

# Mend the nets with a load over the target on the extraction, before any
# other edit. The placement estimate can read far below the extraction (on
# cre_top-route-5 a BUFx2 driving two loads 44 um apart read 59 ps estimated
# and 104 ps extracted), so repair on the estimate left such nets.
namespace eval eco_slew {
  variable split_ps 25
  variable split_min 8
  variable group 10

  # Match the flow's barred cells
  proc barred {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { return 1 }
    }
    return 0
  }

  # Find a stronger cell of the same family, flavour and pins
  proc stronger {cell} {
    set name [get_name $cell]
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> family drive fast flavour]} {
      return ""
    }
    set ports [lsort [lmap port [get_lib_pins -of_objects $cell] {get_name $port}]]
    # Take the smallest drive of at least twice this one, else the strongest
    set best ""
    set best_drive 0
    foreach other [lsort -unique [lmap lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {get_name $lib_cell}]] {
      if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $other -> ofamily odrive ofast oflavour]} continue
      if {$ofamily ne $family || $odrive <= $drive || [barred $other]} continue
      set equiv [lindex [get_lib_cells */$other] 0]
      if {[lsort [lmap port [get_lib_pins -of_objects $equiv] {get_name $port}]] ne $ports} continue
      set better [expr {$best eq "" ||
        ($odrive >= 2 * $drive && ($best_drive < 2 * $drive || $odrive < $best_drive)) ||
        ($odrive < 2 * $drive && $best_drive < 2 * $drive && $odrive > $best_drive)}]
      if {$better} {
        set best $other
        set best_drive $odrive
      }
    }
    return $best
  }

  # List load pins over the target as {pin slew}
  # The design's limit is lowered to the target for the read only.
  proc misses {target limit} {
    set_max_transition $target [current_design]
    set count [sta::max_slew_violation_count]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4 -no_line_splits
    set report [sta::redirect_string_end]
    set_max_transition $limit [current_design]
    set misses {}
    foreach line [split $report "\n"] {
      if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin lim slew slack]} {
        lappend misses [list $pin $slew]
      }
    }
    if {$count > 0 && ![llength $misses]} {
      utl::error FLW 982 "slew mend: $count pins over $target ps, but none was read from the report"
    }
    return $misses
  }

  proc location {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Mend the nets of pins over the target and count the edits
  proc mend {target limit buffer} {
    variable split_ps
    variable split_min
    variable group
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    set worst 0
    foreach miss [misses $target $limit] {
      lassign $miss name slew
      # Output ports are left to the port buffers
      if {[llength [get_ports -quiet $name]]} continue
      set pin [get_pins $name]
      if {![llength $pin]} {
        utl::error FLW 988 "slew mend: pin $name of the report is not found"
      }
      if {[get_property $pin direction] ne "input"} continue
      set net [get_nets -of_objects $pin]

      # Leave clock nets to the tree stage
      set clocked 0
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[llength [get_property $driver clocks]]} { set clocked 1 }
      }
      if {$clocked} continue
      dict set nets [get_full_name $net] $net
      set worst [expr {max($worst, $slew)}]
    }
    utl::info FLW 983 [format "slew mend: %d nets with load pins over %s ps (worst %.1f ps)" [dict size $nets] $target $worst]
    set edits 0
    set index 0
    dict for {name net} $nets {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set driver_slew 0
      set driver_cell ""
      if {[llength $drivers] == 1} {
        set driver_slew [get_property [lindex $drivers 0] slew_max]
        set driver_cell [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
      }
      set load_slew 0
      foreach load $loads {
        set load_slew [expr {max($load_slew, [get_property $load slew_max])}]
      }
      set wire [expr {$load_slew - $driver_slew}]

      # Split the loads of a net whose wire adds more than split_ps to its
      # driver's slew into groups with a buffer each, and give any other net
      # a stronger driver
      if {[llength $loads] > $split_min && $wire > $split_ps} {
        # Cut the loads into groups along the longer side of their box
        set points {}
        set xs {}
        set ys {}
        foreach load $loads {
          lassign [location $load] x y
          lappend points [list $load $x $y]
          lappend xs $x
          lappend ys $y
        }
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set points [lsort -real -index $axis $points]
        set groups [expr {int(ceil([llength $points] / double($group)))}]
        set size [expr {int(ceil([llength $points] / double($groups)))}]
        for {set start 0} {$start < [llength $points]} {incr start $size} {
          set part [lrange $points $start [expr {$start + $size - 1}]]
          set sx 0
          set sy 0
          set pins {}
          foreach point $part {
            lassign $point load x y
            lappend pins $load
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
          }
          set x [expr {$sx / double([llength $part]) / $dbu}]
          set y [expr {$sy / double([llength $part]) / $dbu}]
          insert_buffer -buffer_cell $buffer -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name eco_slew_buf_$index
          incr index
          incr edits
        }
        utl::info FLW 984 [format "slew mend: %s (%d loads, %.1f ps at the driver, %.1f ps at the loads) cut into %d groups" \
          $name [llength $loads] $driver_slew $load_slew $groups]
      } elseif {$driver_cell ne ""} {
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [stronger [lindex [get_lib_cells */$driver_cell] 0]]
        if {$master eq ""} {
          utl::warn FLW 985 "slew mend: $name ($load_slew ps) has no stronger driver than $driver_cell"
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        incr edits
        utl::info FLW 986 [format "slew mend: %s (%.1f ps at the driver, %.1f ps at the loads): %s to %s" \
          $name $driver_slew $load_slew $driver_cell $master]
      } else {
        utl::warn FLW 987 "slew mend: $name ($load_slew ps) has no single cell driver"
      }
    }
    return $edits
  }
}
