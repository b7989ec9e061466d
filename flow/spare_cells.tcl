# Spare cells

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set spare_mix {
  flop0 sg13g2_sdfrbpq_1
  flop1 sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  buf4 sg13g2_buf_4
}
set tie_fanout 8

# Read the rows as the standard-cell area
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

# Test a place against the blockages
# A grid cluster also keeps out of the readout fence and 20 um around it.
proc spare_blocked {x0 y0 x1 y1 in_unit} {
  set boxes {}
  foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {!$in_unit} {
    set edge [expr {20 * $::spare_dbu}]
    foreach region [$::spare_block getRegions] {
      foreach box [$region getBoundaries] {
        lappend boxes [list [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $edge}] \
          [expr {[$box xMax] + $edge}] [expr {[$box yMax] + $edge}]]
      }
    }
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Snap a point to the nearest row with room for a cluster
proc spare_snap {x y {in_unit 0}} {
  set best ""
  set best_distance 0
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1
    set margin [expr {40 * $::spare_dbu}]
    if {$x1 - $x0 < 2 * $margin} {
      continue
    }
    set sx [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
    set sy [expr {min(max($y, $y0), $y1 - 1)}]
    if {[spare_blocked [expr {$sx - $margin}] $y0 [expr {$sx + $margin}] $y1 $in_unit]} {
      continue
    }
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $sx $y0]
      set best_distance $distance
    }
  }
  return $best
}
set ::spare_rows $rows
set ::spare_dbu $dbu
set ::spare_block $block

# Sample the standard-cell area on a 10 um grid
set step [expr {10 * $dbu}]
set samples {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {($y0 / $row_height) % 3 != 0} {
    continue
  }
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
    lappend samples [list $x [expr {($y0 + $y1) / 2}]]
  }
}

# Place one cluster among the cells of each named unit
set clusters {}
foreach {unit prefix} $::env(SPARE_UNITS) {
  set xs {}
  set ys {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![string match "$prefix.*" [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend cells [list $x $y]
  }
  if {[llength $cells] == 0} {
    utl::error FLW 980 "spare: no cells of $prefix"
  }
  set middle [expr {[llength $xs] / 2}]
  set mx [lindex [lsort -integer $xs] $middle]
  set my [lindex [lsort -integer $ys] $middle]
  set best ""
  foreach cell $cells {
    lassign $cell x y
    set distance [expr {hypot($x - $mx, $y - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  lappend clusters [list $unit {*}[spare_snap {*}$best 1]]
}

# Spread the rest on a square grid over the core
# A grid point over a macro moves to the nearest row, one within 100 um of
# another cluster is dropped, and any sample that is still beyond the reach
# gets a cluster of its own.
set core [$block getCoreArea]
set pitch [expr {$::env(SPARE_PITCH_UM) * $dbu}]
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set lines [expr {int(ceil([$core dy] / double($pitch)))}]
set dx [expr {[$core dx] / double($columns)}]
set dy [expr {[$core dy] / double($lines)}]
set index 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $dx)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $dy)}]
    lassign [spare_snap $x $y] sx sy
    set crowded 0
    foreach cluster $clusters {
      if {hypot([lindex $cluster 1] - $sx, [lindex $cluster 2] - $sy) < 100 * $dbu} {
        set crowded 1
      }
    }
    if {!$crowded} {
      lappend clusters [list [format grid%02d $index] $sx $sy]
      incr index
    }
  }
}
set reach [expr {$::env(SPARE_REACH_UM) * $dbu * 0.9}]
for {set added 0} {1} {incr added} {
  if {$added > 100} {
    utl::error FLW 986 "spare: 100 added clusters still leave samples beyond the reach"
  }
  set worst ""
  set worst_distance 0
  foreach sample $samples {
    lassign $sample sx sy
    set nearest ""
    foreach cluster $clusters {
      lassign $cluster name cx cy
      set distance [expr {hypot($sx - $cx, $sy - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst_distance} {
      set worst $sample
      set worst_distance $nearest
    }
  }
  if {$worst_distance <= $reach} {
    break
  }
  lappend clusters [list [format grid%02d $index] {*}[spare_snap {*}$worst]]
  incr index
}
set logic_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(buf|tie|fill|decap|antenna|dlygate)} $name] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr logic_cells
}
set minimum [expr {max($::env(SPARE_MIN_CELLS), int(ceil(0.01 * $logic_cells)))}]
if {[llength $clusters] * [llength $spare_mix] / 2 < $minimum} {
  utl::error FLW 981 "spare: [llength $clusters] clusters hold fewer than $minimum cells"
}

