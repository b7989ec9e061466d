# Readout fence

# Fence the readout above the center channel
# Left free, the placer spread the readout over the lane channels and the
# strips beside the banks, and its wires to the lanes crossed the bank rows,
# which only Metal5 and a few Metal4 gaps cross. The global route then kept
# about 4,800 overflows. Fenced at the head of the center channel, the readout
# reaches every lane along the lane channels and up the center channel.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the top of the bank block and the center channel
set bank_top [$core yMin]
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_lane* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set bank_top [expr {max($bank_top, [$box yMax])}]
  if {[string match u_lane0* [$inst getName]]} {
    set west_edge [$box xMax]
  }
  if {[string match u_lane2* [$inst getName]]} {
    set east_edge [$box xMin]
  }
}
set center [expr {($west_edge + $east_edge) / 2}]
set half_width [expr {round($::env(READOUT_FENCE_UM) / 2.0 * $dbu)}]
# The fence stands off the bank block by the halo and a routing corridor, so
# that the east-west wires at the head of the center channel pass below it.
set fence_bottom [expr {$bank_top + round(($::env(MACRO_HALO_UM) + $::env(READOUT_CORRIDOR_UM)) * $dbu)}]
set fence_top [expr {$fence_bottom + round($::env(READOUT_FENCE_UM) * $dbu)}]

# Collect the readout flops and the logic cone in front of them
set members [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[string match u_readout.* [$inst getName]]} {
    dict set members [$inst getName] $inst
    lappend pending $inst
  }
}
set named [dict size $members]
set left_out 0
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $members [$source getName]] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set members [$source getName] $source
      lappend pending $source
    }
  }
}

# Leave out the gates that also drive cells outside the fence
# A lane's window enable feeds both its read grant, which the readout takes,
# and the lane's own window registers. Fenced with the readout, those gates
# stood 540 um north of their lane across three bank rows, and the detailed
# route of their nets ended the first route session at -0.390 ns (run R48).
set shared 1
while {$shared} {
  set shared 0
  dict for {name inst} $members {
    if {[string match u_readout.* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set outside [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} {
          set outside 1
        }
      }
      if {$outside} {
        dict unset members $name
        puts "regions: [$inst getName] ([[$inst getMaster] getName]) left out, it drives [$net getName] beyond the fence"
        incr shared
        break
      }
    }
  }
  incr left_out $shared
}

# Fence them in a square above the center channel
set region [odb::dbRegion_create $block readout]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$center - $half_width}] $fence_bottom [expr {$center + $half_width}] $fence_top
set group [odb::dbGroup_create $region readout]
set area 0.0
dict for {name inst} $members {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "regions: readout, %d named and %d other cells, %d shared gates left out, %.0f um2 in a %.0f um square at x = %.1f um, y = %.1f um" \
  $named [expr {[dict size $members] - $named}] $left_out $area $::env(READOUT_FENCE_UM) \
  [expr {$center / double($dbu)}] [expr {$fence_bottom / double($dbu)}]]

# Keep routing room at the head of the center channel
# The corridor between the bank block and the fence takes no cells. A partial
# blockage that held the center channel to 30% of cells stopped the global
# placer, which counted it against the readout fence (GPL-0301 at 263%), so the
# channel stays open.
odb::dbBlockage_create $block [expr {$center - $half_width}] $bank_top [expr {$center + $half_width}] $fence_bottom
puts [format "regions: corridor %.1f um high under the fence" [expr {($fence_bottom - $bank_top) / double($dbu)}]]
