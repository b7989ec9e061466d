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

# Reset pins whose removal holds by less than the margin at some corner
proc removal_misses {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $::env(ECO_REMOVAL_MARGIN)] {
      if {[$end check_role] eq "removal"} {
        lappend pins [get_full_name [$end pin]]
      }
    }
  }
  return [lsort -unique $pins]
}

# Worst slack at a pin over the corners
proc pin_worst_slack {pin_name min_max} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    foreach end [find_timing_paths -path_delay $min_max -scenes $corner -to [get_pins $pin_name] \
                   -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
  }
  return $worst
}

# Pad the removal of reset pins under the margin with a delay cell at the pin
# The hold repair leaves a reset pin whose recovery slack is smaller than the
# delay of its hold buffer: the core reset synchronizer's removal in shift
# held by 0.010 ns at fast after run R50's first ECO. Each such pin gets the
# smallest cell of the list that brings removal to the margin at every corner
# while recovery keeps the sizing's setup margin, or else the largest cell
# that keeps that margin, and no cell where even the smallest would not.
# Returns the number of cells inserted.
proc pad_removals {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells $::env(ECO_REMOVAL_CELLS)
  set inserted 0
  foreach pin_name [removal_misses] {
    set removal [pin_worst_slack $pin_name min]
    set recovery [pin_worst_slack $pin_name max]
    lassign [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pin_name] \
      -buffer_name eco_removal -net_name eco_removal_net \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]]
    set name [[sta::sta_to_db_inst $buffer] getName]
    set kept ""
    foreach cell $cells {
      replace_cell $name $cell
      if {[pin_worst_slack $pin_name max] < $::env(ECO_SETUP_MARGIN)} {
        break
      }
      set kept $cell
      if {[pin_worst_slack $pin_name min] >= $::env(ECO_REMOVAL_MARGIN)} {
        break
      }
    }
    if {$kept eq ""} {
      remove_buffers [list $name]
      puts [format "eco: removal at %s %.3f ns, recovery %.3f ns, no room for a pad" $pin_name $removal $recovery]
      continue
    }
    replace_cell $name $kept
    lappend ::eco_removal_pads $name
    incr inserted
    puts [format "eco: removal at %s %.3f ns, recovery %.3f ns, padded by %s (%s): removal %.3f ns, recovery %.3f ns" \
      $pin_name $removal $recovery $name $kept [pin_worst_slack $pin_name min] [pin_worst_slack $pin_name max]]
  }
  return $inserted
}

# Legalize the removal pads and unroute their nets
proc place_removal_pads {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $::eco_removal_pads && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets [dict create]
  foreach name $::eco_removal_pads {
    foreach iterm [[$block findInst $name] getITerms] {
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
  puts "eco: [llength $::eco_removal_pads] removal pads placed, [dict size $nets] nets unrouted"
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
  set removal [removal_misses]
  puts "eco: eco_before_$pass [llength $removal] reset pins with removal under $::env(ECO_REMOVAL_MARGIN) ns"
  if {[routed_violations] == 0 && [llength $removal] == 0} {
    puts "eco: no setup, hold, slew or capacitance violation and no removal under the margin, nothing to repair"
    round_status $status_file clean
    exit
  }
  if {!$::env(ECO_EDIT)} {
    puts "eco: setup under the sizing margin, a violation or a removal under the margin left after the last pass"
    round_status $status_file open
    exit
  }
  set changes [route_repair_edit eco_$pass]
  set ::eco_removal_pads {}
  global_route -start_incremental
  incr changes [pad_removals]
  place_removal_pads $block
  global_route -end_incremental
  if {$changes == 0} {
    puts "eco: what is left is not changed by the repair"
    round_status $status_file stuck
    exit
  }
  report_routed_figures padded_$pass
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
