# After global placement

# Stitch the scan chains by location while cells may still move
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Drive each scan_out port through a buffer of its own. The chain's last
# flop also feeds its functional loads, and a port needs a buffer.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer ${name}buffer]

  # Give the port's name to the new net only. Left on the chain's net, it
  # makes written Verilog join the flop and the buffer to the port.
  $bterm disconnect
  $net rename ${name}chain
  set stale [$block findNet [$bterm getName]]
  if {$stale ne "NULL"} {
    $stale rename ${name}stale
  }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  $bterm connect $port_net

  # At the top the chain's last flop sits beside the port, but the buffers
  # that placement put on the RTL's net from slice 7's scan_out to the port
  # still run out to slice 7 and back, now behind the last flop (scan_out[7]
  # 289 ps late before repair and 52 ps after, in the tree stage). Take out
  # every buffer that feeds nothing but the next one towards the port.
  if {$::env(DESIGN_NAME) eq "cre_top"} {
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
          || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Join the new cells of the stage to VDD and VSS
global_connect

# Drop the top's fences now. They hold each rail's strip logic below its
# slice in global placement, which places every region's cells over the whole
# region. With them kept, the legalizer piled the cells of rail 5 (in the
# place stage) and rail 4 (in the tree stage) into a wedge at the west edge
# of their fences and left the rest empty, and global routing overflowed
# there (3,715 edges at x = 500-530 and 600-630 um). Repair and clock
# buffers, which join no group, were also kept out of the fences.
if {$::env(DESIGN_NAME) eq "cre_top"} {
  set dropped 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr dropped
  }
  utl::info FLW 981 "Dropped $dropped placement fences after global placement"
}

