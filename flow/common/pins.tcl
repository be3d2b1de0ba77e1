# Pin rows

# Return the block's ports that match the patterns, in the order of the
# patterns and by ascending bit within each bus.
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set ordered {}
  foreach pattern $patterns {
    set found {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name]} continue
      if {[lsearch -exact $ordered $name] >= 0} continue
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
      lappend ordered [lindex $entry 2]
    }
  }
  if {![llength $ordered]} {
    utl::error FLW 901 "No port matches $patterns"
  }
  return $ordered
}

# Spread pins evenly along the north or south edge between two x positions
# (um), each on its own track of the given vertical layer.
proc place_pin_row {pins edge from to layer} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [lsort -integer -unique [$grid getGridX]]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  set y [expr {($edge eq "north" ? [$die yMax] : [$die yMin]) / double($dbu)}]

  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set previous -1
  set index 0
  foreach pin $pins {
    set target [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set x [lindex $tracks [track_at_or_after $tracks $target $previous]]
    if {$x eq ""} {
      utl::error FLW 902 "No free $layer track for $pin between $from and $to um"
    }
    set previous $x
    place_pin -pin_name $pin -layer $layer -location [list [expr {$x / double($dbu)}] $y] \
      -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
    incr index
  }
}

# Index of the track nearest the target that lies beyond the previous one
proc track_at_or_after {tracks target previous} {
  set best ""
  set best_distance ""
  set index 0
  foreach track $tracks {
    if {$track > $previous} {
      set distance [expr {abs($track - $target)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      } elseif {$track > $target} {
        break
      }
    }
    incr index
  }
  return $best
}
