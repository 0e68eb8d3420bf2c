# Before each legalization: cells added since the floorplan join the fence
# they were placed in
#
# Repair buffers, scan buffers and lockup latches belong to no group, and the
# detailed placer would push them out of every fence, tens of um from their
# nets. Each one that lies over a fence joins that fence's group instead.
# Fences span the strip's height, so their x range decides.

set block [ord::get_db_block]
set boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box xMax] $group]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set x [lindex [$inst getLocation] 0]
  foreach box $boxes {
    lassign $box left right group
    if {$x >= $left && $x < $right} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "top fence members: $joined cells joined a fence"
