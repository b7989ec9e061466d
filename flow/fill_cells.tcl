# Filler placement on the ECO's database

# The ORFS fill step reads the route stage's 5_2_route.odb, and the ECO stage
# writes its block to 5_3_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
