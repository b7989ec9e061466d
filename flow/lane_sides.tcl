# Lanes on their side of the H-tree's first split

# The H-tree's root splits east-west at the core's center (flow/clock_tree.tcl),
# and lanes 0 and 1 stand in the west bank column, lanes 2 and 3 in the east
# one. A lane cell that the global placer puts across the center line hangs on
# the other half of the tree, or lengthens the path to one that does: its
# paths to the rest of its lane then share only the root with their capture
# clock. In run R38, and in its rebuild R40, the placer drew 158 of lane 0's
# cells, its dump input registers (access_dump_i, access_dump_q) among them,
# up to 210 um east of the center, into lane 2's channel, and the path from
# them to the Q add lost 0.08 ns of common path credit and 0.09 ns of wire:
# -0.25 ns at slow after the global route, against -0.02 ns in run R35.
# Each such cell moves to just inside its own side at the same height, and
# detailed placement then legalizes it. The move alone did not close the
# path (trial R41: -0.27 ns), since the lane's cells west of the center
# still hung on several region taps; the lane taps of flow/clock_tree.tcl
# now take its registers in the band of its banks. Regions cannot hold the
# lanes instead: the global placer counts a region's area as fixed for every
# cell outside it (GPL-0301 with the core's two halves as regions).
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_center [expr {([$core xMin] + [$core xMax]) / 2}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set lane_moved(west) 0
set lane_moved(east) 0
set lane_farthest 0.0
set lane_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^u_lane([0-3])[./]} [$inst getName] -> lane]} {
    continue
  }
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  incr lane_cells
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set middle [expr {$x + $width / 2}]
  if {$lane < 2 && $middle >= $core_center} {
    set new_x [expr {$core_center - $width - $site}]
    set side west
  } elseif {$lane >= 2 && $middle < $core_center} {
    set new_x [expr {$core_center + $site}]
    set side east
  } else {
    continue
  }
  set lane_farthest [expr {max($lane_farthest, abs($x - $new_x) / double($dbu))}]
  $inst setLocation $new_x $y
  incr lane_moved($side)
}
if {$lane_cells == 0} {
  utl::error FLW 916 "lane_sides: no lane cells found"
}
puts [format "lane_sides: %d lane 0 and 1 cells moved west of x = %.1f um, %d lane 2 and 3 cells east of it, farthest by %.1f um (%d lane cells)" \
  $lane_moved(west) [expr {$core_center / double($dbu)}] $lane_moved(east) $lane_farthest $lane_cells]
