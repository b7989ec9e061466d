# Core clock H-tree

# The H-tree spans the core in CLOCK_HTREE_LEVELS binary levels, alternately
# split east-west and north-south, so its taps sit at the centers of a grid of
# 2^(levels/2) by 2^(levels/2) regions. Every clk_core register and SRAM clock
# pin moves to the tap of its region, and the tree builder then builds only the
# leaf trees below the taps and below the lag clock gates.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set levels $::env(CLOCK_HTREE_LEVELS)
set columns [expr {1 << (($levels + 1) / 2)}]
set rows [expr {1 << ($levels / 2)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set region_width [expr {double($core_width) / $columns}]
set region_height [expr {double($core_height) / $rows}]
set root_net [[$block findBTerm clk_core] getNet]

# Find the macro keep-outs
set halo [expr {round(($::env(MACRO_HALO_UM) + 2.0) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Move a point out of any macro keep-out, to the nearest free edge
# Stacked banks nearly abut, so an edge of one keep-out can lie inside the
# next, and only a point clear of every keep-out is taken.
proc inside_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc clear_of_macros {x y} {
  set box [inside_keepout $x $y]
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    set moves [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    foreach move $moves {
      if {[inside_keepout [lindex $move 1] [lindex $move 2]] eq ""} {
        set x [lindex $move 1]
        set y [lindex $move 2]
        break
      }
    }
  }
  set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - 20000)}]
  set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - 4000)}]
  return [list $x $y]
}
set ::keepouts $keepouts
set ::core $core

# Collect the sinks of the core clock
# A group's lag registers spread over the whole area of the group, about 1 mm
# by 0.35 mm, so the tree below a group's clock gate is several levels deeper
# than a tap's. The group gates therefore skip the lower H-tree levels. Each
# gate moves to the middle of its registers, and the gates of one group share a
# feeder buffer on the H-tree node of level CLOCK_GATE_LEVEL. The feeder line
# has a repeater at least every CLOCK_FEEDER_SPACING_UM, since a single buffer
# over 1 mm of it gave a 0.48 ns transition at slow.
set gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend sinks $iterm
  }
}
foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    lassign [clear_of_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}

