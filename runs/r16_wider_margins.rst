========================================
R16 Wider repair margins at global route
========================================

Commit fd9e425, eight threads, from a copy of run R14's build folder, so
that synthesis, floorplan, placement and the clock tree were up to date and
the global route, detailed route and finish stages ran again. The sign-off
command ran on the result with the sign-off files of de72938
(``scripts/signoff.sh``, ``SIGNOFF_ARGS=--record``).

Cause
-----

Run R14's repair after global routing ended at +0.01 ns setup and +0.10 ns
hold on global-route parasitics, and sign-off read -0.167 ns setup at slow and
-0.015 ns hold at fast. The repair was asked for 0.10 ns of setup and
0.10 ns of hold.

Fix tried
---------

``GRT_SETUP_SLACK_MARGIN`` 0.25 and a new ``GRT_HOLD_SLACK_MARGIN`` of 0.15
for the repair after the balance. The repair inserted 156 buffers, resized
140 cells and added 285 hold buffers, and ended at +0.058 ns setup and
+0.150 ns hold; the repair of the diodes' nets after the antenna repair
brought setup back to -0.05 ns on global-route parasitics.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R16
   * - Setup at slow, func
     - -0.167 ns, 7 endpoints, TNS -0.444 ns
     - -0.086 ns, 3 endpoints, TNS -0.160 ns
   * - Hold
     - -0.015 ns at fast, one SRAM address
     - met at every corner
   * - Antennas
     - none
     - 1 net, ``dump_data[79]`` on Metal2, 258.84 against 200
   * - Slew, capacitance, fanout
     - met
     - met
   * - Detailed route antenna rounds
     - 87, 2, 0
     - 95, 7, 1, 1

One net stayed over its antenna ratio after the three rounds, a long
Metal2 run on a port net, the same class as ``dump_data[60]`` in run R13.
With two open classes against R14's one, the flow returns to R14's margins
(87c3af6). Widening the margins together with one more antenna round, or a
jumper on that port net, is the next attempt.

The sign-off verdict was SIGNOFF FAIL: 27 passed, antenna failed, slack
open; routing, DRC and LVS passed. The clock report passed with 0.275,
0.176 and 0.131 ns of clk_core skew at slow, typical and fast, and the trunk
check failed on 423 of 1,858 trunk nets.
