# Scan chain stitching

# The chains are stitched by location after the first global placement, in
# eight bands from south to north. Each chain starts at its scan_in pin on the
# east edge, runs west through the upper half of its band and returns east
# through the lower half to its scan_out pin. The band that holds the clk_reg
# flops starts with them, then passes to clk_core through a lockup latch.
set ::scan_block [ord::get_db_block]
set ::scan_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chain_count 8

proc scan_net {name} {
  set net [$::scan_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 920 "scan: net $name is missing"
  }
  return $net
}

proc scan_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 921 "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Follow a clock net back through clock gates and buffers to its port
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$::scan_block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[scan_pin $inst CLK] getNet]]
  switch $root {
    clk_core { lappend core_flops $inst }
    clk_reg { lappend reg_flops $inst }
    default { utl::error FLW 922 "scan: [$inst getName] is clocked from '$root', not clk_core or clk_reg" }
  }
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
puts "scan: [llength $core_flops] flops on clk_core, [llength $reg_flops] on clk_reg"

# Sort by height, then find the band of the register flops
proc scan_by_y {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend keyed [list $y $x $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}
set all_by_y [scan_by_y [concat $core_flops $reg_flops]]
set reg_by_y [scan_by_y $reg_flops]
set reg_median [lindex [scan_center [lindex $reg_by_y [expr {[llength $reg_by_y] / 2}]]] 1]
set reg_band [expr {$chain_count - 1}]
for {set band 0} {$band < $chain_count} {incr band} {
  set last [lindex $all_by_y [expr {($band + 1) * $total / $chain_count - 1}]]
  if {$reg_median <= [lindex [scan_center $last] 1]} {
    set reg_band $band
    break
  }
}

# Cut the clk_core flops into bands of equal chain length
set core_by_y [scan_by_y $core_flops]
set start 0
for {set band 0} {$band < $chain_count} {incr band} {
  set length [expr {($band + 1) * $total / $chain_count - $band * $total / $chain_count}]
  if {$band == $reg_band} {
    set length [expr {$length - [llength $reg_flops]}]
  }
  set members [lrange $core_by_y $start [expr {$start + $length - 1}]]
  incr start $length

  # Run west through the upper half and east through the lower half
  set half [expr {[llength $members] / 2}]
  set lower {}
  foreach inst [lrange $members 0 [expr {$half - 1}]] {
    lappend lower [list [lindex [scan_center $inst] 0] $inst]
  }
  set upper {}
  foreach inst [lrange $members $half end] {
    lappend upper [list [lindex [scan_center $inst] 0] $inst]
  }
  set order {}
  foreach item [lsort -integer -decreasing -index 0 $upper] {
    lappend order [lindex $item 1]
  }
  foreach item [lsort -integer -index 0 $lower] {
    lappend order [lindex $item 1]
  }

  # Put the register flops at the head of their band's chain
  # The chain then passes between the clocks only from clk_reg to clk_core,
  # through a lockup latch. Passing from clk_core to clk_reg, as in run R08,
  # makes a clk_core to clk_reg path at the scan input, which func mode
  # times (-3.38 ns at slow).
  if {$band == $reg_band} {
    set order [concat $reg_by_y $order]
  }
  set chain($band) $order
}
if {$start != [llength $core_by_y]} {
  utl::error FLW 923 "scan: $start of [llength $core_by_y] clk_core flops were put on chains"
}

# Follow each synchronizer's first stage by its second
# A first stage must feed nothing but its second stage, so the chain goes
# straight on to the second stage, whose scan input is the same net as its D.
set pairs {}
foreach inst [concat $core_flops $reg_flops] {
  set name [$inst getName]
  if {![string match {*.stage1$*} $name]} {
    continue
  }
  set second ""
  foreach iterm [[[scan_pin $inst Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
      set second $load
    }
  }
  if {$second eq ""} {
    utl::error FLW 924 "scan: no second stage for $name"
  }
  lappend pairs [list $inst $second]
}
foreach pair $pairs {
  lassign $pair first second
  for {set band 0} {$band < $chain_count} {incr band} {
    set index [lsearch -exact $chain($band) $second]
    if {$index >= 0} {
      set chain($band) [lreplace $chain($band) $index $index]
    }
  }
  for {set band 0} {$band < $chain_count} {incr band} {
    set index [lsearch -exact $chain($band) $first]
    if {$index >= 0} {
      set chain($band) [linsert $chain($band) [expr {$index + 1}] $second]
    }
  }
}
puts "scan: [llength $pairs] synchronizers kept whole"

# End each chain on a flop that drives no port
# scan_out takes the last flop's Q net, so a port register (res_lag[3] in the
# first build of run R50) cannot end a chain. The nearest flop before it that
# drives no port and is not a synchronizer stage goes to the end instead.
for {set band 0} {$band < $chain_count} {incr band} {
  set last [lindex $chain($band) end]
  if {![llength [[[scan_pin $last Q] getNet] getBTerms]]} {
    continue
  }
  set moved ""
  for {set index [expr {[llength $chain($band)] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain($band) $index]
    if {[string match {*.stage[12]$*} [$inst getName]]} {
      continue
    }
    if {![llength [[[scan_pin $inst Q] getNet] getBTerms]]} {
      set moved $inst
      set chain($band) [concat [lreplace $chain($band) $index $index] [list $inst]]
      break
    }
  }
  if {$moved eq ""} {
    utl::error FLW 926 "scan: chain $band has no flop without a port to end on"
  }
  puts "scan: chain $band ends on [$moved getName] in place of [$last getName], which drives a port"
}

# Stitch each chain
set scan_en [scan_net scan_en]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set lockups 0
set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set report [open $report_file w]
puts $report "# Scan chains (written by flow/scan_stitch.tcl)"
for {set band 0} {$band < $chain_count} {incr band} {
  set scan_in [$::scan_block findBTerm "scan_in\[$band\]"]
  set previous [$scan_in getNet]
  set previous_clock ""
  set previous_inst ""
  set chain_lockups 0
  foreach inst $chain($band) {
    set clock [expr {[lsearch -exact $reg_flops $inst] >= 0 ? "clk_reg" : "clk_core"}]

    # Hold the data through the high phase when the chain leaves clk_reg
    # The latch stands beside the clk_core flop that it feeds, so that the
    # long wire from the register flops lies on the clk_reg side.
    if {$previous_clock eq "clk_core" && $clock eq "clk_reg"} {
      utl::error FLW 926 "scan: chain $band passes from clk_core to clk_reg at [$inst getName]"
    }
    if {$previous_clock eq "clk_reg" && $clock eq "clk_core"} {
      set name "scan_lockup_$band\_$chain_lockups"
      set latch [odb::dbInst_create $::scan_block $latch_master $name]
      set tie [odb::dbInst_create $::scan_block $tie_master "${name}_tie"]
      lassign [scan_center $inst] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $::scan_block "${name}_reset_n"]
      [scan_pin $tie L_HI] connect $tie_net
      [scan_pin $latch RESET_B] connect $tie_net
      [scan_pin $latch GATE_N] connect [[scan_pin $previous_inst CLK] getNet]
      [scan_pin $latch D] connect $previous
      set latch_net [odb::dbNet_create $::scan_block "${name}_q"]
      [scan_pin $latch Q] connect $latch_net
      set previous $latch_net
      incr chain_lockups
    }

    [scan_pin $inst SCD] connect $previous
    [scan_pin $inst SCE] connect $scan_en
    set previous [[scan_pin $inst Q] getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # Drive scan_out from the last flop in place of its tie cell
  set scan_out [$::scan_block findBTerm "scan_out\[$band\]"]
  set old_net [$scan_out getNet]
  foreach iterm [$old_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  if {[llength [$previous getBTerms]]} {
    utl::error FLW 925 "scan: chain $band ends on [$previous getName], which already drives a port"
  }
  $scan_out connect $previous
  odb::dbNet_destroy $old_net

  set first [lindex $chain($band) 0]
  set last [lindex $chain($band) end]
  puts "scan: chain $band, [llength $chain($band)] flops, $chain_lockups lockup latches, [$first getName] to [$last getName]"
  puts $report "chain $band scan_in\[$band\] scan_out\[$band\] length [llength $chain($band)] lockups $chain_lockups"
  foreach inst $chain($band) {
    puts $report "  [$inst getName]"
  }
  incr lockups $chain_lockups
}
close $report
puts "scan: $total flops on $chain_count chains, $lockups lockup latches, list in $report_file"
