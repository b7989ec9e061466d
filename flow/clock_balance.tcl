# Core clock balance

# The tree builder balances each leaf tree on its own, so the tap trees and
# the lag trees end at different depths. Each leaf tree that ends early gets
# delay cells in front of its tap buffer or clock gate, until its latest
# register arrival at slow is within CLOCK_BALANCE_TOLERANCE of the latest
# one. Optional later passes do the same for single leaf buffers with
# CLOCK_BALANCE_LEAF_TOLERANCE. Arrivals come from placement parasitics here,
# and from global routing parasitics in the repair after global routing.
set block [ord::get_db_block]

# Find the root of the leaf tree above a sink
# A root is an H-tree tap buffer, a lane tap or a clock gate, or in the leaf passes
# the buffer that drives the register.
proc leaf_root {inst leaf} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {$leaf} {
      return $driver
    }
    set name [[$driver getMaster] getName]
    if {[string match *lgcp* $name]} {
      return $driver
    }
    if {[string match clk_core_h* [$driver getName]] || [string match clk_core_lane* [$driver getName]]} {
      return $driver
    }
    set inst $driver
  }
  return ""
}

# Collect the latest register arrival of each leaf tree
# The leaf passes leave the SRAM clock pins out, since their branch ends
# early by design (their read path takes the arrival of its tap).
proc leaf_arrivals {leaf} {
  set arrivals [dict create]
  set ::register_arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$leaf && [[$inst getMaster] isBlock]} {
      continue
    }
    dict set ::register_arrivals [$inst getName] $arrival
    set root [leaf_root $inst $leaf]
    if {$root eq ""} {
      continue
    }
    set key [$root getName]
    if {![dict exists $arrivals $key] || [dict get $arrivals $key] < $arrival} {
      dict set arrivals $key $arrival
    }
  }
  return $arrivals
}

