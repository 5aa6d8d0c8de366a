source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_0_start.sdc

# FILL
# The gaps that the patch left keep the 1.0 fill pattern's cells, so unchanged gaps get the same fill
# cells in the same places.
filler_placement $::env(PEC_FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
