# The regions have placed the lanes. They are removed before the clock tree,
# because tree and repair buffers join no group and legalization would push
# them out of the regions into the channels. Later legalization moves cells
# only locally, so the lanes stay in their bands.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 971 "Released $released cells from their placement regions."
