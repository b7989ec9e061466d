===============================================
R32 Trunk routed first, with width patches
===============================================

Commit 2b3cd60 from a clean clone and an empty build folder, eight threads:
``make signoff SIGNOFF_ARGS=--record``, then ``make views``,
``make views-check`` and ``make port-figures``. This is the closing run:
sign-off passes and so does every own check, the trunk check included.

Change
------

The flow of run R31 (runs/r31_trunk_sessions.rst) with one fix: each copied
trunk segment carries a FIXED patch of its own shape, so that the detailed
router reads the trunk at the rule's 0.40 um in the route sessions after the
copy, and not at the layer's default 0.20 um.

Stages
------

::

   synth 0:50, floorplan 1:13, global_place 5:30, place 4:18, cts 3:14,
   global_route 13:05, detail_route 55:51, finish 3:36

The stages up to the global route give R27's figures (global route: setup
-0.02 ns, hold +0.15 ns, no overflow). In the route stage:

::

   trunk route: 1912 trunk nets routed clean in 2 antenna rounds (11 min)
   trunk route: 32 diodes and 1912 trunk wires (57469 paths) copied, FIXED
   block route markers 27,954, 8,315, 6,413, 366, 1, 0 (24 min)
   antenna_1: 70 violations, 86 diodes; markers 777 -> 0 (6.5 min)
   antenna_2: 5 violations, 7 diodes; markers 76 -> 0 (6.2 min)
   antenna_3: clean
   eco: before_1 slow setup WNS -0.145 ns, TNS -1.359 ns, hold WNS 0.118 ns
   eco: before_1 fast setup WNS 1.929 ns, TNS 0.000 ns, hold WNS 0.016 ns
   eco: setup, u_lane0.u_adder_q/_288_ sg13g2_nor2b_1 -> sg13g2_nor2b_2, slow WNS -0.040 ns
   eco: setup, wire30893 sg13g2_buf_2 -> sg13g2_buf_8, slow WNS -0.017 ns
   eco: pass 1, 5 cells sized, 0 of them put back (15 nets routed again, 7 min)
   eco: before_2 slow setup WNS 0.003 ns, TNS 0.000 ns, hold WNS 0.114 ns
   eco: no setup, hold, slew or capacitance violation, nothing to repair

The 57,469 FIXED trunk paths (47,516 wire paths and 9,953 patches) were the
same after every round.

Sign-off and own checks
-----------------------

::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2417 s
   SIGNOFF PASS hoodoo_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   trunk: PASS, 1912 trunk nets on Metal4 and Metal5 at 0.40 um or wider
   signoff: PASS

The floorplan, clock report, scan shift, four-state and EM checks passed as
well. ``make views`` and ``make views-check`` passed (69,354 netlist
instances, 223 ports, abstract and GDS of the die's size, port timing of the
views within every budget), and ``make port-figures`` wrote the figures of
the integration notes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R27
     - R32
   * - Setup, func, slow / typical / fast
     - +0.009 / +1.801 / +1.935 ns
     - +0.003 / +1.797 / +1.929 ns
   * - Setup, shift, slow / typical / fast
     - +1.391 / +3.699 / +4.991 ns
     - +1.269 / +3.629 / +4.953 ns
   * - Hold, both modes, slow / typical / fast
     - +0.115 / +0.068 / +0.013 ns
     - +0.114 / +0.078 / +0.018 ns
   * - Global routing overflow, router markers, DRC, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - clk_core register skew (clock report), slow / typical / fast
     - 0.263 / 0.197 / 0.156 ns
     - 0.240 / 0.174 / 0.137 ns
   * - clk_core register insertion, slow
     - 2.525 to 2.788 ns (mean 2.633)
     - 2.526 to 2.766 ns (mean 2.623)
   * - Worst clock transition; clock pin slew at typical
     - 0.341 / 0.225 / 0.150 ns; 141 ps
     - 0.341 / 0.225 / 0.150 ns; 129 ps
   * - Trunk check
     - FAIL, 332 of 1,912
     - PASS, 0 of 1,912
   * - IR drop, EM
     - 0.45% (5.42 mV); 0.381
     - 0.45% (5.40 mV); 0.380
   * - Placed cells, cell area
     - 69,379; 1,199,050 um2
     - 69,345; 1,198,861 um2
   * - Wire length (Metal4 of it)
     - 4,278,094 um (283,596 um)
     - 4,272,050 um (261,716 um)
   * - Power at typical
     - 118.67 mW (clock 56.24 mW)
     - 118.61 mW (clock 56.17 mW)

Setup at slow in func is the thinnest figure, +3 ps, on the lane 0 Q add
that the route-stage sizing closes in every run since R26. The trunk route
took the skew among the ``clk_core`` registers from 0.263 to 0.240 ns at
slow. Route stage and whole run took about as long as R27's (56 min against
57 min for the route stage).

Release run
-----------

In the same checkout, fast-forwarded to 363b31d (R32's figures in
``runs/signoff.csv``, ``signoff/pending`` empty, documents; ``make gds``
found every stage up to date):
``signoff run signoff/hoodoo_corr.toml --release -j 8 --out
build/signoff_release``:

::

   PASS  slack        42 of 42 items passed, 116 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  lvs          11 of 11 items passed, 534 s
   PASS  drc          3 of 3 items passed, 570 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hoodoo_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is release 2.0.
