==============================================
R14 Clock balance and repair at global routing
==============================================

Commit fc05625, eight threads. The build folder started as a copy of run R13's,
so synthesis, floorplan and placement were up to date (their inputs are
unchanged since 8bfc1e7), and the clock tree, global route, detailed route and
finish stages ran again. The sign-off command and the own checks ran on the
result with ``make signoff``, and once more with the sign-off files of
bdabd94 (``scripts/signoff.sh``, ``SIGNOFF_ARGS=--record``), which gives the
figures in ``runs/signoff.csv``.

Cause
-----

Run R13 was balanced on placement parasitics only. Its routed skew was 0.390 ns
at slow, against 0.19 ns after the tree. Loaded again on R13's global route,
the latest register arrivals of the 97 leaf trees spread over 2.537 to
2.790 ns at slow, so the detours round the banks already show there. The
global-route repair reached +0.001 ns of setup, and the antenna repair after
it (189 jumpers, 119 diodes) took that to -0.16 ns with nothing repairing
again. Six pins of a diode's net ended over the 1 ns slew limit, and a leaf
root kept a fanout of 16.

Fix
---

``flow/grt_repair.tcl`` runs at the end of the global route stage
(``POST_GLOBAL_ROUTE_TCL``). It pads the early leaf trees once more on global
routing parasitics, repairs slew, capacitance, setup (0.10 ns margin) and hold,
repairs antennas down to 20% under their ratio, and repairs slew and
capacitance on the diodes' nets. ``flow/clock_split.tcl`` splits the clock
buffers over the fanout limit right after the tree. The detailed route stage
has three antenna rounds instead of two.

Two attempts stopped before the repair with EST-0104 (inconsistent parasitics
state). Nets made by the balance during an incremental route confuse the
estimator unless they are estimated once on placement parasitics, and a second
balance pass on global routing parasitics brought the error back, so the
balance runs one pass.

Result
------

::

   clock: clknet_0_clk_core_hwnenes_net split, 16 loads on two buffers
   grt: balance over 97 leaf trees, latest register arrival 2.537 to 2.790 ns
   grt: 56 delay cells added
   grt: 97 leaf trees, latest register arrival 2.661 to 2.790 ns after the balance
   worst slack max 0.01, worst slack min 0.10 (global routing parasitics)
   detailed route: 87 antenna violations, 126 diodes, then 2, then 0

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - Setup at slow, func
     - -0.124 ns, 5 endpoints
     - -0.167 ns, 7 endpoints, TNS -0.444 ns
   * - Hold
     - met at every corner
     - -0.015 ns at fast on one SRAM address
   * - Antennas (sign-off)
     - 1 net
     - none
   * - Slew, capacitance, fanout
     - 6 slew pins, fanout 16 on one clock root
     - met
   * - clk_core skew, slow / typical / fast
     - 0.390 / 0.252 / 0.179 ns
     - 0.277 / 0.176 / 0.131 ns
   * - clk_core insertion at slow
     - 2.330 to 2.721 ns
     - 2.447 to 2.724 ns
   * - Trunk check
     - 410 of 1,803 nets fail
     - 428 of 1,858 nets fail
   * - Router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, EM ratio, power
     - 0.45%, 0.386, 118.2 mW
     - 0.45% (5.42 mV), 0.387, 118.4 mW

Verdict with the pending list of fc05625: SIGNOFF FAIL, 27 passed, slack
open, antenna and electrical failed only because their pending rows had
nothing under them. Skew now meets the 0.30 ns bar at every corner.

What is left
------------

The worst setup path is the same lane 0 add as in R13. Inside the adder a
sg13g2_nand3_1 drives 65 fF at 0.895 ns of slew (0.804 ns of delay), and the
capture clock comes 0.43 ns earlier than the launch clock, since the two
registers hang on different taps south of the array. The global-route
repair saw this path at +0.01 ns, so the estimate there is 0.18 ns
optimistic. The hold miss at fast is on an SRAM address input whose clock
arrives late against its launching register; the repair had left it at
+0.10 ns. Run R16 widens both margins of the repair after global routing.

The trunk check found more failing nets than before. 342 of the 428 delay
cells sit more than 5 um from the cell they feed, up to 39 um, because
legalization moves them out of the dense array rows, and the router joins
such short nets on Metal2 and Metal3.
