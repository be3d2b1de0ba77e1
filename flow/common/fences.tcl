# Keep new cells inside the fence they are put in
#
# Repair and hold buffers join no group, and OpenROAD keeps every cell that
# is not a member out of a fence. The top's strip logic is all fenced, so its
# hold buffers were pushed into the few free rows between the fences and the
# slices, and the tree stage's legalization failed once those were full
# (DPL-0036 on g_rail[5].u_queue/place21509). Before each legalization, every
# cell outside a group that sits inside a fence joins that fence's group.

proc join_fence_groups {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {![llength $boxes]} return
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $boxes {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  if {$joined} {
    utl::info FLW 980 "Fences: $joined cells joined the fence they sit in"
  }
}

# Every legalization of the level joins new cells first
if {[info commands ::detailed_placement_unfenced] eq ""} {
  rename ::detailed_placement ::detailed_placement_unfenced
  proc ::detailed_placement {args} {
    ::join_fence_groups
    ::detailed_placement_unfenced {*}$args
  }
}
