# Port registers held to the mean clock arrival

source /opt/signoff/sdc.tcl

namespace eval ::port_skew {
  variable buffer_cell BUFx2_ASAP7_75t_L
  # Delay of one such buffer on a single clock pin at the slow corner,
  # estimated low so that the count errs towards one buffer more
  variable buffer_ps 14.0
  variable most 5
}

# Registers that a port reaches or that reach a port through logic, for the
# ports that carry the level's functional traffic, as clock pins. The walk
# runs on the database: it stops at registers, latches and clock gates, and
# crosses a macro only along the combinational arcs of its Liberty view (in
# the slice, cfg_enable and rst_n to its readies and valids, so the top's
# cfg_enable and reset stages are port registers too).
proc ::port_skew::is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

# {master {pin {pins}}}: a macro's combinational arcs, forward or backward
proc ::port_skew::macro_arcs {master forward} {
  variable arcs
  set key [list $master $forward]
  if {![info exists arcs($key)]} {
    set found [dict create]
    foreach cell [get_lib_cells -quiet */$master] {
      foreach set [$cell timing_arc_sets] {
        if {[$set role] ne "combinational"} continue
        set from [get_name [$set from]]
        set to [get_name [$set to]]
        if {$forward} {
          dict lappend found $from $to
        } else {
          dict lappend found $to $from
        }
      }
    }
    set arcs($key) $found
  }
  return $arcs($key)
}

proc ::port_skew::walk {nets forward} {
  set seen [dict create]
  set found [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$forward == [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set arcs [::port_skew::macro_arcs [$master getName] $forward]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $arcs $pin]} {
          foreach other [dict get $arcs $pin] {
            set next [[$inst findITerm $other] getNet]
            if {$next ne "NULL"} {
              lappend nets $next
            }
          }
        }
        continue
      }
      if {[::port_skew::is_stop $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward != [$other isOutputSignal]} continue
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend nets $next
        }
      }
    }
  }
  dict keys $found
}

proc ::port_skew::port_registers {latencies clock} {
  set by_inst [dict create]
  dict for {pin corners} [dict get $latencies $clock] {
    dict set by_inst [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[regexp {clk|rst_n|^scan_} [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs $net
    }
  }
  set found [dict create]
  foreach name [concat [::port_skew::walk $inputs 1] [::port_skew::walk $outputs 0]] {
    if {[dict exists $by_inst $name]} {
      dict set found [dict get $by_inst $name] 1
    }
  }
  dict keys $found
}

# Slow-corner latency of a clock pin, in ps
proc ::port_skew::latency_ps {corners} {
  set worst ""
  dict for {corner seconds} $corners {
    if {$worst eq "" || $seconds > $worst} {
      set worst $seconds
    }
  }
  expr {$worst * 1e12}
}

# Delay each port register that is early of the clock's mean arrival by more
# than the target, with buffers between its leaf net and its clock pin, and
# report any late one, which this cannot mend. Sign-off holds every register
# on a port path to within 5% of the period (62.5 ps of core_clk) of the
# clock's mean arrival at its registers, at every corner, and the tree
# builder balances leaves, not port registers. One on a short leaf came 71 ps
# early at SS in the top's first routed pass (g_rail[7].cfg_enable_stage2)
# after the flow's estimate had put it within 40 ps, so the routed-block ECO
# runs this on the extracted block ahead of its timing repair. Arrivals are
# measured at the slow corner, as for the port budgets.
proc ::port_skew::balance {clock target_ps dry} {
  variable buffer_cell
  variable buffer_ps
  variable most
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    utl::error FLW 965 "No register latencies for $clock"
  }
  set all [dict get $latencies $clock]
  set sum 0.0
  dict for {pin corners} $all {
    set sum [expr {$sum + [::port_skew::latency_ps $corners]}]
  }
  set mean [expr {$sum / [dict size $all]}]
  set registers [::port_skew::port_registers $latencies $clock]
  set early 0
  set late 0
  set added 0
  set lowest 0.0
  set highest 0.0
  foreach pin $registers {
    set latency [::port_skew::latency_ps [dict get $all $pin]]
    set offset [expr {$latency - $mean}]
    set lowest [expr {min($lowest, $offset)}]
    set highest [expr {max($highest, $offset)}]
    if {$offset > $target_ps} {
      incr late
      utl::warn FLW 966 [format "%s port register %s %.1f ps late of the mean %.1f ps" $clock [get_full_name $pin] $offset $mean]
      continue
    }
    if {$offset >= -$target_ps} continue
    incr early
    if {$dry} continue
    set count [expr {min($most, int(ceil((-$offset - $target_ps / 2.0) / $buffer_ps)))}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    lassign [$inst getLocation] x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location $location \
        -buffer_name "clkskew_${name}_$index" -net_name "clkskew_${name}_$index"
      incr added
    }
    utl::info FLW 967 [format "%s port register %s %.1f ps early of the mean %.1f ps: %d buffers" \
      $clock [get_full_name $pin] [expr {-$offset}] $mean $count]
  }
  utl::info FLW [expr {$dry ? 964 : 963}] [format "%s: %d port registers from %.1f to %+.1f ps of the mean %.1f ps; %d early and %d late by more than %s ps, %d delay buffers" \
    $clock [llength $registers] $lowest $highest $mean $early $late $target_ps $added]
  return $early
}
