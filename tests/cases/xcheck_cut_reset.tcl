# Reset connection cut

set block [ord::get_db_block]

# Disconnect a named pin, such as a slice's rst_n at the top
if {[info exists ::env(CUT_PIN)] && $::env(CUT_PIN) ne ""} {
  set name [file dirname $::env(CUT_PIN)]
  set pin [file tail $::env(CUT_PIN)]
  set cut ""
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      set cut [$inst findITerm $pin]
    }
  }
  if {$cut eq "" || $cut eq "NULL" || [$cut getNet] eq "NULL"} {
    error "no connected pin $::env(CUT_PIN)"
  }
  puts "cut: disconnecting $::env(CUT_PIN) from [[$cut getNet] getName]"
  $cut disconnect
  return
}

# Otherwise cut the reset branch of a register behind CUT_OUTPUT
set passing {^(BUF|INV|HB|CKINV)}
set register {^(SDF|DFF)}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Collect the reset tree: nets that the port CUT_RESET reaches through
# buffers, inverters and the reset synchronizer's flops
set reset_port [$block findBTerm $::env(CUT_RESET)]
if {$reset_port eq "NULL"} {
  error "no reset port $::env(CUT_RESET)"
}
set tree [dict create]
set pending [list [$reset_port getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $tree [$net getName]]} continue
  dict set tree [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [master_of $iterm]
    set pin [[$iterm getMTerm] getName]
    if {[regexp $passing $master] || ([regexp $register $master] && $pin in {D RESETN SETN})} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "cut: reset tree of $::env(CUT_RESET) has [dict size $tree] nets"

# Walk a combinational cone backwards from the given pins, breadth first,
# and return the registers it reaches and the first gate inputs on the reset
# tree, each in the order found
proc cone {pins depth_limit} {
  global tree register
  set registers {}
  set resets {}
  set seen [dict create]
  for {set depth 0} {$depth < $depth_limit && [llength $pins]} {incr depth} {
    set next {}
    foreach iterm $pins {
      set source [driver_of [$iterm getNet]]
      if {$source eq "" || [dict exists $seen $source]} continue
      dict set seen $source 1
      if {[regexp $register [master_of $source]]} {
        lappend registers [$source getInst]
        continue
      }
      foreach input [inputs_of [$source getInst]] {
        if {[dict exists $tree [[$input getNet] getName]]} {
          lappend resets $input
        } else {
          lappend next $input
        }
      }
    }
    set pins $next
  }
  return [list $registers $resets]
}

# Find a register behind the output that holds its own state and whose D
# cone takes the reset. Cutting that gate input alone can be masked while
# the slice idles, so the branch of the reset tree that feeds it is cut at
# its driver, and its other registers lose their reset too.
set output [$block findBTerm $::env(CUT_OUTPUT)]
if {$output eq "NULL"} {
  error "no output port $::env(CUT_OUTPUT)"
}
set branch ""
foreach flop [lindex [cone [list [driver_of [$output getNet]]] 10] 0] {
  lassign [cone [list [$flop findITerm D]] 10] feeding resets
  if {$flop in $feeding && [llength $resets]} {
    set branch [[lindex $resets 0] getNet]
    break
  }
}
if {$branch eq ""} {
  error "no register behind $::env(CUT_OUTPUT) holds its state and takes the reset"
}
puts "cut: $::env(CUT_OUTPUT) comes from [$flop getName] ([[$flop getMaster] getName])"

# Cut the branch from its driver, a cell or the reset port itself
set loads [llength [$branch getITerms]]
set driver [driver_of $branch]
if {$driver ne ""} {
  puts "cut: disconnecting [[$driver getInst] getName]/[[$driver getMTerm] getName] from [$branch getName]"
  $driver disconnect
  incr loads -1
} else {
  puts "cut: disconnecting the port $::env(CUT_RESET) from [$branch getName]"
  $reset_port disconnect
}
puts "cut: $loads reset loads left undriven"
