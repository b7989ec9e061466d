# Timing repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair setup at both corners
# Hold waits for the clock tree, because with ideal clocks it would pad
# paths that the tree balances anyway.
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Strip the chains of rebuffer cells that the repair leaves behind
source flow/rebuffer_chains.tcl
remove_rebuffer_chains place_repair

utl::info FLW 910 "Placement violations [check_placement -verbose]."
report_metrics 3 "place repair timing" true false
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
