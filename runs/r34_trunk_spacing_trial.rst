======================================
R34 Trunk spacing obstructions, trial
======================================

Route stage only, from run R32's global route database, at eight threads.
The flow was commit 2846196 with the first form of the spacing obstructions
(over trunk wires and Via4 landings, not patches) and the ``unblock`` round,
uncommitted; commit 1f8fa1c holds the final form.

Measure
-------

``make check-trunk-spacing`` (``scripts/check_trunk_spacing.py``) on R32's
final database finds 19 shapes of other nets closer than 0.42 um to a trunk
shape. They are all block wires: 14 meet a trunk wire corner to corner, 4 run
beside a trunk via landing or wire, and 1 runs beside a trunk patch. None is
a via landing of another net, a block pin, a macro pin or part of the power
grid. Left out as the trunk's pin access are 5,810 narrow shapes; with no pin
access left out the count is the same.

::

   places on Metal4             7
   places on Metal5             12
   wire, corner                 14
   wire, side                   4
   patch, side                  1
   smallest distance            0.216 um
   0.216 um Metal4: trunk clk_core_pad324_net (wire), other net31716 (wire, corner)
   0.275 um Metal4: trunk clk_core_pad76_net (via Via4_YX), other net28223 (wire, side)
   0.342 um Metal5: trunk clknet_3_3_0_clk_core_gated_31 (wire), other net27653 (wire, corner)

The router keeps every neighbour of a FIXED trunk wire at the LEF's spacing
and reads the 0.42 um of the rule on none of them. A wire on the next track
stays clear (0.18 um from the 0.40 um trunk, under the 0.21 um minimum), but
a line end at a corner, a wire beside a Via4 landing, which is narrower than
the trunk wire, and a wire beside a trunk patch may come as close as the LEF
allows. The fault target ``check-trunk-spacing-fault`` adds a 2 um Metal4
wire of a block net 0.30 um beside the longest Metal4 trunk wire, and the
check fails and lists it.

Change
------

Before the block's detailed route, ``flow/trunk_route.tcl`` puts an
obstruction on Metal4 or Metal5 over each trunk wire at the rule's width and
each Via4 landing, grown by 0.21 um (the rule's spacing less the LEF's) on
every side. The router keeps its wires at the LEF's spacing from them, and so
0.42 um from the trunk. The obstructions stay in the saved database through
the antenna rounds and sizing passes, and a last round (``unblock``) removes
them.

Result
------

::

   trunk route: 21845 spacing obstructions on Metal4 and Metal5, 0.21 / 0.21 um beyond the trunk shapes
   block route markers 26,272, 8,281, 6,477, 255, 1, 0 (20 min; R32: 27,954 ... 0 in 24 min)
   antenna_1: 68 violations; antenna_2: 3; antenna_3: clean
   eco: before_1 slow setup WNS -0.005 ns, TNS -0.005 ns, hold WNS 0.121 ns (R32: -0.145 ns)
   eco: sized_2 slow setup WNS 0.004 ns, TNS 0.000 ns, hold WNS 0.121 ns
   route round: spacing obstructions removed, 0 left
   stage: detail_route done in 59 min 55 s

The router reported no marker between an obstruction and the trunk wire it
covers, since both are fixed. The spacing check on the stage's database finds
2 places, both one block wire 0.328 um from a trunk patch on Metal4
(1003.10 to 1003.30 um by 963.06 to 963.63 um) that had no obstruction,
since the first form took wires and vias but not the patches that the trunk
route itself had left. Every trunk patch now gets one too (commit 1f8fa1c).
The run went no further than the route stage.
