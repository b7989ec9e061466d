# Routed block repair steps

# Extract the routed wires and read them at each corner
# Sign-off scales the capacitance of the nominal rules for each corner. The
# extraction runs on a copy of the database in a session of its own
# (flow/extract_corners.tcl), since the extractor drops the router's minimum
# area patches from the wires that it reads.
proc read_routed_parasitics {when} {
  set odb $::env(OBJECTS_DIR)/5_2_route_$when.odb
  set spef $::env(OBJECTS_DIR)/5_2_route_${when}_CORNER.spef
  write_db $odb
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(ROUTE_EXTRACT_TCL) \
    >$::env(LOG_DIR)/5_2_route_extract_$when.log 2>@1
  file delete $odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $spef]
  }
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
# Setup counts against the sizing's own margin, so that a pass runs until the
# routed block holds that margin or the passes run out.
proc routed_violations {} {
  set count 0
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -scene $corner -max] < $::env(ECO_SETUP_MARGIN) || [sta::worst_slack -scene $corner -min] < 0.0} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

# Size, buffer for hold and unroute the changed nets
# Returns the number of new, resized or moved cells.
proc route_repair_edit {pass} {
  set block [ord::get_db_block]
  # Record each cell's master and place
  set cells [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }

  # Size drivers for slew and capacitance, and cells on failing setup paths
  global_route -start_incremental
  set changes [dict create]
  set ::eco_buffers {}
  set ::eco_electrical {}
  eco_fix_electrical slew changes
  eco_fix_electrical capacitance changes
  eco_fix_setup changes
  set reverted [eco_legalize $changes $places]
  puts "eco: pass $pass, [dict size $changes] cells sized, [llength $reverted] of them put back"

  # Buffer a driver over its limit whose larger size was put back
  # In run R49 a spare flop 0.53 ns over the slew limit could not grow in
  # place in either pass and stayed over it.
  foreach entry $::eco_electrical {
    lassign $entry inst kind
    if {$inst in $reverted} {
      eco_buffer_driver $kind $inst [get_name [get_lib_cells -of_objects [get_cells $inst]]] "larger size put back"
    }
  }

  # Legalize the new buffers beside their drivers
  if {[llength $::eco_buffers]} {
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
    puts "eco: pass $pass, [llength $::eco_buffers] buffers for slew or capacitance"
  }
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
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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
  return [llength $changed]
}