# Find the chains and the clock of each flop
# A chain runs from its scan_in pin through the clk_reg flops, a lockup latch
# and the clk_core flops.
proc spare_scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$name eq "SCD" || ($name eq "D" && [string match sg13g2_dllrq* [$master getName]])} {
      lappend found $iterm
    } elseif {$name eq "A" && [string match sg13g2_buf* [$master getName]]} {
      lappend found {*}[spare_scan_next [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $found
}
set chain_flops {}
array unset chain_length
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while 1 {
    set next [spare_scan_next $net]
    if {[llength $next] != 1} {
      break
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    set direct [expr {[$iterm getNet] eq $net}]
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      lappend members [list latch $inst $direct]
    } else {
      lappend members [list flop $inst $direct]
    }
    set net [[$inst findITerm Q] getNet]
  }
  # Put the flops ahead of the chain's latch on clk_reg
  set latch_index -1
  for {set i 0} {$i < [llength $members]} {incr i} {
    if {[lindex $members $i 0] eq "latch"} {
      set latch_index $i
    }
  }
  set chain_length($chain) 0
  set chain_lockups($chain) [llength [lsearch -all -index 0 $members latch]]
  for {set i 0} {$i < [llength $members]} {incr i} {
    lassign [lindex $members $i] kind inst
    if {$kind ne "flop"} {
      continue
    }
    incr chain_length($chain)
    set clock [expr {$i < $latch_index ? "clk_reg" : "clk_core"}]
    set following [lindex $members [expr {$i + 1}]]
    set splice 0
    if {[llength $following] && [lindex $following 0] eq "flop" && [lindex $following 2] &&
        ![string match {*.stage1$*} [$inst getName]]} {
      set next_clock [expr {$i + 1 < $latch_index ? "clk_reg" : "clk_core"}]
      set splice [expr {$next_clock eq $clock}]
    }
    lassign [$inst getLocation] x y
    lappend chain_flops [list $inst $chain $clock $splice $x $y]
  }
}
if {[llength $chain_flops] == 0} {
  utl::error FLW 982 "spare: no scan chains found"
}

# Build the clusters
set spliced {}
set tielo [[ord::get_db] findMaster sg13g2_tielo]
set tiehi [[ord::get_db] findMaster sg13g2_tiehi]
set readout_group [$block findGroup readout]
set spare_count 0
set tie_count 0
set flop_count 0
set ::spare_tie_serial 0

proc spare_in_fence {group x y} {
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc spare_tie {block master pin prefix} {
  set name [format "%s_tie%d" $prefix $::spare_tie_serial]
  incr ::spare_tie_serial
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm $pin] connect $net
  return [list $tie $net]
}

foreach cluster $clusters {
  lassign $cluster unit x y
  set prefix "spare_$unit"
  set ::spare_tie_serial 0
  set placed {}

  # Create the cells
  set low_pins {}
  set high_pins {}
  set flops {}
  set tie_nets {}
  foreach {role master_name} $spare_mix {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${prefix}_$role"]
    lappend placed $inst
    incr spare_count
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK - SCD - SCE { }
        RESET_B { lappend high_pins $iterm }
        default { lappend low_pins $iterm }
      }
    }
    if {[string match flop* $role]} {
      lappend flops $inst
    }
  }

  # Tie the inputs low and the resets high
  foreach {pins master pin} [list $low_pins $tielo L_LO $high_pins $tiehi L_HI] {
    for {set i 0} {$i < [llength $pins]} {incr i $tie_fanout} {
      lassign [spare_tie $block $master $pin $prefix] tie net
      lappend placed $tie
      incr tie_count
      foreach iterm [lrange $pins $i [expr {$i + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend tie_nets $net
    }
  }

  # Clock each flop like the nearest flop and splice it into a chain
  # The first flop goes behind the nearest flop of that clock that can take
  # it, so that the wire added to that flop's output stays short, and the
  # second flop behind the first.
  foreach flop $flops {
    set nearest ""
    foreach entry $chain_flops {
      lassign $entry inst chain clock splice fx fy
      set distance [expr {hypot($fx - $x, $fy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $entry
        set nearest_distance $distance
      }
    }
    set clock [lindex $nearest 2]
    set best ""
    foreach entry $chain_flops {
      lassign $entry inst chain entry_clock splice fx fy
      if {!$splice || $entry_clock ne $clock} {
        continue
      }
      set distance [expr {hypot($fx - $x, $fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $entry
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 983 "spare: no $clock flop can take [$flop getName] into its chain"
    }
    lassign $best previous chain
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$flop findITerm SCE] connect [[$previous findITerm SCE] getNet]
    set previous_net [[$previous findITerm Q] getNet]
    set following ""
    foreach iterm [$previous_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set following $iterm
      }
    }
    set spare_net [odb::dbNet_create $block "[$flop getName]_q"]
    [$flop findITerm Q] connect $spare_net
    [$flop findITerm SCD] connect $previous_net
    $following disconnect
    $following connect $spare_net
    incr chain_length($chain)
    incr flop_count
    lappend spliced [list $chain [$previous getName] [$flop getName]]

    # The spare takes the place behind its flop in the chain
    set index [lsearch -exact -index 0 $chain_flops $previous]
    lset chain_flops $index 3 0
    lappend chain_flops [list $flop $chain $clock 1 $x $y]
  }

  # Place the cells side by side at the cluster's point
  set cursor [expr {$x - 30 * $dbu}]
  foreach inst $placed {
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
  }

  # Connect the supplies, then hold the gates, ties and tie nets as they are
  # global_connect leaves the pins of a dont_touch cell alone, and in run R49
  # sign-off found the supply pins of every spare gate and tie on no net. The
  # flops stay free, since the tree builder stops on a dont_touch sink.
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {VDD VSS}} {
        $iterm connect [$block findNet $pin]
      }
    }
  }
  foreach inst $placed {
    if {$inst ni $flops} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # Keep a cluster in the readout fence with the readout
  if {$readout_group ne "NULL" && [spare_in_fence $readout_group $x $y]} {
    foreach inst $placed {
      $readout_group addInst $inst
    }
  }
}

set lengths {}
foreach chain [lsort -integer [array names chain_length]] {
  lappend lengths $chain_length($chain)
}

# Add the spare flops to the chain list of the scan stitch
set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set stream [open $report_file]
set chain -1
array unset listed
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain ([0-9]+) } $line -> chain]} {
    set listed($chain) {}
  } elseif {$chain >= 0 && [regexp {^  (\S+)$} $line -> name]} {
    lappend listed($chain) $name
  }
}
close $stream
foreach entry $spliced {
  lassign $entry chain previous name
  set index [lsearch -exact $listed($chain) $previous]
  if {$index < 0} {
    utl::error FLW 984 "spare: $previous is not listed in chain $chain of $report_file"
  }
  set listed($chain) [linsert $listed($chain) [expr {$index + 1}] $name]
}
set stream [open $report_file w]
puts $stream "# Scan chains (written by flow/scan_stitch.tcl, spare flops added by flow/spare_cells.tcl)"
foreach chain [lsort -integer [array names listed]] {
  if {[llength $listed($chain)] != $chain_length($chain)} {
    utl::error FLW 985 "spare: chain $chain lists [llength $listed($chain)] flops, the netlist has $chain_length($chain)"
  }
  puts $stream "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $chain_length($chain) lockups $chain_lockups($chain)"
  foreach name $listed($chain) {
    puts $stream "  $name"
  }
}
close $stream
puts [format "spare: %d clusters, %d spare cells (%d flops), %d tie cells, %d logic cells, chains of %s flops" \
  [llength $clusters] $spare_count $flop_count $tie_count $logic_cells [join $lengths {, }]]
foreach cluster $clusters {
  lassign $cluster unit x y
  puts [format "spare: cluster %-10s at x = %7.1f um, y = %7.1f um" $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
