==========================================
R47 Registers off the nets of tree buffers
==========================================

Commit e818467 from a clean clone and an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` at eight threads. The flow is that of run R44 with
the dummy loads left out of the leaf pass and the stop on the register
spread (commit 7f4cac4), and with the move of the registers that hang on
nets of tree buffers to a leaf buffer below them at the tree stage (commit
e818467, review rows TR-1 to TR-8). Trial T47 tried the move first.

Trial T47
---------

The first form of the move (nearest leaf buffer, whatever its load count),
from run R44's placement through the route stage, beside R47:

::

   cts: 16 registers moved from 13 nets of tree cells to a leaf buffer below them, 0 kept
   clock: 11 clock nets split
   cts: 948 trunk nets under the trunk rule, 1263 leaf nets
   grt: balance over 1238 leaf buffers, latest register arrival 2.676 to 2.843 ns
   grt: 18 delay cells added
   grt: 55 leaf trees, latest register arrival 2.714 to 2.855 ns after the balance, registers 2.661 to 2.855 ns
   eco: before_1 slow setup WNS -0.166 ns, TNS -0.454 ns, hold WNS 0.182 ns
   eco: sized_1 slow setup WNS 0.020 ns, TNS 0.000 ns, hold WNS 0.182 ns
   clock: slow figure clk_core registers 7958 insertion min 2.529 mean 2.627 max 2.751 ns skew 0.222 ns

The registers spread over 0.194 ns on the global route, against 0.382 ns in
trial R46 with the same leaf pass, and over 0.222 ns at slow on the routed
database (``make clock-report`` at the slow corner on ``5_2_route.odb``,
before fill; the other corners were not run). The 13 nets took the trunk
rule at the start of the global route, so the tree passes saw their Metal4
and Metal5 routes, and the leaf net count stayed at 1,263 through every
pass. Nine of the 16 moves took a full leaf net to 9 or 10 loads and were
split (row TR-1), so the move in R47 prefers a leaf buffer with fewer than
8 loads, and the split repeats.

Tree and global route
---------------------

::

   cts: 16 registers moved from 13 nets of tree cells to a leaf buffer below them, 0 kept
   clock: 7 clock nets split
   clock: 0 clock nets split
   cts: 195 delay cells balance the clock tree
   cts: 948 trunk nets under the trunk rule, 1259 leaf nets
   grt: balance over 1234 leaf buffers, latest register arrival 2.685 to 2.844 ns
   grt: 1 delay cells added, 0 early registers left unpadded
   grt: 55 leaf trees, latest register arrival 2.714 to 2.855 ns after the balance, registers 2.674 to 2.855 ns
   worst slack max -0.04, min 0.11

With the preference for a leaf buffer under 8 loads, 11 of the 16 moves
found room (24 to 229 um from the register), the split made 7 clones and
then none, and the leaf pass added one delay cell. The registers spread
over 0.181 ns after the balance. The trunk grew from 948 to 977 nets with
the delay cells of the tree passes.

Route stage
-----------

::

   eco: before_1 slow setup WNS -0.390 ns, TNS -3.047 ns, hold WNS 0.238 ns
   eco: setup, place25800 sg13g2_buf_1 -> sg13g2_buf_8, slow WNS -0.069 ns, TNS -0.217 ns
   eco: place25800 would move 11.3 um
   eco: place25800 put back as sg13g2_buf_1
   eco: sized_1 slow setup WNS -0.321 ns, TNS -2.597 ns, hold WNS 0.238 ns
   eco: before_2 slow setup WNS -0.370 ns, TNS -2.920 ns, hold WNS 0.238 ns
   eco: place25800 put back as sg13g2_buf_1
   eco: sized_2 slow setup WNS -0.351 ns, TNS -2.656 ns, hold WNS 0.238 ns
   stage: detail_route done in 72 min 00 s

The worst path after the first route session runs from ``u_lane0.window_busy``
(on the region tap ``clk_core_hwsenes``) to the ``u_lane0.window_value``
registers (on lane 0's tap), through an inverter and a NAND at 0.73 ns of
transition and four buffers of the placement repair. Sizing the third of
those buffers (``place25800``, sg13g2_buf_1) to sg13g2_buf_8 gains 0.25 ns,
but the larger cell would have moved 11.3 um and was put back in both
passes, so the stage ended at -0.351 ns. Trial T47, with the first form of
the move and its own global route, read +0.027 ns before its last reroute
(its worst path was not read).

Finish stage
------------

::

   [WARNING PSM-0039] Unconnected instance place25800/VDD at location (1064.610um, 215.292um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The put back restored the cell's place but not its orientation: the
legalization had moved it to a row of the other orientation, and it stood
as R0 in row ROW_53, an MX row, with its supply pins off the rails. The
finish report stopped, and ``make signoff`` with it, so R47 has no sign-off
verdict.

Clock report
------------

``make clock-report`` on R47's filled database (``6_1_fill.odb``), run by
hand after the stop:

::

   slow     clk_core registers 7958 insertion min 2.527 mean 2.624 max 2.737 ns skew 0.209 ns
   typical  clk_core registers 7958 insertion min 1.631 mean 1.711 max 1.811 ns skew 0.180 ns
   fast     clk_core registers 7958 insertion min 1.141 mean 1.204 max 1.297 ns skew 0.156 ns
   slow     clk_core worst clock transition 0.207 ns at clkbuf_0_clk_core_gated_1/A
   clock: PASS at every corner, clock transition within 0.4 ns, clk_core register skew within 0.30 ns

Routed, the skew is back within its bar at every corner (R44: 0.332, 0.286
and 0.247 ns), and the latest register ends 0.135 ns earlier at slow.

Fixes
-----

Two changes to the route repair follow, for run R48. A cell that cannot grow
to its chosen size within the move limit tries the sizes between its old and
its chosen one, largest first, under the same acceptance rule (commit
d2b5a9d). On R47's routed database a pass took ``place25800`` to
sg13g2_buf_4 and setup from -0.313 to -0.021 ns on the extracted wires,
before its reroute. Up to three passes of sizing may run instead of two. A
cell that is put back also gets its orientation back, and a changed
orientation counts as a move (commit 0722b84).

.. list-table::
   :header-rows: 1

   * - Figure
     - R44 (5572122)
     - R47 (e818467)
   * - Registers moved at the tree stage
     - none (13 nets with registers and tree buffers)
     - 16, from 13 nets
   * - Leaf pass delay cells
     - 88
     - 1
   * - Register spread after the global-route balance
     - 0.332 ns
     - 0.181 ns
   * - Trunk nets
     - 1,018
     - 977
   * - Setup at slow after the route stage
     - +0.030 ns
     - -0.351 ns
   * - Routed skew, slow / typical / fast
     - 0.332 / 0.286 / 0.247 ns
     - 0.209 / 0.180 / 0.156 ns
   * - Sign-off
     - SIGNOFF PASS, 29
     - not reached (finish stage stopped on PSM-0069)
