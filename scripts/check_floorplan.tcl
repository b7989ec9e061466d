# Floorplan and scan targets

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# Environment: CHECK_ODB (placed database), CHECK_START_ODB (floorplan
# database with scan flops, for the starting utilization), CHECK_CONFIG.

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/3_5_place_dp.odb"}]
set start_file [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "build/flow/results/2_floorplan.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set failures 0

proc report {verdict item text} {
  global failures
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts [format "floorplan: %-4s %-22s %s" $verdict $item $text]
}

# Read the database and the flow settings
foreach file [list $odb_file $start_file $config_file] {
  if {![file exists $file]} {
    puts "floorplan: FAIL $file is missing"
    exit 1
  }
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
puts "floorplan: checking $odb_file against $config_file"

# Check the outline: about 1.6:1, long edge north
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_width / $die_height}]
set text [format "die %.1f x %.1f um, %.3f:1" $die_width $die_height $aspect]
report [expr {$aspect >= 1.5 && $aspect <= 1.7 ? "PASS" : "FAIL"}] outline $text

# Check the starting utilization, counted with scan flops and macros
# The floorplan database holds the scan flops and no repair buffers yet.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_block [[$start_db getChip] getBlock]
set start_core [$start_block getCoreArea]
set core_area [expr {[$start_core dx] / $dbu * [$start_core dy] / $dbu}]
set used_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used_area [expr {$used_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]
set target [dict get $settings CORE_UTILIZATION_PCT]
set text [format "%.1f%% of %.3f mm2 at the floorplan (setting %s%%, target 48%%)" $utilization [expr {$core_area / 1e6}] $target]
report [expr {$target == 48 && abs($utilization - 48.0) <= 1.0 ? "PASS" : "FAIL"}] utilization $text

# Collect the placed macros and flops
set core [$block getCoreArea]
set flops 0
set scan_flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  # Count flip-flops; clock gates and lockup latches need no scan
  if {[$master isSequential] && ![regexp {lgcp|sg13g2_dl} [$master getName]]} {
    incr flops
    if {[string match "sg13g2_sdf*" [$master getName]]} {
      incr scan_flops
    }
  }
}

# Check the macros: nine, inside the core, native or mirrored, pins facing the logic
set bank_count 0
set code_count 0
set wrong {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "$name outside the core"
  }
  if {[regexp {u_lane([0-3])[./]u_bank_([iq])[./]macro$} $name -> lane rail]} {
    incr bank_count
    set expected [expr {$rail eq "i" ? "MX" : "R0"}]
  } elseif {[regexp {u_code_mem[./]macro$} $name]} {
    incr code_count
    set expected MX
  } else {
    lappend wrong "$name ($master) is not a planned macro"
    continue
  }
  if {$orient ne $expected} {
    lappend wrong "$name is $orient, expected $expected"
  }
}
set text "$bank_count banks, $code_count code memory"
if {[llength $wrong]} {
  append text ": [join $wrong {; }]"
}
report [expr {$bank_count == 8 && $code_count == 1 && [llength $wrong] == 0 ? "PASS" : "FAIL"}] macros $text

# Check the bank block against the south edge and the code memory in the south-west corner
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMin] + 0.55 * [$core dy]} {
    lappend wrong "[$inst getName] reaches into the north band"
  }
  if {[string match "*u_code_mem*" [$inst getName]]} {
    if {[$box xMin] - [$core xMin] > $dbu || [$box yMin] - [$core yMin] > $dbu} {
      lappend wrong "code memory is not in the south-west corner"
    }
  }
}
report [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}] macro_places [expr {[llength $wrong] ? [join $wrong {; }] : "bank block in the south half, code memory south-west"}]

