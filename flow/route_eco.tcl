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

# Extract the routed wires and read them at each corner
# Sign-off scales the capacitance of the nominal rules for each corner.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {when} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $::env(CORNERS) {
    set factor [dict get $::env(ECO_CAP_SCALE) $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(OBJECTS_DIR)/5_2_route_${when}_$corner.spef
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_2_route_${when}_$corner.spef
  }

  # Put the extractor's scale back to one
  # adjust_rc scales from the factor it applied last, and that factor
  # outlives a new extraction: without this, the second extraction of a
  # session read every capacitance 1/0.88 times too high at both corners
  # (run R26, the figures after the route-stage repair).
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}

# Report slack, electrical checks and antennas
proc report_routed_figures {when} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -scene $corner -max]
    set tns [sta::total_negative_slack -scene $corner -max]
    set hold [sta::worst_slack -scene $corner -min]
    puts [format "eco: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $when $corner $setup $tns $hold]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
  puts "eco: $when slew [sta::max_slew_violation_count], capacitance\
    [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count] violations"
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas_$when.log]
  puts "eco: $when $antennas antenna violations"
}

# Count what the repair has to fix
proc routed_violations {} {
  set count 0
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -scene $corner -max] < 0.0 || [sta::worst_slack -scene $corner -min] < 0.0} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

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

  # Record each cell's master and place
  set cells [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set places [$inst getName] [$inst getLocation]
  }

  # Size drivers for slew and capacitance, and cells on failing setup paths
  global_route -start_incremental
  set changes [dict create]
  eco_fix_electrical slew changes
  eco_fix_electrical capacitance changes
  eco_fix_setup changes
  set reverted [eco_legalize $changes $places]
  puts "eco: pass $pass, [dict size $changes] cells sized, [llength $reverted] of them put back"
  report_routed_figures sized_$pass

  # Repair hold with buffers beside their loads
  # The buffers' short new nets carry no parasitics until the next extraction.
  set hold_miss 0
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -scene $corner -min] < 0.0} {
      set hold_miss 1
    }
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Unroute the nets of every new, resized or moved cell
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: pass $pass, [llength $changed] new, resized or moved cells, [dict size $nets] nets unrouted"
  if {[llength $changed] == 0} {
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
