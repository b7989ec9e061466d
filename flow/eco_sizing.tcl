# Sizing repair on the extracted wires of the routed block
#
# Sizing keeps every net, so the extracted parasitics of every net stay valid
# while the repair decides, and OpenSTA times each trial on the routed wires.
# (The resizer's own repair inserts buffers whose new nets carry no parasitics
# until the next extraction; in runs R15, R17 and R25 it made setup worse.)
# A resized cell that cannot grow where it stands is put back as it was
# (eco_legalize), since a cell moved far from its nets lengthens their wires.

# Drive strengths of a cell, smallest first, without the cells not to use
proc eco_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return [list $master]
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> size]} {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      lappend sizes [list $size $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $sizes] { lindex $entry 1 }]
}

# Pins over their slew or capacitance limit at any corner, as name -> limit
# The report is read line by line, and its count must match the timer's.
proc eco_violators {kind} {
  sta::redirect_string_begin
  report_check_types -max_$kind -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit]} {
      dict set pins $pin $limit
    } elseif {[string trim $line] ni [list "" "max $kind"] && ![regexp {^Pin\s+Limit} $line]
              && ![regexp {^-+$} $line]} {
      error "eco: unread line in the $kind report: $line"
    }
  }
  set count [sta::max_${kind}_violation_count]
  if {[dict size $pins] != $count} {
    error "eco: [dict size $pins] $kind violators read, the timer counts $count"
  }
  return $pins
}

# The driving instance of a pin's net
proc eco_driver {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
  }
  return ""
}

# Worst slew on a net's pins against a limit with a margin
proc eco_net_slew_ok {inst limit} {
  foreach out [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)} {
        return 0
      }
    }
  }
  return 1
}

# Whether a driver's nets meet their limit with the margin after a trial
proc eco_driver_ok {kind inst limit} {
  if {$kind eq "slew"} {
    return [eco_net_slew_ok $inst $limit]
  }
  foreach pin [dict keys [eco_violators capacitance]] {
    if {[eco_driver $pin] eq $inst} {
      return 0
    }
  }
  return 1
}

# Buffer the output of a driver that has no larger size, or whose larger size
# was put back
# The buffer stands at the driver and takes every load of its net, so the
# driver sees only the short net to the buffer. In run R40 an SRAM capture
# flop (sg13g2_sdfrbpq_2, the largest scan flop) drove 900 um of wire to the
# adder and the readout and missed the slew limit at slow by 78 ps. The new
# nets carry no parasitics until the next extraction, which the next pass
# reads. Clock nets are left to the tree.
proc eco_buffer_driver {kind inst master {reason "no larger size"}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach out [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco: $kind at $inst ($master): $reason, clock or unconnected net left alone"
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    lassign [[$block findInst $inst] getLocation] x y
    set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -net $net -buffer_name eco_buffer \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]]
    set name [[sta::sta_to_db_inst $buffer] getName]
    lappend ::eco_buffers $name
    puts "eco: $kind at $inst ($master): $reason, $name ($::env(ECO_BUFFER_CELL)) takes its $loads loads"
  }
}

# Size up the drivers of the nets over their slew or capacitance limit
# Each driver takes the smallest size that brings its nets under the limit
# (slew with the margin). A driver at its largest size gets a buffer.
proc eco_fix_electrical {kind changes_var} {
  upvar $changes_var changes
  set drivers [dict create]
  dict for {pin limit} [eco_violators $kind] {
    set inst [eco_driver $pin]
    if {$inst eq ""} {
      puts "eco: no driver found for $pin"
      continue
    }
    if {![dict exists $drivers $inst] || [dict get $drivers $inst] > $limit} {
      dict set drivers $inst $limit
    }
  }
  dict for {inst limit} $drivers {
    set master [get_name [get_lib_cells -of_objects [get_cells $inst]]]
    set sizes [eco_sizes $master]
    set larger [lrange $sizes [expr {[lsearch -exact $sizes $master] + 1}] end]
    if {[llength $larger] == 0} {
      eco_buffer_driver $kind $inst $master
      continue
    }
    foreach size $larger {
      replace_cell $inst $size
      if {[eco_driver_ok $kind $inst $limit]} {
        break
      }
    }
    if {![dict exists $changes $inst]} {
      dict set changes $inst $master
    }
    lappend ::eco_electrical [list $inst $kind]
    puts "eco: $kind, $inst $master -> $size"
  }
}

# Slack figures at every corner for the acceptance of a trial
proc eco_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]
  }
  return $figures
}

# A trial is kept when it raises the worst setup slack or the total by at
# least ECO_MIN_GAIN without lowering either at any corner, and leaves hold at
# or above its own floor.
proc eco_better {before after hold_floor} {
  set gain 0
  foreach {wns0 tns0 hold0} $before {wns1 tns1 hold1} $after {
    if {$wns1 < $wns0 - 1e-4 || $tns1 < $tns0 - 1e-4 || $hold1 < min($hold0, $hold_floor) - 1e-4} {
      return 0
    }
    if {$wns1 > $wns0 + $::env(ECO_MIN_GAIN) || $tns1 > $tns0 + $::env(ECO_MIN_GAIN)} {
      set gain 1
    }
  }
  return $gain
}

# Instances on the worst setup path to an endpoint
# Cells on a clock net (the tree, registers and clock gates), macros and
# dont_touch cells (the spare gates and their ties) are left out: a resized register moves its clock pin, and the route of its leaf
# clock net with it. In run R26, ten of the sixteen cells sized were
# registers, each for less than 1 ps.
proc eco_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {$name in $cells || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend cells $name
    }
  }
  return $cells
}

