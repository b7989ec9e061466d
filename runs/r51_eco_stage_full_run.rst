=======================
R51 ECO stage, full run
=======================

Commit 4adbd64 from a clean clone and an empty build folder, ``make gds`` and
then ``make signoff SIGNOFF_ARGS=--record`` at eight threads. The clone was
made at eac601c and brought to 4adbd64 while the route stage ran; the two
commits differ only in the ECO stage. It is the
layout of run R50 (the mended register bridge and readout with release 2.3's
changes) with the new ECO stage between the route stage and the finish
stage. Run R50 failed sign-off on slack alone, and the ECO stage mends both
of its faults.

Cause
-----

Run R50's slack check failed on two faults that its route stage could not
mend.

* In shift mode the register reset reaches two ``clk_core`` flops of the
  bridge, the access record and the request synchronizer, through the test
  bypass of its ``clk_core`` copy. About 1.5 ns of path stood against about
  3 ns of ``clk_core`` insertion, so removal missed by 1.681 ns at slow and
  0.771 ns at fast. The flow's constraints time the two clocks at their
  functional periods, so the flow read the path's recovery against the
  nearest ``clk_core`` edge (+0.89 ns at fast), and its hold repair stopped
  at the first buffers (tree stage of R50):

  ::

             0 |       0 |       0 |            0 |    +0.0% |  -1.413 | -21.378 | u_bridge.u_reg_reset_copy.stage2$_DFF_PN0_/RESET_B
         final |       0 |     347 |            0 |    +0.3% |  -0.591 |  -2.278 | u_bridge.record[0]$_DFFE_PN0P_/RESET_B
     [WARNING RSZ-0064] Unable to repair all hold checks within margin.

* The route stage's last sizing pass read +0.105 ns at slow before its
  route and was not extracted after it. Sign-off then read -0.045 ns on one
  lag path (``chip_out[0]`` of lag 1 in group 1 to ``sum_i`` of lag 2, 190 fF
  through two sg13g2_buf_2). The flow's own extraction of R50's final
  database reads the same -0.045 ns, so the difference lay in the missing
  extraction, not in the extractor.

Fix
---

The ECO stage (``flow/eco.tcl``, ``make eco``) copies the routed block to
``5_3_eco.odb`` and repairs it in sessions of its own: in up to three passes,
extraction, the route repair's sizing and hold buffers
(``flow/route_repair.tcl``), a delay cell at each reset pin whose removal
holds by less than 0.05 ns, a route of the changed nets beside the trunk's
spacing obstructions, and antenna rounds, then one more extraction. Its
sessions give the register reset's path into ``clk_core`` five core periods
of recovery, as the core reset's test paths have, so the hold repair can
mend its removal. The finish stage places the fillers on ``5_3_eco.odb``
(``flow/fill_cells.tcl``). The stage keys of synthesis to route are
unchanged.

Trials on R50's database
------------------------

Both trials ran the ECO stage at eight threads on a copy of R50's build
folder, in which every stage up to the route was up to date, then the finish
stage and ``make signoff``.

* T51a, commit eac601c (the ECO stage without the removal pads), 18 min
  30 s. The first pass added 3 hold buffers and sized 3 cells, and the
  flow's extraction then read +0.087 ns of setup at slow and +0.004 ns of
  removal at fast. Two more passes held setup at +0.080 to +0.089 ns.
  Sign-off: 29 passed, slack among them; only the record check failed,
  since ``runs/signoff.csv`` holds R48's figures. Setup at slow in func was
  +0.080 ns, but removal in shift at fast held by only 0.0095 ns at
  ``u_core_reset.stage2`` and 0.0096 ns at the record. The hold repair did
  not touch the core reset synchronizer, whose recovery slack (0.52 ns) is
  smaller than the delay of its hold buffer.
* T51b, commit 4adbd64 (with the removal pads), 22 min 50 s. Six reset pins
  were padded, five with sg13g2_dlygate4sd1_1 and one with sg13g2_buf_1:

  ::

     eco: removal at u_core_reset.stage2$_DFF_PN0_/RESET_B -0.020 ns, recovery 0.606 ns, padded by eco_removal32319 (sg13g2_dlygate4sd1_1): removal 0.065 ns, recovery 0.362 ns
     eco: removal at u_bridge.record[0]$_DFFE_PN0P_/RESET_B 0.011 ns, recovery 6.075 ns, padded by eco_removal32320 (sg13g2_dlygate4sd1_1): removal 0.081 ns, recovery 5.874 ns
     eco: eco_before_4 slow setup WNS 0.125 ns, TNS 0.000 ns, hold WNS 0.245 ns
     eco: eco_before_4 fast setup WNS 1.837 ns, TNS 0.000 ns, hold WNS 0.056 ns
     stage: eco ended clean after pass 4

  Sign-off gave setup +0.1255 ns at slow in func and hold +0.0553 ns in
  shift at fast.

