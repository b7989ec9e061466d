# Routed block ECO round

# The ECO stage repairs the routed block of the route stage on its extracted
# wires. Each round runs in an openroad session of its own on 5_3_eco.odb,
# since with the trunk's FIXED wires a second detailed_route in one session
# left clock nets without wires (run R29). ECO_ROUND names the round
# (repair_PASS or antenna), ECO_EDIT = 0 makes a repair round only extract
# and report, and the session writes clean, routed, open or stuck to
# ECO_ROUND_STATUS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set status_file $::env(ECO_ROUND_STATUS)
file delete $status_file

# Bound the register reset's test bypass into the core clock
# In shift the register reset reaches the core clock's record and request
# synchronizer straight from the pin, and both clocks run in step at 25 MHz.
# The flow SDC leaves both clocks at their functional periods, so it timed
# recovery against the nearest core edge and left no room for the removal's
# hold buffers (run R50, -1.68 ns removal at sign-off). Like the core reset's
# test paths, this path gets five core periods, and removal stays checked at
# the launch edge. The bound on the reset synchronizer pins takes precedence.
set_max_delay 36.0 -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_clocks clk_core]

# Take the router's arguments of the route stage
set all_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc_$round.rpt]
append_env_var all_args dbProcessNode -db_process_node 1
append_env_var all_args OR_SEED -or_seed 1
append_env_var all_args OR_K -or_k 1
append_env_var all_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var all_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var all_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var all_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var all_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend all_args -verbose 1

# Define the trunk route's procedures without running its route
# Its last command routes the trunk, so only its proc commands are evaluated.
namespace eval trunk_route {}
set stream [open flow/trunk_route.tcl]
set command ""
foreach line [split [read $stream] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc trunk_route::} $command]} {
      eval $command
    }
    set command ""
  }
}
close $stream

# Write the round's outcome for the stage script
proc round_status {status_file status} {
  set stream [open $status_file w]
  puts $stream $status
  close $stream
  puts "eco round: $status"
}

# Count the trunk wires and their FIXED paths
proc trunk_paths {block} {
  set wires 0
  set fixed 0
  foreach net [trunk_route::nets $block] {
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
puts "eco round: $round, [lindex $trunk_before 0] trunk wires with [lindex $trunk_before 1] FIXED paths"

# Route the changed nets beside the trunk at its rule's spacing
# The spacing obstructions of the route stage are added for this route and
# removed again before the database is written.
proc route_beside_trunk {block all_args} {
  if {[llength [$block getObstructions]]} {
    utl::error FLW 970 "eco round: the block holds [llength [$block getObstructions]] obstructions before the route"
  }
  trunk_route::add_spacing_obstructions $block
  detailed_route {*}$all_args
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  odb::dbProperty_destroy [odb::dbIntProperty_find $block trunk_spacing_obstructions]
}

# Run the round
if {$round eq "antenna"} {
  if {[check_antennas] == 0} {
    round_status $status_file clean
    exit
  }
  repair_antennas
  route_beside_trunk $block $all_args
} elseif {[regexp {^repair_([0-9]+)$} $round -> pass]} {
  source flow/eco_sizing.tcl
  source flow/route_repair.tcl
  read_routed_parasitics eco_before_$pass
  report_routed_figures eco_before_$pass
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  if {[routed_violations] == 0} {
    puts "eco: no setup, hold, slew or capacitance violation, nothing to repair"
    round_status $status_file clean
    exit
  }
  if {!$::env(ECO_EDIT)} {
    puts "eco: violations left after the last pass"
    round_status $status_file open
    exit
  }
  if {[route_repair_edit eco_$pass] == 0} {
    puts "eco: violations left that the repair does not change"
    round_status $status_file stuck
    exit
  }
  route_beside_trunk $block $all_args
} else {
  utl::error FLW 971 "eco round: unknown round $round"
}

# Stop unless every net is routed and the trunk kept its wires
if {![design_is_routed]} {
  utl::error FLW 972 "eco round: $round left unrouted nets"
}
set trunk_after [trunk_paths $block]
puts "eco round: after $round, [lindex $trunk_after 0] trunk wires with [lindex $trunk_after 1] FIXED paths"
if {$trunk_after ne $trunk_before} {
  utl::error FLW 973 "eco round: $round changed the trunk wires ($trunk_before before, $trunk_after after)"
}
write_db $::env(RESULTS_DIR)/5_3_eco.odb
round_status $status_file routed
