# Clock trunk routing

# A trunk net feeds only clock buffers, inverters and clock gates, as in
# scripts/layout/clock_layers.py. Its wire must stay on the grade's trunk
# layers, with only the via stacks and short stubs at the cell pins below.

namespace eval clock_routing {
  variable clock_cell {^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$}
  variable clock_gate {^ICG\w*_ASAP7_75t_\w+$}
}

proc clock_routing::passes_clock {iterm} {
  variable clock_cell
  variable clock_gate
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp $clock_gate $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return [regexp $clock_cell $master]
}

# Trace the trees below the clock ports and return their trunk nets
proc clock_routing::trunk_nets {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen [dict create]
  set trunks {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set trunk [expr {[llength $loads] > 0}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set trunk 0 }
    }
    foreach iterm $loads {
      if {![passes_clock $iterm]} {
        set trunk 0
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$trunk} { lappend trunks $net }
  }
  return $trunks
}
