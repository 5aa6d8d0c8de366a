# The tree is built, so port budgets now count from real latencies: read the
# constraints again before repair.
set ::clock_tree_built 1
read_sdc $::env(PEC_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
