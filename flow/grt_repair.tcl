# Repair after global routing

# Balance the leaf trees on global routing parasitics
# Routed, the tree of run R13 spread over 0.39 ns at slow against 0.19 ns on
# placement parasitics, because the taps south of the array feed their
# registers round the banks. Its global route shows the same detours: the
# latest register arrivals of the leaf trees spread over 0.25 ns there,
# against the 0.10 ns that the balance after the tree had left.
set ::env(CLOCK_BALANCE_PASSES) 0
set ::env(CLOCK_BALANCE_LEAF_PASSES) 0
source flow/clock_balance.tcl
for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_GRT_PASSES)} {incr pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set added [balance_pass 0 grt]

  # Estimate the edited nets once on placement parasitics
  # Nets made by script during an incremental route otherwise leave the
  # estimator inconsistent, and the next repair stops with EST-0104.
  estimate_parasitics -placement
  source flow/trunk_rule.tcl
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
  if {$added == 0} {
    break
  }
}

# Pad the early leaf buffers on global routing parasitics
# A lag group's gated tree spans the group, and on the global route of trial
# R42 its registers spread over up to 0.23 ns inside the one tree, which the
# balance of the trees' latest arrivals leaves alone. The registers then
# spread over 0.318 ns, over the 0.30 ns skew bar (run R40: 0.342 ns on the
# global route, 0.350 ns routed). Each leaf buffer whose latest register ends
# more than CLOCK_BALANCE_GRT_LEAF_TOLERANCE early gets delay cells.
for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_GRT_LEAF_PASSES)} {incr pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set added [balance_pass 1 grt]
  estimate_parasitics -placement
  source flow/trunk_rule.tcl
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_leaf_balance.rpt
  if {$added == 0} {
    break
  }
}

# Report the balance that global routing reads
estimate_parasitics -global_routing
set arrivals [dict values [leaf_arrivals 0]]
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6
      && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend register_arrivals $arrival
  }
}
puts [format "grt: %d leaf trees, latest register arrival %.3f to %.3f ns after the balance, registers %.3f to %.3f ns" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]

# Stop when the registers spread over the skew bar
# The routed spread follows the global route's (run R40: 0.342 and 0.350 ns,
# run R44: 0.332 ns both), so a detailed route would not close it.
set register_spread [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
if {$register_spread > $::env(CLOCK_SKEW_LIMIT)} {
  utl::error FLW 972 [format "grt: registers spread over %.3f ns after the balance, over the %.2f ns skew bar" \
    $register_spread $::env(CLOCK_SKEW_LIMIT)]
}

# Repair slew, capacitance, setup and hold with the balanced tree
# Setup and hold are repaired with margins here, since sign-off read setup
# 0.12 ns and 0.18 ns worse than this stage did in runs R13 and R14, and hold
# at fast on an SRAM address 0.11 ns worse in run R14. The resizer routes its own new nets
# on these parasitics, so only the legalization is wrapped in an incremental
# route, as in the stock step.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt

estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_2.rpt

# Strip the chains of rebuffer cells that the repairs leave behind
# On global routing parasitics the buffer move rebuffers the same adder nets
# again and again, and left chains of up to 27 sg13g2_buf_1 cells within 30 um
# of each other (3.3 ns at slow, with 1.87 ns of hold slack to spare at fast,
# run R17). Without buffer moves, the repair here ended at -0.16 ns (run R20).
source flow/rebuffer_chains.tcl
set chain [rebuffer_chain_cells]
puts "grt: [llength $chain] rebuffer cells in chains"
if {[llength $chain] > 0} {
  # Reconnect each chain's loads to the chain's input, then delete its cells
  # The removal command crashed the global router in the net merge (signal 11
  # in GlobalRouter::removeNet, run R22), so the chains are taken out by hand
  # inside an incremental route, and their emptied nets are deleted after it.
  global_route -start_incremental
  set block [ord::get_db_block]
  set in_chain [dict create]
  foreach name $chain {
    dict set in_chain $name 1
  }
  set removed 0
  set emptied {}
  foreach name $chain {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[dict exists $in_chain $driver]} {
      continue
    }
    # Walk the chain from its head to its tail
    set cells [list $inst]
    set output [[$inst findITerm X] getNet]
    while {1} {
      set next ""
      set loads 0
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
          if {[dict exists $in_chain [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "" || $loads != 1} {
        break
      }
      lappend cells $next
      set output [[$next findITerm X] getNet]
    }
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach cell $cells {
      set net [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      lappend emptied $net
      incr removed
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chain_removal.rpt
  foreach net $emptied {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "grt: $removed rebuffer cells removed"
  estimate_parasitics -global_routing
  repair_design_helper
  repair_timing_helper -setup -skip_buffering
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
  estimate_parasitics -global_routing
  repair_timing_helper -hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains_hold.rpt
}

# Repair antennas with a ratio margin
# The detailed router's wires are longer than the global route's, and run R13
# found 100 antenna violations after detailed routing where the global route
# had none. Repairing down to a lower ratio here leaves fewer for the rounds
# after detailed routing.
repair_antennas -iterations 3 -ratio_margin $::env(GRT_ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log

# Repair slew and capacitance on the diodes' nets
# Diodes load nets that the repair before them had passed (6 pins over the
# slew limit on such a net in run R13). After the delay cells of the balance,
# this repair has stopped with EST-0104, so a failure is reported and the
# stage goes on without it.
estimate_parasitics -global_routing
if {[catch {repair_design_helper} message]} {
  puts "grt: the repair after the antenna repair stopped: $message"
} else {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_3.rpt

  # Repair setup once more after the buffers on the diodes' nets
  # In run R16 those buffers took setup from +0.058 ns back to -0.05 ns. No
  # buffers here, so that no new chain is left.
  estimate_parasitics -global_routing
  repair_timing_helper -setup -skip_buffering
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_3.rpt
  check_antennas
}

# Report the result
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
write_guides $::env(RESULTS_DIR)/route.guide
