# Scan flops and clock gate test enable

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 930 "No scan_en port with a net"
}
set scan_enable [$enable_port getNet]

# Swap every plain flop for the SDFH of the same drive and flavour. With
# DFFHQx4 barred, mapping leaves only DFFHQN, which has QN alone like SDFH,
# and with SE low the two are the same function, so the swap adds no
# inverter. From SI to QN the flop inverts, which the chains must allow for.
# odb swaps masters only between cells with the same pins, so each flop is
# rebuilt under its own name and module. Groups are not carried over, so the
# swap must come before any fence is made.
#
# Tie each SI to the flop's own QN until the chains are stitched by location.
# That leaves no input undriven, and QN carries the load the chain will put
# on it. In shift each flop then toggles, which is harmless.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 931 "No scan flop SDFHx${drive}_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net module_net} $pins {
    set iterm [$scan_inst findITerm $pin]
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    if {$module_net ne "NULL"} {
      $iterm connect $module_net
    }
  }

  set output [$scan_inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_qn]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [$output getNet]
  incr swapped
}

# Join the clock gates' test enable to scan_en. Synthesis tied it low, so
# drop each tie cell that is left driving nothing.
set gates 0
set ties 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]]} continue
  set remaining [$tie_net getITerms]
  if {[llength $remaining] != 1} continue
  set tie [[lindex $remaining 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    incr ties
  }
}

puts "scan: $swapped flops swapped to SDFH, SE of $gates clock gates on scan_en, $ties tie cells removed"
if {[llength $kept]} {
  puts "scan: [llength $kept] flops with asynchronous set or reset kept: [lrange $kept 0 9]"
}
