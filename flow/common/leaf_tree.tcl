# Clock tree by structure

# The tree builder balances gated branches against free ones with chains of
# delay buffers. Here every register group gets a leaf driver of its own
# beside it instead: a clock gate for a gated group, a buffer for a free one
# and for each staging macro. Every leaf driver then sits at the same depth
# of a tree of equal levels above it.

namespace eval leaf_tree {
  variable count 0
}

proc leaf_tree::dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc leaf_tree::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "No cell $name for the clock tree"
  }
  return $master
}

proc leaf_tree::pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Halve a list of {x y item} along its wider side until each part holds at
# most size items within a box of width and height adding up to at most
# span, in database units
proc leaf_tree::halve {points size span} {
  if {![llength $points]} {
    return {}
  }
  if {[llength $points] == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [halve [lrange $points 0 [expr {$half - 1}]] $size $span] \
    [halve [lrange $points $half end] $size $span]]
}

# Halve once along x and once along y, into at most four parts
proc leaf_tree::quarter {points} {
  set parts {}
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  foreach column [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    if {![llength $column]} continue
    set column [lsort -integer -index 1 $column]
    set half_column [expr {[llength $column] / 2}]
    foreach part [list [lrange $column 0 [expr {$half_column - 1}]] [lrange $column $half_column end]] {
      if {[llength $part]} { lappend parts $part }
    }
  }
  return $parts
}

proc leaf_tree::centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Put a new cell at a point inside the core, left to the legalizer
proc leaf_tree::place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Create a clock net and a cell driving it from input
proc leaf_tree::driver {master_name prefix input x y} {
  variable count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $master_name] ${prefix}_$count]
  set net [odb::dbNet_create $block clknet_${prefix}_$count]
  incr count
  $net setSigType CLOCK
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $net
  place $inst $x $y
  return $inst
}

proc leaf_tree::move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Sinks of a net as {x y iterm}
proc leaf_tree::sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend points [list {*}[pin_xy $iterm] $iterm]
  }
  return $points
}

# Give every clock gate at most size registers within span um, by copies of
# the gate beside each group, and make each gate the given cell
proc leaf_tree::split_gates {size span_um gate_master} {
  set span [expr {round($span_um * [dbu])}]
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set added 0
  foreach gate $gates {
    $gate swapMaster [master $gate_master]
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set groups [halve [sink_points $gated] $size $span]
    place $gate {*}[centre [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [master $gate_master] [$gate getName]_leaf_$added]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_leaf_$added]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      move_loads [lmap point $group {lindex $point 2}] $net
      place $copy {*}[centre $group]
      incr added
    }
  }
  utl::info FLW 961 "Clock gates: [llength $gates] in the netlist, $added copies for groups of at most $size registers"
}

# Drive the free registers on a clock net in groups of at most size, each
# from a buffer beside it, and each macro from a buffer of its own
proc leaf_tree::group_free {net size span_um buffer_master} {
  set span [expr {round($span_um * [dbu])}]
  set registers {}
  foreach point [sink_points $net] {
    set iterm [lindex $point 2]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend registers $point
  }
  set groups [halve $registers $size $span]
  foreach group $groups {
    set inst [driver $buffer_master clkleaf $net {*}[centre $group]]
    move_loads [lmap point $group {lindex $point 2}] [[$inst findITerm Y] getNet]
  }
  utl::info FLW 962 "Free registers: [llength $registers] in [llength $groups] groups of at most $size"
}

proc leaf_tree::attach_macros {net buffer_master} {
  set by_macro [dict create]
  foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin
    dict lappend by_macro $inst_name $pin
  }
  set block [ord::get_db_block]
  dict for {inst_name pins} $by_macro {
    set inst [$block findInst $inst_name]
    set first [$inst findITerm [lindex $pins 0]]
    set buffer [driver $buffer_master clkmacro $net {*}[pin_xy $first]]
    move_loads [lmap pin $pins {$inst findITerm $pin}] [[$buffer findITerm Y] getNet]
  }
  utl::info FLW 963 "Macros: [dict size $by_macro] on leaf buffers of their own"
}

# Build equal levels of buffers from root to every load of the root net,
# quartering the loads until each buffer of the last level drives at most
# fanout of them
proc leaf_tree::build_levels {root fanout buffer_master} {
  set loads [sink_points $root]
  if {![llength $loads]} {
    utl::warn FLW 968 "Clock levels: [$root getName] has no loads"
    return
  }
  set depth 0
  while {[llength $loads] > $fanout * (4 ** $depth)} {
    incr depth
  }
  set top [level $loads $depth $buffer_master]
  [$top findITerm A] connect $root
  utl::info FLW 964 "Clock levels: [llength $loads] leaf drivers below [expr {$depth + 1}] levels of $buffer_master"
}

proc leaf_tree::level {points depth buffer_master} {
  set block [ord::get_db_block]
  set inst [driver $buffer_master clktree "NULL" {*}[centre $points]]
  set net [[$inst findITerm Y] getNet]
  if {$depth == 0} {
    move_loads [lmap point $points {lindex $point 2}] $net
    return $inst
  }
  foreach part [quarter $points] {
    set child [level $part [expr {$depth - 1}] $buffer_master]
    [$child findITerm A] connect $net
  }
  return $inst
}

# Split the net from a driver to the top level into pieces of at most
# span_um, by buffers on the straight line between them. From the slice's
# south clock pin to the top level 83 um up, one BUFx24 gave 64.6 ps of
# slew at SS (cre_slice-route-4).
proc leaf_tree::repeat_root {root span_um buffer_master} {
  set driver ""
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != 1} {
    utl::warn FLW 975 "Clock root: [$root getName] has no single driver and load"
    return
  }
  lassign [pin_xy $driver] x0 y0
  lassign [pin_xy [lindex $loads 0]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {int(ceil($length / ($span_um * double([dbu]))))}]
  set net $root
  for {set i 1} {$i < $pieces} {incr i} {
    set x [expr {round($x0 + ($x1 - $x0) * $i / double($pieces))}]
    set y [expr {round($y0 + ($y1 - $y0) * $i / double($pieces))}]
    set inst [driver $buffer_master clkroot $net $x $y]
    set net [[$inst findITerm Y] getNet]
  }
  move_loads $loads $net
  utl::info FLW 976 "Clock root: [format %.1f [expr {$length / double([dbu])}]] um from [[$driver getInst] getName] in $pieces pieces"
}