# Whether setup meets the margin at every corner
proc eco_setup_met {margin} {
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -scene $corner -max] < $margin} {
      return 0
    }
  }
  return 1
}

# Size cells on the failing setup paths, one trial at a time
# The worst paths at each corner are walked from their worst endpoint; each
# cell on them tries every larger size and keeps the best one that the
# acceptance rule allows.
proc eco_fix_setup {changes_var} {
  upvar $changes_var changes
  set margin $::env(ECO_SETUP_MARGIN)
  set hold_floor $::env(ECO_HOLD_MARGIN)
  set tried [dict create]
  for {set round 0} {$round < $::env(ECO_SETUP_ROUNDS)} {incr round} {
    # The path objects go stale at the first change, so the cells are
    # listed first.
    set candidates {}
    set ends 0
    foreach corner $::env(CORNERS) {
      foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 50 \
                     -endpoint_path_count 1 -slack_max $margin] {
        incr ends
        foreach inst [eco_path_cells $end] {
          if {$inst ni $candidates} {
            lappend candidates $inst
          }
        }
      }
    }
    if {$ends == 0} {
      break
    }
    set improved 0
    foreach inst $candidates {
      if {[eco_setup_met $margin]} {
        break
      }
      if {[dict exists $tried $inst]} {
        continue
      }
      dict set tried $inst 1
      set master [get_name [get_lib_cells -of_objects [get_cells $inst]]]
      set sizes [eco_sizes $master]
      set larger [lrange $sizes [expr {[lsearch -exact $sizes $master] + 1}] end]
      set best $master
      set best_figures [eco_figures]
      foreach size $larger {
        replace_cell $inst $size
        set figures [eco_figures]
        if {[eco_better $best_figures $figures $hold_floor]} {
          set best $size
          set best_figures $figures
        }
      }
      replace_cell $inst $best
      if {$best ne $master} {
        if {![dict exists $changes $inst]} {
          dict set changes $inst $master
        }
        set improved 1
        puts [format "eco: setup, %s %s -> %s, slow WNS %.3f ns, TNS %.3f ns" $inst $master $best \
          [lindex $best_figures 0] [lindex $best_figures 1]]
      }
    }
    if {!$improved} {
      break
    }
  }
}

# Legalize the resized cells and put back those that would move too far
# Every other cell is locked. A cell that moves more than ECO_MAX_MOVE_UM, or
# finds no place, is given its old size, place and orientation again (a cell
# put back without its orientation after a move to another row left its
# supply pins off the rails in run R47). When the placer
# fails on the whole set, the cells are legalized one at a time. Returns the
# names of the cells put back.
proc eco_put_back {name master place} {
  set inst [[ord::get_db_block] findInst $name]
  replace_cell $name $master
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_place {names places} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {[catch {detailed_placement} message]} {
    puts "eco: detailed placement failed: $message"
    return 0
  }
  set far 0
  foreach name $names {
    lassign [dict get $places $name] x y
    lassign [[$block findInst $name] getLocation] nx ny
    set moved [expr {(abs($nx - $x) + abs($ny - $y)) / double($units)}]
    if {$moved > $::env(ECO_MAX_MOVE_UM)} {
      puts [format "eco: %s would move %.1f um" $name $moved]
      set far 1
    }
  }
  return [expr {!$far}]
}

# Try the sizes between a cell's old size and its chosen one, largest first
# A cell that cannot grow to its best size where it stands can often take a
# size between. In run R47 a sg13g2_buf_1 on the lane 0 window add would have
# moved 11.3 um as sg13g2_buf_8 and was put back, leaving setup at -0.35 ns.
# Each size must pass the acceptance rule against the old size. Returns the
# size kept, or "" with the cell put back.
proc eco_size_between {name master chosen places} {
  set all [eco_sizes $master]
  set between [lrange $all [expr {[lsearch -exact $all $master] + 1}] [expr {[lsearch -exact $all $chosen] - 1}]]
  eco_put_back $name $master [dict get $places $name]
  set before [eco_figures]
  foreach size [lreverse $between] {
    replace_cell $name $size
    if {[eco_better $before [eco_figures] $::env(ECO_HOLD_MARGIN)] && [eco_place [list $name] $places]} {
      puts "eco: $name kept as $size"
      return $size
    }
    eco_put_back $name $master [dict get $places $name]
  }
  return ""
}

proc eco_legalize {changes places} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changes [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set reverted {}
  if {![eco_place [dict keys $changes] $places]} {
    # One cell at a time, the others put back and locked meanwhile
    dict for {name master} $changes {
      set inst [$block findInst $name]
      dict set sizes $name [[$inst getMaster] getName]
      eco_put_back $name $master [dict get $places $name]
      $inst setPlacementStatus LOCKED
    }
    dict for {name master} $changes {
      set inst [$block findInst $name]
      replace_cell $name [dict get $sizes $name]
      $inst setPlacementStatus PLACED
      if {![eco_place [list $name] $places]
          && [eco_size_between $name $master [dict get $sizes $name] $places] eq ""} {
        lappend reverted $name
        puts "eco: $name put back as $master"
      }
      $inst setPlacementStatus LOCKED
    }
    dict for {name master} $changes {
      [$block findInst $name] setPlacementStatus PLACED
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $reverted
}
