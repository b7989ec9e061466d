# Repair on the routed wires

# The repair runs in the route stage's own session, after its antenna rounds
# (make route ROUTE_REPAIR=1). Read back from a saved database, the router
# saw diagonal segments in untouched wiring (DRT-1010) and left hundreds of
# thousands of markers, so the separate ECO stage had to route every net again
# (runs R12 and R13F). Here it routes only the changed nets. Cells are sized
# on the extracted wires (flow/eco_sizing.tcl); buffers are added only for
# hold, and only when a corner misses it.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source flow/eco_sizing.tcl
source flow/route_repair.tcl

read_routed_parasitics before
report_routed_figures before
report_checks -path_delay max -scenes slow -group_path_count 3 -format end

# Repair in passes, each on the extraction of the last route
# Sizing keeps every net and its extracted parasitics, so the repair decides
# on the routed wires; the resizer's own repair made the block worse here
# (runs R15 and R25): its new buffers' nets carried no parasitics while it
# decided, and legalization moved cells up to 148 um. A cell that would move
# more than ECO_MAX_MOVE_UM keeps its old size. Buffers are added only for
# hold, and only when a corner misses it. Each pass routes the changed nets
# and extracts the block again, so the next pass sees what the route did.
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  # Keep a clean routed block as it is
  if {[routed_violations] == 0} {
    puts "eco: no setup, hold, slew or capacitance violation, nothing to repair"
    break
  }
  if {[route_repair_edit $pass] == 0} {
    break
  }

  # Route the changed nets and repair their antennas
  detailed_route {*}$::all_args
  set rounds 0
  while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }

  read_routed_parasitics after_$pass
  report_routed_figures after_$pass
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end
}
