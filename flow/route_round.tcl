# Route repair round

# With the trunk route, the trunk wires are FIXED, and a second detailed_route
# in one openroad session then left clock nets without wires (run R29). Each
# antenna round and each repair pass after the block's route therefore runs
# in a session of its own on the saved route database (flow/stage.sh). The
# first detailed_route of a session routed the changed nets and kept the
# trunk. ROUTE_ROUND names the round (antenna, eco_PASS or unblock, which
# removes the trunk's spacing obstructions after the last round), and the
# session writes clean or routed to ROUTE_ROUND_STATUS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set round $::env(ROUTE_ROUND)
set status_file $::env(ROUTE_ROUND_STATUS)
file delete $status_file

# Take the router's arguments of the route stage
set all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_$round.rpt]
append_env_var all_args dbProcessNode -db_process_node 1
append_env_var all_args OR_SEED -or_seed 1
append_env_var all_args OR_K -or_k 1
append_env_var all_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var all_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var all_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var all_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var all_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend all_args -verbose 1

# Write the round's outcome for the stage script
proc round_status {status_file status} {
  set stream [open $status_file w]
  puts $stream $status
  close $stream
  puts "route round: $status"
}

# Count the trunk wires and their FIXED paths
proc trunk_paths {block} {
  set wires 0
  set fixed 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "trunk"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wires
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT]} {
        if {[$decoder getWireType] eq "FIXED"} {
          incr fixed
        }
      }
    }
  }
  return [list $wires $fixed]
}
set trunk_before [trunk_paths $block]
puts "route round: $round, [lindex $trunk_before 0] trunk wires with [lindex $trunk_before 1] FIXED paths"

# Count the trunk's spacing obstructions (flow/trunk_route.tcl)
proc spacing_obstructions {block} {
  set property [odb::dbIntProperty_find $block trunk_spacing_obstructions]
  if {$property eq "NULL"} {
    utl::error FLW 965 "route round: the block does not record the trunk's spacing obstructions"
  }
  set count [llength [$block getObstructions]]
  if {$count != [$property getValue]} {
    utl::error FLW 966 "route round: $count obstructions in the block, [$property getValue] added beside the trunk"
  }
  return $count
}
puts "route round: [spacing_obstructions $block] spacing obstructions beside the trunk"

# Run the round
if {$round eq "unblock"} {
  # Remove the spacing obstructions after the last round
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  odb::dbProperty_destroy [odb::dbIntProperty_find $block trunk_spacing_obstructions]
  puts "route round: spacing obstructions removed, [llength [$block getObstructions]] left"
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  round_status $status_file clean
  exit
} elseif {$round eq "antenna"} {
  if {[check_antennas] == 0} {
    round_status $status_file clean
    exit
  }
  repair_antennas
  detailed_route {*}$all_args
} elseif {[regexp {^eco_([0-9]+)$} $round -> pass]} {
  source flow/eco_sizing.tcl
  source flow/route_repair.tcl
  read_routed_parasitics before_$pass
  report_routed_figures before_$pass
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end
  if {[routed_violations] == 0} {
    puts "eco: no setup, hold, slew or capacitance violation, nothing to repair"
    round_status $status_file clean
    exit
  }
  if {[route_repair_edit $pass] == 0} {
    round_status $status_file clean
    exit
  }
  detailed_route {*}$all_args
} else {
  utl::error FLW 960 "route round: unknown round $round"
}

# Stop unless every net is routed and the trunk kept its wires
if {![design_is_routed]} {
  utl::error FLW 961 "route round: $round left unrouted nets"
}
set trunk_after [trunk_paths $block]
puts "route round: after $round, [lindex $trunk_after 0] trunk wires with [lindex $trunk_after 1] FIXED paths"
if {$trunk_after ne $trunk_before} {
  utl::error FLW 962 "route round: $round changed the trunk wires ($trunk_before before, $trunk_after after)"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
round_status $status_file routed