# Give each lane's sinks in the band of its banks a tap of their own
# On the region taps a lane's registers hung on six taps that parted at the
# second level, and its Q add lost 0.29 ns between launch and capture after
# the late derate (run R40). The lane's registers north of the band stay on
# their region taps, since a tree to them would go round the bank column.
array unset lane_band
array unset lane_column
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane([0-3])[./]u_bank_[iq][./]macro$} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    if {[info exists lane_band($lane)]} {
      lassign $lane_band($lane) y0 y1
      set lane_band($lane) [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
    } else {
      set lane_band($lane) [list [$box yMin] [$box yMax]]
    }
    set lane_column($lane) [list [$box xMin] [$box xMax]]
  }
}
if {[array size lane_band] != 4} {
  utl::error FLW 970 "cts: found the banks of [array size lane_band] lanes, expected 4"
}
array unset lane_sinks
set kept_sinks {}
# Spare flops in a lane's channel join that lane's tap
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set joined 0
    foreach lane [array names lane_band] {
      lassign $lane_band($lane) y0 y1
      lassign $lane_column($lane) x0 x1
      if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} {
        lappend lane_sinks($lane) [list $iterm $x $y]
        set joined 1
      }
    }
    if {$joined} {
      continue
    }
  }
  if {[regexp {^u_lane([0-3])[./]} [$inst getName] -> lane]} {
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign $lane_band($lane) y0 y1
    if {$y >= $y0 && $y <= $y1} {
      lappend lane_sinks($lane) [list $iterm $x $y]
      continue
    }
  }
  lappend kept_sinks $iterm
}
set lane_sink_count [expr {[llength $sinks] - [llength $kept_sinks]}]
set sinks $kept_sinks
set lane_taps {}
foreach lane [lsort [array names lane_sinks]] {
  set sum_x 0
  set sum_y 0
  foreach entry $lane_sinks($lane) {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set count [llength $lane_sinks($lane)]
  lassign [clear_of_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  set master [[ord::get_db] findMaster $::env(CLOCK_HTREE_BUFFER)]
  set tap [odb::dbInst_create $block $master clk_core_lane$lane]
  $tap setLocation [expr {$x - [$master getWidth] / 2}] $y
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_lane${lane}_net]
  $net setSigType CLOCK
  [$tap findITerm X] connect $net
  foreach entry $lane_sinks($lane) {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend lane_taps $tap
  puts [format "cts: lane %d tap at x = %.1f um, y = %.1f um, %d sinks" $lane [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $count]
}

# The clock input of a clock gate or a lane tap
proc clock_input {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

# Sort the sinks into regions
proc region_of {x y} {
  set column [expr {int(($x - [$::core xMin]) / $::region_width)}]
  set row [expr {int(($y - [$::core yMin]) / $::region_height)}]
  return [list [expr {min(max($column, 0), $::columns - 1)}] [expr {min(max($row, 0), $::rows - 1)}]]
}
set ::region_width $region_width
set ::region_height $region_height
set ::columns $columns
set ::rows $rows
array unset ::region_sinks
array unset ::region_gates
set spare_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_sinks [list $iterm $x $y]
  } else {
    lappend ::region_sinks([join [region_of $x $y] ,]) [list $iterm $x $y]
  }
}

# Hang each other spare flop on the nearest region that has sinks
# A spare alone in a region would add a tap and a branch of the H-tree there.
set moved_spares 0
foreach entry $spare_sinks {
  lassign $entry iterm x y
  set region [join [region_of $x $y] ,]
  if {![info exists ::region_sinks($region)]} {
    set best ""
    foreach other [array names ::region_sinks] {
      lassign [split $other ,] column row
      set cx [expr {[$core xMin] + ($column + 0.5) * $region_width}]
      set cy [expr {[$core yMin] + ($row + 0.5) * $region_height}]
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set region $best
    incr moved_spares
  }
  lappend ::region_sinks($region) $entry
}
puts "cts: [llength $spare_sinks] spare flops on region taps, $moved_spares of them from regions without other sinks"
array unset ::region_unit_gates
foreach gate $gates {
  lassign [$gate getLocation] x y
  lappend ::region_gates([join [region_of $x $y] ,]) $gate
  if {![regexp {gen_group\\?\[} [$gate getName]]} {
    lappend ::region_unit_gates([join [region_of $x $y] ,]) $gate
  }
}
foreach tap $lane_taps {
  lassign [$tap getLocation] x y
  lappend ::region_gates([join [region_of $x $y] ,]) $tap
  lappend ::region_unit_gates([join [region_of $x $y] ,]) $tap
}

# Place a tree buffer and give it an output net
proc tree_buffer {name master_name x y input_net {on_sink 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  if {!$on_sink} {
    lassign [clear_of_macros $x $y] x y
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Count the sinks below a node
# A node covers columns c0 to c1 - 1 and rows r0 to r1 - 1.
proc sinks_below {c0 c1 r0 r1} {
  set count 0
  for {set c $c0} {$c < $c1} {incr c} {
    for {set r $r0} {$r < $r1} {incr r} {
      foreach kind {::region_sinks ::region_gates} {
        if {[info exists ${kind}($c,$r)]} {
          incr count [llength [set ${kind}($c,$r)]]
        }
      }
    }
  }
  return $count
}

# Build the H-tree from a node down to the taps
# The trunk levels use the strongest buffer, the lower levels the next one.
proc build_node {level c0 c1 r0 r1 input_net name} {
  set x [expr {round([$::core xMin] + ($c0 + $c1) / 2.0 * $::region_width)}]
  set y [expr {round([$::core yMin] + ($r0 + $r1) / 2.0 * $::region_height)}]
  set master [expr {$level < $::env(CLOCK_HTREE_STRONG_LEVELS) ? $::env(CLOCK_HTREE_STRONG_BUFFER) : $::env(CLOCK_HTREE_BUFFER)}]
  if {$c1 - $c0 == 1 && $r1 - $r0 == 1} {
    if {[info exists ::region_unit_gates($c0,$r0)]} {
      foreach gate $::region_unit_gates($c0,$r0) {
        [clock_input $gate] connect $input_net
      }
    }
    if {![info exists ::region_sinks($c0,$r0)]} {
      return
    }
    set entries $::region_sinks($c0,$r0)

    # Put a tap whose region center lies in a macro keep-out on its middle sink
    # At the nearest free edge of the center it can stand across a bank row
    # from its sinks: in run R49 such a tap drove its only register at 154 ps
    # at typical, over the 150 ps limit. The tap takes the place of the
    # register nearest to the mean of the region's registers, which lies on
    # the rows, and spare flops and SRAM clock pins do not pull it. It is not
    # moved out of the keep-outs again: a register in a gap between stacked
    # banks lies inside their keep-outs, and the nearest free edge can then be
    # across a bank.
    set on_sink 0
    if {[inside_keepout $x $y] ne ""} {
      set on_sink 1
      set working {}
      foreach entry $entries {
        set inst [[lindex $entry 0] getInst]
        if {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
          lappend working $entry
        }
      }
      if {$working eq {}} {
        set working $entries
      }
      set sum_x 0
      set sum_y 0
      foreach entry $working {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set mean_x [expr {$sum_x / [llength $working]}]
      set mean_y [expr {$sum_y / [llength $working]}]
      set best ""
      foreach entry $working {
        set distance [expr {abs([lindex $entry 1] - $mean_x) + abs([lindex $entry 2] - $mean_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set x [lindex $entry 1]
          set y [lindex $entry 2]
        }
      }
      set reach 0
      foreach entry $entries {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$distance > $reach} {
          set reach $distance
        }
      }
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      puts [format "cts: tap %s on its middle sink at (%.1f, %.1f) um, %d sinks, farthest %.1f um" $name \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [llength $entries] [expr {double($reach) / $units}]]
      incr ::taps_at_sinks
    }
    set net [tree_buffer $name $master $x $y $input_net $on_sink]
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    lappend ::tap_nets [$net getName]
    return
  }
  set net [tree_buffer $name $master $x $y $input_net]
  incr ::node_count
  if {$level == $::env(CLOCK_GATE_LEVEL)} {
    lappend ::gate_nodes [list $net $c0 $c1 $r0 $r1]
  }
  if {$c1 - $c0 >= $r1 - $r0 && $c1 - $c0 > 1} {
    set middle [expr {($c0 + $c1) / 2}]
    set halves [list [list $c0 $middle $r0 $r1 w] [list $middle $c1 $r0 $r1 e]]
  } else {
    set middle [expr {($r0 + $r1) / 2}]
    set halves [list [list $c0 $c1 $r0 $middle s] [list $c0 $c1 $middle $r1 n]]
  }
  foreach half $halves {
    lassign $half a0 a1 b0 b1 side
    if {[sinks_below $a0 $a1 $b0 $b1] > 0} {
      build_node [expr {$level + 1}] $a0 $a1 $b0 $b1 $net $name$side
    }
  }
}

# Drive the trunk from a buffer at the clock pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$core yMax] - 4000}]
foreach iterm $sinks {
  $iterm disconnect
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
set trunk_net [tree_buffer clk_core_root $::env(CLOCK_HTREE_STRONG_BUFFER) $pin_x $pin_y $root_net]
set ::tap_nets {}
set ::gate_nodes {}
set ::node_count 0
set ::taps_at_sinks 0
build_node 0 0 $columns 0 $rows $trunk_net clk_core_h
puts "cts: $::taps_at_sinks taps whose region center lies in a macro keep-out placed on their middle sink"

# Feed the clock gates of each group from their H-tree node
# The other clock gates, in the lanes, readout, input, sequencer and bridge,
# take the place of a tap: each hangs on the node above the tap of its region,
# since a feeder line from level 1 would have to go round the bank columns.
array unset group_gates
foreach gate $gates {
  if {[regexp {gen_group\\?\[([0-9]+)\\?\]} [$gate getName] -> group]} {
    lappend group_gates($group) $gate
  } elseif {[[$gate findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 940 "cts: clock gate [$gate getName] is in no group and not on the H-tree"
  }
}
foreach group [lsort -integer [array names group_gates]] {
  set sum_x 0
  set sum_y 0
  foreach gate $group_gates($group) {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $group_gates($group)]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [region_of $x $y] column row
  foreach node $::gate_nodes {
    lassign $node node_net c0 c1 r0 r1
    if {$column >= $c0 && $column < $c1 && $row >= $r0 && $row < $r1} {
      break
    }
  }
  set node_x [expr {round([$::core xMin] + ($c0 + $c1) / 2.0 * $::region_width)}]
  set node_y [expr {round([$::core yMin] + ($r0 + $r1) / 2.0 * $::region_height)}]
  set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
  set segments [expr {max(1, int(ceil($distance / ($::env(CLOCK_FEEDER_SPACING_UM) * $dbu))))}]
  set feeder_net $node_net
  for {set step 0} {$step <= $segments} {incr step} {
    set feeder_x [expr {round($node_x + ($x - $node_x) * $step / double($segments))}]
    set feeder_y [expr {round($node_y + ($y - $node_y) * $step / double($segments))}]
    set feeder_net [tree_buffer clk_core_group${group}_$step $::env(CLOCK_HTREE_STRONG_BUFFER) \
      $feeder_x $feeder_y $feeder_net]
  }
  foreach gate $group_gates($group) {
    [$gate findITerm CLK] connect $feeder_net
  }
  lappend ::feeder_nets [$feeder_net getName]
}
puts "cts: H-tree of $levels levels, [expr {$::node_count + 1}] trunk buffers, [llength $::tap_nets] taps, [llength $sinks] sinks, [llength $lane_taps] lane taps with $lane_sink_count sinks, [llength $gates] clock gates moved, [array size group_gates] groups of them fed from level $::env(CLOCK_GATE_LEVEL)"

# Build the leaf trees below the taps, the clock gates and the register clock
set leaf_nets $::tap_nets
foreach tap $lane_taps {
  if {[[$tap findITerm A] getNet] eq "NULL"} {
    utl::error FLW 971 "cts: lane tap [$tap getName] is not on the H-tree"
  }
  lappend leaf_nets [[[$tap findITerm X] getNet] getName]
}
# Rename the gated nets, since the tree builder takes the net list as one
# string and cannot find names with escaped brackets in it.
set index 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  $net rename clk_core_gated_$index
  lappend leaf_nets [$net getName]
  incr index
}
lappend leaf_nets [[[$block findBTerm clk_reg] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $leaf_nets]]