Result
------

The stages from synthesis to the route stage wrote the same databases as run
R50, byte for byte (route stage 97 min 24 s). The ECO stage took 19 min
25 s and wrote the same ``5_3_eco.odb`` as trial T51b, byte for byte:

::

   eco: eco_before_1 slow setup WNS -0.045 ns, TNS -0.045 ns, hold WNS -1.681 ns
   eco: eco_before_1 fast setup WNS 1.837 ns, TNS 0.000 ns, hold WNS -0.770 ns
   eco: eco_before_1 6 reset pins with removal under 0.05 ns
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: eco_before_4 slow setup WNS 0.125 ns, TNS 0.000 ns, hold WNS 0.245 ns
   eco: eco_before_4 fast setup WNS 1.837 ns, TNS 0.000 ns, hold WNS 0.056 ns
   stage: eco ended clean after pass 4

In all, the stage added 3 hold buffers and 6 removal pads and sized 7 cells
(2 more were put back). Sign-off:

::

   PASS  slack        42 of 42 items passed, 109 s
   PASS  drc          3 of 3 items passed, 2585 s
   SIGNOFF PASS hoodoo_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R50
     - R51
   * - Setup func, slow / typical / fast
     - -0.045 / +1.666 / +1.837 ns
     - +0.126 / +1.679 / +1.837 ns
   * - Setup shift
     - +1.636 / +3.804 / +5.009 ns
     - +1.636 / +3.804 / +5.009 ns
   * - Hold func
     - +0.245 / +0.151 / +0.072 ns
     - +0.245 / +0.151 / +0.072 ns
   * - Hold and removal, shift
     - -1.681 / -1.101 / -0.771 ns
     - +0.245 / +0.142 / +0.055 ns
   * - Power at typical, sustained workload
     - 95.87 mW
     - 95.87 mW
   * - Placed cells, cell area
     - 69,523, 1,166,044 um2
     - 69,532, 1,166,218 um2
   * - Removal in shift at fast (``make port-figures``)
     - ``rst_core_n`` -0.008 ns, ``rst_reg_n`` -0.769 ns
     - ``rst_core_n`` +0.069 ns, ``rst_reg_n`` +0.057 ns
   * - Recovery in func at slow (``make port-figures``)
     - ``rst_core_n`` +0.487 ns, ``rst_reg_n`` +0.100 ns
     - ``rst_core_n`` +0.264 ns, ``rst_reg_n`` +0.120 ns

Every other check of sign-off passes as in R50 (DRC 0, LVS clean, IR
0.23%), and so does every own check: floorplan, trunk, trunk spacing, clock
report (skew 0.288 / 0.241 / 0.204 ns), scan shift, four-state, EM (worst
ratio 0.203), ``check-bridge-race`` and ``check-lags64``. The hand-off views,
their read-back and its fault case, the port figures and the power breakdown
(spare cells 0.61 mW) pass. ``runs/signoff.csv`` takes R51's figures.

The worst setup at slow in func is now the bounded wire of ``rst_reg_n`` to
its ``clk_core`` copy (+0.126 ns against the 7.2 ns bound) and the register
file's bank address into the bridge's read data (+0.128 ns). The recovery of
``rst_core_n`` at its synchronizer fell from 0.487 to 0.264 ns with its
removal pad.

Not done: the flow's own constraints still lack the bound of ``rst_reg_n``
into ``clk_core``, so the route stage again ran all three sizing passes
against a removal miss that only the ECO stage can mend. The leaf pass's
1,233 delay cells at the global route, inherited from R50, were not looked
into.

Release run: R51's clone was brought to 66b5dc0, which puts R51's figures in
``runs/signoff.csv`` and changes documents only. Every flow stage was up to
date, and ``signoff run signoff/hoodoo_corr.toml --release -j 8`` on R51's
build folder gave:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hoodoo_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