# Check the keep-outs: no standard cell within the halo of a macro
set halo [expr {[dict get $settings MACRO_HALO_UM] * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
report [expr {$halo > 0 && $intruders == 0 ? "PASS" : "FAIL"}] keepouts "$intruders cells within [dict get $settings MACRO_HALO_UM] um of a macro"

# Check the pin sides, layers and the north order
set north_order {}
for {set bit 63} {$bit >= 0} {incr bit -1} { lappend north_order "smp_data\[$bit\]" }
lappend north_order smp_valid clk_core res_ready res_valid
foreach bus {res_slot res_tx res_lag} width {2 2 6} {
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend north_order "$bus\[$bit\]" }
}
for {set bit 0} {$bit < 48} {incr bit} { lappend north_order "res_data\[$bit\]" }
set west_pattern {reg_* clk_reg rst_reg_n period_start rst_core_n}
set east_pattern {scan_* test_mode}
set misplaced {}
set north_x [dict create]
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pin shapes"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[lsearch -exact $north_order $name] >= 0} {
    set side north
    set expected_layer Metal4
    set on_side [expr {[$box yMax] == [$die yMax]}]
    dict set north_x $name $x
  } else {
    set side ""
    foreach pattern $west_pattern { if {[string match $pattern $name]} { set side west } }
    foreach pattern $east_pattern { if {[string match $pattern $name]} { set side east } }
    set expected_layer Metal3
    set on_side [expr {$side eq "west" ? [$box xMin] == [$die xMin] : ($side eq "east" ? [$box xMax] == [$die xMax] : 0)}]
  }
  if {$side eq "" || !$on_side || $layer ne $expected_layer} {
    lappend misplaced "$name on $layer at ([expr {$x / $dbu}], [expr {$y / $dbu}]), expected $side $expected_layer"
  }
}
set previous -1
set order_faults 0
foreach name $north_order {
  if {![dict exists $north_x $name]} {
    incr order_faults
    continue
  }
  if {[dict get $north_x $name] <= $previous} {
    incr order_faults
  }
  set previous [dict get $north_x $name]
}
set text "[llength [$block getBTerms]] pins, [llength $misplaced] off their side or layer, $order_faults out of the north order"
if {[llength $misplaced]} {
  append text ": [join [lrange $misplaced 0 4] {; }]"
}
report [expr {[llength $misplaced] == 0 && $order_faults == 0 ? "PASS" : "FAIL"}] pins $text

# Check the supply pins: TopMetal1 only
set supply_layers [lsort -unique $supply_layers]
report [expr {$supply_layers eq "TopMetal1" ? "PASS" : "FAIL"}] supply_pins "supply pins on [join $supply_layers {, }], target TopMetal1"

# Check the routing layers of the flow
set top_layer [dict get $settings MAX_ROUTING_LAYER]
report [expr {$top_layer eq "Metal5" ? "PASS" : "FAIL"}] routing_layers "signals up to $top_layer, target Metal5"

# Check the scan flops: every flip-flop replaced
set text "$scan_flops of $flops flip-flops are scan flops"
report [expr {$flops > 0 && $scan_flops == $flops ? "PASS" : "FAIL"}] scan_flops $text

# Trace each scan chain from its scan_in pin
# The walk follows the net through buffers to the next SCD pin or lockup
# latch. A chain must end at its scan_out pin, pass from clk_reg flops to
# clk_core flops only through a lockup latch, never pass from clk_core to
# clk_reg, and never end on a synchronizer's first stage.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$driver getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_next [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc chain_reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [chain_reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chained 0
set chain_faults {}
set lengths {}
set functional_lengths {}
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set functional 0
  set previous_clock ""
  set previous_name ""
  set broken ""
  while 1 {
    set next [chain_next $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set broken "a fork after $previous_name"
      break
    }
    set inst [lindex $next 0]
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      if {$previous_clock ne "clk_reg"} {
        set broken "a lockup latch after a $previous_clock flop"
        break
      }
      set previous_clock latch
      incr lockups
    } else {
      set clock [clock_port [$inst findITerm CLK]]
      if {$previous_clock eq "clk_reg" && $clock eq "clk_core"} {
        set broken "clk_reg to clk_core without a lockup latch at [$inst getName]"
        break
      }
      # func mode times a clk_core flop's output at a clk_reg flop's scan input
      if {$previous_clock in {clk_core latch} && $clock eq "clk_reg"} {
        set broken "$previous_clock to clk_reg at [$inst getName]"
        break
      }
      if {[string match {*.stage1$*} $previous_name] &&
          [[$inst findITerm D] getNet] ne [[[$block findInst $previous_name] findITerm Q] getNet]} {
        set broken "the synchronizer stage $previous_name is followed by [$inst getName]"
        break
      }
      set previous_clock $clock
      incr length
      if {![string match spare_* [$inst getName]]} {
        incr functional
      }
      if {$length > 100000} {
        set broken "a loop"
        break
      }
    }
    set previous_name [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  if {$broken eq "" && ![chain_reaches_port $net "scan_out\[$chain\]"]} {
    set broken "no path from $previous_name to scan_out\[$chain\]"
  }
  if {$broken eq "" && [string match {*.stage1$*} $previous_name]} {
    set broken "the chain ends on the synchronizer stage $previous_name"
  }
  if {$broken ne ""} {
    lappend chain_faults "chain $chain: $broken"
  }
  lappend lengths $length
  lappend functional_lengths $functional
  incr chained $length
}

