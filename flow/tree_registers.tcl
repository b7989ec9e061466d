# Registers on tree nets

# Move each register that hangs on a net of tree buffers to a leaf buffer
# The tree builder hangs single registers on buffers that also drive tree
# buffers: 13 such nets in the trees of runs R43 and R44, with one or two
# registers each. Such a register ends about one buffer level early, and the
# leaf pass of the global-route balance padded it one by one. A net that lost
# its only register to a pad became a trunk net there, after the tree stage,
# and one of them detoured on Metal4 and Metal5 and set the routed skew at
# 0.332 ns (run R44, review row LB-1). Each such register therefore moves to
# the nearest leaf buffer below its net, reached through buffers only (never
# through an inverter or a clock gate, which would change its clock), so that
# every clock net drives either tree cells only (a trunk net) or sinks only
# (a leaf net) before the trunk rule and the global route. SRAM clock pins
# stay where they are, since their branch ends early by design.

# Whether a cell is a clock sink (register, latch or macro)
proc tree_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]}]
}

# The output net of a clock tree cell, or "" for a sink or a dummy load
proc tree_output {inst} {
  if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The loads of a clock net, as register pins, SRAM pins and tree cells
proc tree_loads {net} {
  set registers {}
  set macros {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_sink $inst]} {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $iterm
      } else {
        lappend registers $iterm
      }
    } elseif {[tree_output $inst] ne ""} {
      lappend cells $inst
    }
  }
  return [list $registers $macros $cells]
}

# The leaf buffers below a net, reached through buffers only
# A leaf buffer drives sinks and no tree cell.
proc leaf_buffers_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach cell [lindex [tree_loads $current] 2] {
      if {![string match sg13g2_buf* [[$cell getMaster] getName]]} {
        continue
      }
      set output [tree_output $cell]
      lassign [tree_loads $output] registers macros cells
      if {[llength $cells] == 0 && [llength $registers] > 0} {
        lappend leaves $cell
      } elseif {[llength $cells] > 0} {
        lappend pending $output
      }
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set mixed_nets 0
set moved 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [tree_loads $net] registers macros cells
  if {[llength $registers] == 0 || [llength $cells] == 0} {
    continue
  }
  incr mixed_nets
  set leaves [leaf_buffers_below $net]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y

    # Take the nearest leaf buffer with room under the fanout limit
    # A full leaf net taken to 9 loads is split, and the clone then loads
    # the net above it (9 of 16 moves on run R44's tree).
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      set loads [expr {[llength [[tree_output $leaf] getITerms]] - 1}]
      set full [expr {$loads >= 8}]
      if {$best eq "" || $full < [lindex $best 0] || ($full == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $full $distance $leaf $loads]
      }
    }
    if {$best eq ""} {
      puts "cts: [[$iterm getInst] getName] stays on [$net getName], no leaf buffer below it"
      incr kept
      continue
    }
    lassign $best full distance leaf loads
    $iterm disconnect
    $iterm connect [tree_output $leaf]
    puts [format "cts: %s moved from %s to %s, %.1f um away, %d loads before" \
      [[$iterm getInst] getName] [$net getName] [$leaf getName] [expr {$distance / 1000.0}] $loads]
    incr moved
  }
}
puts "cts: $moved registers moved from $mixed_nets nets of tree cells to a leaf buffer below them, $kept kept"

# Stop on a register left on a net of tree cells
# Such a net lies above the last buffer level, so it is a trunk, but the
# trunk rule sees a sink on it and leaves it off Metal4 and Metal5.
if {$kept > 0} {
  utl::error FLW 973 "cts: $kept registers are left on nets of tree cells"
}
