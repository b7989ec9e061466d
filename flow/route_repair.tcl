# Repair after global routing

# Strip the chains of rebuffer cells that the repair leaves behind
# Run R10 kept a chain of 29 one-drive buffers (3.5 ns) on a lane path from
# the repair after global routing, the worst path of the routed block.
source flow/rebuffer_chains.tcl
global_route -start_incremental
if {[remove_rebuffer_chains global_route -global_routing] > 0} {
  repair_timing_helper -hold
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
