# Clock tree edits

# The tree builder puts macros on a tree of their own, which was clocked
# well apart from the registers. Take the macros' clock pins off their nets
# before the tree is built, and afterwards drive each macro from a buffer
# fed by the input net of the nearest leaf buffer, so that the macro is
# clocked with the registers around it.

proc detach_macro_clocks {masters pins} {
  set block [ord::get_db_block]
  set ::detached_macro_clocks {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend ::detached_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 940 "Detached [llength $::detached_macro_clocks] macro clock pins before the tree"
}

# Leaf buffers of the tree below a net: buffers whose output drives no
# further clock buffer
proc tree_leaf_buffers {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![string match {BUF*} [$master getName]] && ![string match {CKINV*} [$master getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set drives_buffer 0
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [string match {BUF*} [[[$load getInst] getMaster] getName]]} {
            set drives_buffer 1
          }
        }
        if {$drives_buffer} {
          lappend next [$output getNet]
        } else {
          lappend leaves $inst
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

proc attach_macro_clocks {buffer_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $buffer_master]

  # Group the detached pins by macro
  set by_macro [dict create]
  foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin net_name
    dict lappend by_macro $inst_name [list $pin $net_name]
  }

  set index 0
  dict for {inst_name entries} $by_macro {
    set inst [$block findInst $inst_name]
    set net_name [lindex $entries 0 1]
    set root [$block findNet $net_name]
    set leaves [tree_leaf_buffers $root]
    set first [$inst findITerm [lindex $entries 0 0]]
    lassign [$first getAvgXY] found x y
    set source $root
    if {[llength $leaves]} {
      # Take the input net of the nearest leaf buffer
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set source [[$best findITerm A] getNet]
    }

    # Drive the macro's clock pins from a buffer of their own beside them.
    # Each pin loads 25 fF, too much to share a leaf within the slew limit.
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
      [$inst findITerm [lindex $entry 0]] connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 942 [format "%s clock pins on %s, fed from %s" $inst_name [$buffer getName] [$source getName]]
    incr index
  }
  global_connect
}

# Put a root buffer beside the clock port, so that the port's own driver
# sees only the buffer's input and a short wire. The tree builder leaves the
# port driving the register and macro trees' roots far from the pin.
proc buffer_clock_port {port_name buffer_master} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} return
  set port_net [$port getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getName] eq "clkbuf_port_$port_name"} return

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] clkbuf_port_$port_name]
  set net [odb::dbNet_create $block clknet_port_$port_name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net

  lassign [$port getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  utl::info FLW 944 "$port_name buffered beside its pin, ahead of [llength $loads] tree roots"
}
