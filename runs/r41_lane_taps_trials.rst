====================================
R41 and R42 Lane side and lane taps
====================================

Trials from run R40's floorplan database at eight threads, beside run R40,
from global placement (R41) or the clock tree (R42, on R41's placement) to
the global route. Run R40 left the lane 0 Q add at -0.254 ns at slow after
the global route. Its worst path ran from ``u_lane0.add_window`` to
``u_lane0.store_sum_q[12]``, with the launch on tap ``clk_core_hwsesws`` and
the capture on ``clk_core_hwswsen``, which part at level 2:

::

   launch clock at the register   2.687 ns (late derate)
   capture clock at the register  2.280 ns after the period
   clock reconvergence pessimism  0.115 ns
   data, clock to D               6.686 ns, setup 0.330 ns, uncertainty 0.220 ns
   slack                          -0.254 ns

Lane 0's registers hung on 11 region taps, 46 of them on taps of the east
half, and 158 of its cells stood east of the core center, in lane 2's
channel.

R41, lane cells back to their side
----------------------------------

Commit b36f658. Two inclusive regions for the two halves of the core stopped
the global placer first (commit 469ef5f), since it counts a region's area as
fixed for every other cell:

::

   [INFO GPL-0017] Fixed instances area:       3657830.400 um^2
   [ERROR GPL-0301] Utilization inf % exceeds 100%.

The cells are therefore moved after global placement:

::

   lane_sides: 157 lane 0 and 1 cells moved west of x = 1219.7 um, 0 lane 2 and 3 cells east of it, farthest by 216.8 um (6340 lane cells)
   grt: 67 leaf trees, latest register arrival 2.723 to 2.852 ns after the balance
   final | ... | -0.273 | -0.6 | -3.0 | 48 | u_lane0.store_sum_i[23]

The move alone gained nothing, since the lane's registers west of the center
still hang on six taps that part at level 2.

R42, one tap per lane
---------------------

Commit e524a46, with the lane taps of ``flow/clock_tree.tcl``:

::

   cts: lane 0 tap at x = 844.9 um, y = 204.6 um, 195 sinks
   cts: lane 1 tap at x = 607.3 um, y = 576.0 um, 167 sinks
   cts: lane 2 tap at x = 1884.6 um, y = 227.2 um, 183 sinks
   cts: lane 3 tap at x = 1960.0 um, y = 571.8 um, 227 sinks
   cts: H-tree of 6 levels, 51 trunk buffers, 37 taps, 1168 sinks, 4 lane taps with 772 sinks, 14 clock gates moved, 5 groups of them fed from level 1
   cts: 196 delay cells balance the clock tree
   cts: clk_core SRAMs: 17 clock pins, arrival 2.270 to 2.733 ns, mean 2.411 ns
   grt: 55 leaf trees, latest register arrival 2.714 to 2.843 ns after the balance
   final | ... | -0.036 | -0.1 | -0.1 | 45 | u_lane0.store_sum_q[15]

The worst path is the same Q add, now with launch and capture on the lane 0
tap. They part at the first buffer below it, and the common path credit
rises from 0.115 to 0.308 ns. The global route had no overflow.

.. list-table::
   :header-rows: 1

   * - Figure, after the global route
     - R40
     - R41
     - R42
   * - Setup WNS / TNS at slow
     - -0.254 / -3.45 ns
     - -0.273 / -3.0 ns
     - -0.036 / -0.10 ns
   * - Hold WNS
     - +0.11 ns
     - +0.11 ns
     - +0.11 ns
   * - Leaf trees, spread of their latest arrival
     - 67, 0.161 ns
     - 67, 0.129 ns
     - 55, 0.129 ns
   * - Delay cells after the tree
     - 228
     - 254
     - 196
   * - SRAM clock pins, mean arrival after the tree
     - 2.710 ns
     - 2.828 ns
     - 2.411 ns
   * - Clock group power, estimate
     - not taken
     - 55.2 mW
     - 54.1 mW

The power figures are estimates from ``report_power`` at typical on the
global-route parasitics with the tool's default activity, not the
workload's. They serve only to compare the two trees, and the lane taps
cost no clock power. The skew and the power at sign-off are those of run
R43, which builds the change in full.

R43, the lane taps from an empty folder
---------------------------------------

Run R43 built commit 9c8454a (the lane taps, with their review's
corrections) from a clean clone and an empty build folder. Its global route
ended exactly as R42's, -0.036 ns at slow. On R42's global route the
registers themselves, not only the latest register of each leaf tree,
spread over 0.318 ns (R40: 0.342 ns there, 0.350 ns routed), which would
fail the 0.30 ns skew bar, and R40 had shown a slew miss that the route
stage could not repair. R43 was stopped in its detailed route, and run R44
carries both fixes.

R42's route stage
-----------------

Trial R42 went on through the route stage, with the route repair of commit
a9aee1d, which buffers the output of a driver over its slew limit that has
no larger size:

::

   eco: before_1 slow setup WNS -0.134 ns, TNS -0.668 ns, hold WNS 0.173 ns
   eco: slew at _138068_ (sg13g2_nand2_2): no larger size, eco_buffer32207 (sg13g2_buf_8) takes its 1 loads
   eco: sized_1 slow setup WNS -0.050 ns, TNS -0.136 ns, hold WNS 0.173 ns
   eco: before_2 slow setup WNS -0.092 ns, TNS -0.444 ns, hold WNS 0.173 ns
   eco: before_2 slew 0, capacitance 0, fanout 7 violations
   eco: pass 2, 0 cells sized, 0 of them put back

The buffer cleared the slew misses. Setup at slow stayed at -0.092 ns on
``u_lane0.store_sum_q``, since the second pass found no size that helped.