# Put a delay cell in front of a leaf root's clock input
proc pad_root {root cell_name index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input $iterm
    }
  }
  set upstream [$input getNet]
  set name clk_core_pad$index
  set pad [odb::dbInst_create $block $master $name]
  lassign [$root getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  foreach iterm [$pad getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $upstream
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
}

# Place each root's chain of delay cells in free sites beside it
# Legalized from the root's own place, the delay cells of a chain ended 5 to
# 40 um apart in the dense rows, and the router joined them on Metal2 and
# Metal3 beyond pin access (157 of the 428 trunk nets that failed the trunk
# check in run R14). Each chain is put in abutting free sites of the root's
# row or a row near it, the cell that drives the root next to the root.
proc place_chains {roots} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  # Collect each chain, from the root upstream
  set chains [dict create]
  set chain_cells [dict create]
  foreach root $roots {
    set chain {}
    set inst $root
    while {1} {
      set driver ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          foreach source [[$iterm getNet] getITerms] {
            if {[$source isOutputSignal]} {
              set driver [$source getInst]
            }
          }
        }
      }
      if {$driver eq "" || ![string match clk_core_pad* [$driver getName]]} {
        break
      }
      lappend chain $driver
      dict set chain_cells [$driver getName] 1
      set inst $driver
    }
    if {[llength $chain]} {
      dict set chains [$root getName] $chain
    }
  }

  # Mark the used sites of every row
  set rows [dict create]
  set row_height 0
  set base ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax]]
    set row_height [$box dy]
    set base [expr {$base eq "" ? [$box yMin] : min($base, [$box yMin])}]
  }
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![dict exists $chain_cells [$inst getName]]} {
      lappend keepouts [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
  }
  set used [dict create]
  foreach box $keepouts {
    set first [expr {max(0, ([$box yMin] - $base) / $row_height)}]
    set last [expr {([$box yMax] - $base + $row_height - 1) / $row_height - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend used [expr {$base + $index * $row_height}] [list [$box xMin] [$box xMax]]
    }
  }

  # Put each chain in the nearest free span beside its root
  set placed 0
  set apart 0
  dict for {name chain} $chains {
    set root [$block findInst $name]
    set root_box [$root getBBox]
    set width 0
    foreach cell $chain {
      incr width [[$cell getMaster] getWidth]
    }
    set root_index [expr {([$root_box yMin] - $base) / $row_height}]
    set best ""
    for {set index [expr {$root_index - 8}]} {$index <= $root_index + 8} {incr index} {
      set y [expr {$base + $index * $row_height}]
      if {![dict exists $rows $y]} {
        continue
      }
      set distance_y [expr {abs($y - [$root_box yMin])}]
      set spans [lsort -integer -index 0 [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]]
      foreach segment [dict get $rows $y] {
        lassign $segment db_row row_left row_right
        set site [[$db_row getSite] getWidth]
        set start $row_left
        foreach span [concat $spans [list [list $row_right $row_right]]] {
          lassign $span span_left span_right
          if {$span_right <= $row_left} {
            continue
          }
          set free_left [expr {$row_left + (($start - $row_left + $site - 1) / $site) * $site}]
          set free_right [expr {$row_left + ((min($span_left, $row_right) - $row_left) / $site) * $site}]
          if {$free_right - $free_left >= $width} {
            # Take the end of the free span nearest the root
            if {$free_right <= [$root_box xMin]} {
              set x [expr {$free_right - $width}]
            } elseif {$free_left >= [$root_box xMax]} {
              set x $free_left
            } else {
              set x [expr {min(max($free_left, [$root_box xMin] - $width), $free_right - $width)}]
              set x [expr {$row_left + (($x - $row_left) / $site) * $site}]
            }
            set gap_x [expr {max(0, max($x - [$root_box xMax], [$root_box xMin] - $x - $width))}]
            set cost [expr {$gap_x + $distance_y}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y [$db_row getOrient] [expr {$x + $width <= [$root_box xMin] + $site}]]
            }
          }
          set start [expr {max($start, $span_right)}]
          if {$start >= $row_right} {
            break
          }
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best cost x y orient west
    if {$cost > 3 * $dbu} {
      incr apart
    }

    # Lay the chain out from the root's side
    if {$west} {
      set position [expr {$x + $width}]
      foreach cell $chain {
        set position [expr {$position - [[$cell getMaster] getWidth]}]
        $cell setOrient $orient
        $cell setLocation $position $y
        $cell setPlacementStatus PLACED
      }
    } else {
      set position $x
      foreach cell $chain {
        $cell setOrient $orient
        $cell setLocation $position $y
        $cell setPlacementStatus PLACED
        set position [expr {$position + [[$cell getMaster] getWidth]}]
      }
    }
    dict lappend used $y [list $x [expr {$x + $width}]]
    incr placed
  }
  puts "clock_balance: [dict size $chains] delay cell chains, $placed placed beside their roots, $apart of them more than 3 um away"
}

# Whether a cell drives a net
# The tree builder's dummy loads have no output net.
proc drives_a_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Whether a buffer drives register and SRAM clock pins only, dummy loads aside
# A leaf pass pads such a buffer, and the early registers of a buffer that
# also drives tree buffers one by one, since a pad in front of that buffer
# would delay the whole tree below it.
proc drives_only_registers {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set master [[$load getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock] && [drives_a_net [$load getInst]]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Pad every leaf root that ends early
# A cell's delay depends on its load, so each pass measures the arrivals again
# and pads what is left. Returns the number of delay cells added.
proc balance_pass {leaf stage} {
  set block [ord::get_db_block]
  set arrivals [leaf_arrivals $leaf]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "%s: balance over %d %s, latest register arrival %.3f to %.3f ns" $stage \
    [dict size $arrivals] [expr {$leaf ? "leaf buffers" : "leaf trees"}] $earliest $latest]
  set limit [expr {$leaf ? $::env(CLOCK_BALANCE_LEAF_TOLERANCE) : $::env(CLOCK_BALANCE_TOLERANCE)}]
  if {$leaf && $stage eq "grt"} {
    set limit $::env(CLOCK_BALANCE_GRT_LEAF_TOLERANCE)
  }
  set added 0
  set padded {}
  dict for {name arrival} $arrivals {
    if {$latest - $arrival <= $limit} {
      continue
    }
    set deficit [expr {$latest - $arrival - $limit / 2.0}]
    set root [$block findInst $name]
    if {$leaf && ![drives_only_registers $root]} {
      # Pad the early registers on this buffer one by one
      # A net left with no sink would become a trunk net after the tree
      # stage (review row LB-1), so such a net keeps its registers unpadded.
      set early {}
      set sinks 0
      foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set register [$load getInst]
          set register_name [$register getName]
          if {![$load isInputSignal]} {
            continue
          }
          if {[[$register getMaster] isBlock] || [dict exists $::register_arrivals $register_name]} {
            incr sinks
          }
          if {![dict exists $::register_arrivals $register_name]} {
            continue
          }
          set register_arrival [dict get $::register_arrivals $register_name]
          if {$latest - $register_arrival > $limit} {
            lappend early $register
          }
        }
      }
      if {[llength $early] == $sinks} {
        puts "$stage: [llength $early] early registers on [$root getName] left unpadded, since its net would keep no sink"
        incr ::unpadded [llength $early]
        continue
      }
      foreach register $early {
        set register_name [$register getName]
        set register_arrival [dict get $::register_arrivals $register_name]
        set register_deficit [expr {$latest - $register_arrival - $limit / 2.0}]
        foreach {cell_name delay} $::env(CLOCK_BALANCE_CELLS) {
          while {$register_deficit >= $delay} {
            pad_root $register $cell_name [incr ::clock_pad_count]
            set register_deficit [expr {$register_deficit - $delay}]
            incr added
          }
        }
        lappend padded $register
      }
      continue
    }
    foreach {cell_name delay} $::env(CLOCK_BALANCE_CELLS) {
      while {$deficit >= $delay} {
        pad_root $root $cell_name [incr ::clock_pad_count]
        set deficit [expr {$deficit - $delay}]
        incr added
      }
    }
    lappend padded $root
  }
  puts "$stage: $added delay cells added, $::unpadded early registers left unpadded"
  place_chains $padded
  return $added
}

# Number new delay cells after the existing ones
set ::unpadded 0
set ::clock_pad_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_pad([0-9]+)$} [$inst getName] -> index]} {
    set ::clock_pad_count [expr {max($::clock_pad_count, $index)}]
  }
}

# Pad the early trees, then the early leaf buffers
set pads 0
set passes [concat [lrepeat $::env(CLOCK_BALANCE_PASSES) 0] [lrepeat $::env(CLOCK_BALANCE_LEAF_PASSES) 1]]
foreach leaf $passes {
  estimate_parasitics -placement
  incr pads [balance_pass $leaf cts]
}
if {[llength $passes]} {
  puts "cts: $pads delay cells balance the clock tree"
}
