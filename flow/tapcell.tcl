set block [ord::get_db_block]
set db [ord::get_db]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]

# TAPS
# Rows are cut around the macros with their halos, taps go every 25 um with a
# tap at both ends of every row.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# The tap inserter skips short row pieces beside macros, so any row still
# without a tap gets one at each end.
set taps {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    lappend taps [$inst getLocation]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap $taps {
    lassign $tap x y
    if { $y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax] } {
      set covered 1
      break
    }
  }
  if { $covered } {
    continue
  }
  set width [$tap_master getWidth]
  set ends [list [$box xMin]]
  if { [$box xMax] - [$box xMin] >= 2 * $width } {
    lappend ends [expr { [$box xMax] - $width }]
  }
  foreach x $ends {
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIXED
    incr added
  }
}
utl::info FLW 951 "Added $added taps on short rows."
