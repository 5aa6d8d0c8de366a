# New buffers join no group, and legalization would push them out of the
# regions. Each such cell that lies inside a region joins that region's group.
set block [ord::get_db_block]
set adopted 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  if { $group == "" || $group == "NULL" } {
    continue
  }
  set boxes [$region getBoundaries]
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    if { [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
}
utl::info FLW 961 "$adopted placed cells joined the region they lie in."
