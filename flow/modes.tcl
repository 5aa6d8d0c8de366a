# Scan shift has hold paths of its own: every port is timed on scan_clk and
# the resets bypass their synchronizers. Both modes are loaded so that a
# repair sees shift hold and functional setup at once. The first set_mode
# takes over the loaded corners for shift, and the functional mode gets both
# corners again beside it.
proc pec_load_modes { parasitics } {
  set ::clock_tree_built 1
  set_mode shift
  read_sdc $::env(PEC_SHIFT_SDC)

  set_mode func
  define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
  define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
  read_sdc $::env(PEC_FUNC_SDC)
  estimate_parasitics $parasitics
}
