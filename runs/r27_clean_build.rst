==================================================================
R27 Clean build with the route-stage sizing and its own extraction
==================================================================

Commit c23f673 on main, from a clean clone and an empty build folder, eight
threads: ``make signoff SIGNOFF_ARGS=--record``. Its sign-off was stopped
once slack had passed, because the pending row for slack then had nothing
under it, and ran again at 34e9847, which only takes that row off
``signoff/pending``; every flow stage was up to date there.

The flow is R26's (runs/r26_route_sizing.rst) with the extraction faults
fixed: the route-stage repair extracts a copy of its database in a session of
its own (``flow/extract_corners.tcl``), runs in up to two passes of sizing,
route and extraction, leaves registers and clock gates out of the setup
sizing, and keeps a change only for a gain of 2 ps or more.

Stages
------

::

   synth 0:54, floorplan 1:04, global_place 4:55, place 4:19, cts 3:24,
   global_route 12:20, detail_route 57:29 (of it the repair 18:12), finish about 4 min

The placed and clock tree databases equal R22's and R26's byte for byte
(``3_place.odb``, ``4_cts.odb``). The global route database holds the same
instances, places and guides as R26's, and the global route and detailed
route figures below equal R26's up to the repair.

Global routing
--------------

::

   grt: 97 leaf trees, latest register arrival 2.729 to 2.857 ns after the balance
   grt: 167 rebuffer cells in chains
   grt: 164 rebuffer cells removed
   worst slack max -0.02
   worst slack min 0.15
   tns max -0.02

Detailed routing and the route-stage repair
-------------------------------------------

The first pass ended at 0 markers; two antenna rounds repaired 110 and 8
violations with 147 and 10 diodes and left none. The repair:

::

   eco: before slow setup WNS -0.251 ns, TNS -3.447 ns, hold WNS 0.113 ns
   eco: before fast setup WNS 1.935 ns, TNS 0.000 ns, hold WNS 0.013 ns
   eco: before slew 6, capacitance 0, fanout 9 violations
   eco: slew, place28505 sg13g2_buf_1 -> sg13g2_buf_2
   eco: slew, u_lane1.access_dump_q\[13\]$_DFFE_PP_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   eco: setup, u_lane0.u_adder_q/_288_ sg13g2_nor2b_1 -> sg13g2_nor2b_2, slow WNS -0.167 ns, TNS -0.403 ns
   eco: setup, wire30893 sg13g2_buf_2 -> sg13g2_buf_8, slow WNS -0.111 ns, TNS -0.347 ns
   eco: setup, place24472 sg13g2_buf_4 -> sg13g2_buf_8, slow WNS -0.035 ns, TNS -0.236 ns
   eco: pass 1, 5 cells sized, 0 of them put back
   eco: pass 1, 5 new, resized or moved cells, 15 nets unrouted
   detailed_route: 1,270 markers at iteration 0, 143, 70, 0
   eco: after_1 slow setup WNS 0.009 ns, TNS 0.000 ns, hold WNS 0.115 ns
   eco: after_1 fast setup WNS 1.935 ns, TNS 0.000 ns, hold WNS 0.013 ns
   eco: after_1 slew 0, capacitance 0, fanout 9 violations
   eco: after_1 0 antenna violations
   eco: no setup, hold, slew or capacitance violation, nothing to repair

The fanout figures are the flow's own count at the Liberty limit of 8,
which counts antenna diodes as loads (in R24 one of these nets,
``clk_core_group1_1_net``, carried a diode as its ninth pin; the others were
not looked at pin by pin). Sign-off leaves the diodes aside and passed
fanout. Five cells were sized, against sixteen in R26 with registers
allowed, and setup at slow came out 0.044 ns better than the repair's own
figure before the route of the 15 changed nets.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at 34e9847 (every flow stage up to
date):

::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2568 s
   SIGNOFF PASS hoodoo_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At c23f673 the same checks had reached slack and routing before the run was
stopped: slack failed only on its item ``pending/*`` ("nothing fails under
the pending row hoodoo_corr:slack: remove the row").

.. list-table::
   :header-rows: 1

   * - Figure
     - R27
   * - Setup, func, slow / typical / fast
     - +0.009 / +1.801 / +1.935 ns
   * - Setup, shift, slow / typical / fast
     - +1.391 / +3.699 / +4.991 ns
   * - Hold, both modes, slow / typical / fast
     - +0.115 / +0.068 / +0.013 ns
   * - Global routing overflow, router markers, DRC, LVS
     - 0, 0, 0 (density not checked by the deck), clean
   * - Antennas, slew, capacitance, fanout
     - none over (sign-off antenna and electrical PASS)
   * - clk_core register skew (clock report), slow / typical / fast
     - 0.263 / 0.197 / 0.156 ns
   * - clk_core register insertion
     - 2.525 to 2.788 ns at slow (mean 2.633), 1.626 to 1.822 ns at typical, 1.129 to 1.284 ns at fast
   * - Worst clock transition; clock pin slew at typical
     - 0.341 / 0.225 / 0.150 ns; 141 ps
   * - Trunk check
     - FAIL, 332 of 1,912 trunk nets, up to 36.15 um beyond pin access
   * - IR drop, EM
     - 0.45% (5.42 mV); worst ratio 0.381
   * - Die, cells
     - 3,743,637 um2; 96,754 synthesized, 45,532 logic, 69,379 placed
   * - Power at typical
     - 118.67 mW (clock 56.24 mW)
   * - Wire length
     - 4,278,094 um

Of the own checks, floorplan, clock report, scan shift (8 chains),
four-state and EM passed, and the trunk check failed, which ends
``make signoff`` with an error after every other check has run. ``make
views`` and ``make views-check`` passed on this database (69,388 instances,
223 ports).

Release run
-----------

In the same checkout, pulled to 183aa8d (which adds the figures that the run
above recorded in ``runs/signoff.csv``; flow files equal c23f673's):
``signoff run signoff/hoodoo_corr.toml --release -j 8 --out
build/signoff/release``.

::

   PASS  drc          3 of 3 items passed, 678 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hoodoo_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the run above. These two runs are the
block's first SIGNOFF PASS.