# Hold the chains even in their working flops
# The spare flops join the chain nearest to them, so they are left out.
set lengths [lsort -integer $lengths]
set functional_lengths [lsort -integer $functional_lengths]
set text "[llength $lengths] chains of [lindex $lengths 0] to [lindex $lengths end] flops\
  ([lindex $functional_lengths 0] to [lindex $functional_lengths end] without spares),\
  $chained of $scan_flops scan flops chained, $lockups lockup latches"
if {[llength $chain_faults]} {
  append text ": [join [lrange $chain_faults 0 3] {; }]"
}
set balanced [expr {[llength $lengths] == 8 && [lindex $functional_lengths end] - [lindex $functional_lengths 0] <= 10}]
report [expr {[llength $chain_faults] == 0 && $chained == $scan_flops && $balanced && $lockups >= 1 ? "PASS" : "FAIL"}] scan_chains $text

# Check the spare cells
proc clock_gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        if {[string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
          return 1
        }
        foreach pin {CLK A} {
          set input [[$driver getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return 0
}

# Every cluster holds the whole mix, with its inputs on tie cells of its own
# and its outputs open but for the flops' chain. Each named unit has a
# cluster among its cells, and every point of the rows lies within the reach
# of a cluster's center.
set spare_roles {
  flop0 sg13g2_sdfrbpq flop1 sg13g2_sdfrbpq nand2 sg13g2_nand2 nor2 sg13g2_nor2
  inv0 sg13g2_inv inv1 sg13g2_inv aoi21 sg13g2_a21oi oai21 sg13g2_o21ai
  mux2 sg13g2_mux2 xor2 sg13g2_xor2 buf4 sg13g2_buf
}
array unset cluster_cells
array unset cluster_x
array unset cluster_y
set spare_faults {}
set spare_cells 0
set spare_ties 0
set spare_flops 0
set logic_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_(.+)_(flop[01]|nand2|nor2|inv[01]|aoi21|oai21|mux2|xor2|buf4|tie[0-9]+)$} $name -> unit role]} {
    if {![[$inst getMaster] isBlock] && ![regexp {^sg13g2_(buf|tie|fill|decap|antenna|dlygate)} $master]} {
      incr logic_cells
    }
    continue
  }
  lassign [$inst getLocation] x y
  lappend cluster_cells($unit) $role
  lappend cluster_x($unit) $x
  lappend cluster_y($unit) $y
  if {![$inst isDoNotTouch] && ![string match flop* $role]} {
    lappend spare_faults "$name is not dont_touch"
  }
  if {[string match tie* $role]} {
    incr spare_ties
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        if {$loads > 8} {
          lappend spare_faults "$name ties $loads inputs"
        }
      }
    }
    continue
  }
  incr spare_cells
  if {![string match "[dict get $spare_roles $role]_*" $master]} {
    lappend spare_faults "$name is $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE}} {
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend spare_faults "$name/$pin is not tied"
      }
    }
    if {[$iterm isOutputSignal] && ![string match flop* $role] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend spare_faults "$name/$pin has loads"
    }
  }
  if {[string match flop* $role]} {
    incr spare_flops
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk_core clk_reg}} {
      lappend spare_faults "$name is clocked from '$clock'"
    }
    if {[clock_gated [$inst findITerm CLK]]} {
      lappend spare_faults "$name is behind a clock gate"
    }
    if {[clock_port [$inst findITerm SCE]] ne "scan_en"} {
      lappend spare_faults "$name/SCE is not on scan_en"
    }
  }
}
set clusters {}
foreach unit [lsort [array names cluster_cells]] {
  set roles [lsort [lsearch -all -inline -not -glob $cluster_cells($unit) tie*]]
  if {$roles ne [lsort [dict keys $spare_roles]]} {
    lappend spare_faults "cluster $unit holds [llength $roles] of [dict size $spare_roles] cells"
  }
  set cx [expr {[tcl::mathop::+ {*}$cluster_x($unit)] / double([llength $cluster_x($unit)])}]
  set cy [expr {[tcl::mathop::+ {*}$cluster_y($unit)] / double([llength $cluster_y($unit)])}]
  lappend clusters [list $unit $cx $cy]
}

# Find each unit's cluster among its cells
foreach {unit prefix} [dict get $settings SPARE_UNITS] {
  set index [lsearch -exact -index 0 $clusters $unit]
  if {$index < 0} {
    lappend spare_faults "no cluster for $prefix"
    continue
  }
  lassign [lindex $clusters $index] unit cx cy
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match "$prefix.*" [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $cx, $y - $cy) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > 25.0} {
    lappend spare_faults [format "cluster %s stands %.1f um from the cells of %s" $unit $nearest $prefix]
  }
}

# Measure the spread over the rows
set farthest 0.0
set farthest_point ""
if {[llength $clusters]} {
  set rows [$block getRows]
  set row_height [[lindex $rows 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  foreach row $rows {
    set box [$row getBBox]
    if {([$box yMin] / $row_height) % 3 != 0} {
      continue
    }
    set sy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set sx [expr {[$box xMin] + 5.0 * $dbu}]} {$sx < [$box xMax]} {set sx [expr {$sx + 10.0 * $dbu}]} {
      set nearest ""
      foreach cluster $clusters {
        lassign $cluster unit cx cy
        set distance [expr {hypot($sx - $cx, $sy - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest / $dbu > $farthest} {
        set farthest [expr {$nearest / $dbu}]
        set farthest_point [format "x = %.0f um, y = %.0f um" [expr {$sx / $dbu}] [expr {$sy / $dbu}]]
      }
    }
  }
}
set reach [dict get $settings SPARE_REACH_UM]
if {$farthest > $reach} {
  lappend spare_faults [format "the point at %s lies %.1f um from a cluster" $farthest_point $farthest]
}
set minimum [expr {max([dict get $settings SPARE_MIN_CELLS], int(ceil(0.01 * $logic_cells)))}]
if {$spare_cells < $minimum} {
  lappend spare_faults "$spare_cells spare cells, fewer than $minimum"
}
set unit_clusters 0
set unit_counts {}
foreach {unit prefix} [dict get $settings SPARE_UNITS] {
  if {[lsearch -exact -index 0 $clusters $unit] >= 0} {
    incr unit_clusters
    lappend unit_counts "$unit [llength [lsearch -all -inline -not -glob $cluster_cells($unit) tie*]]"
  } else {
    lappend unit_counts "$unit 0"
  }
}
set text [format "%d clusters (%d in units, %d on the grid), %d spare cells (%d flops), %d tie cells, %d logic cells, every point of the rows within %.1f um of a cluster (reach %s um)" \
  [llength $clusters] $unit_clusters [expr {[llength $clusters] - $unit_clusters}] $spare_cells $spare_flops $spare_ties $logic_cells $farthest $reach]
append text ", by unit [join $unit_counts {, }]"
if {[llength $spare_faults]} {
  append text ": [join [lrange $spare_faults 0 3] {; }]"
}
report [expr {[llength $spare_faults] == 0 && [llength $clusters] > 0 ? "PASS" : "FAIL"}] spare_cells $text

if {$failures} {
  puts "floorplan: FAIL, $failures items missed"
  exit 1
}
puts "floorplan: PASS"
