=====================================
R35 Trunk spacing closed, release 2.1
=====================================

Commit 1f8fa1c from a clean clone and an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` at eight threads.

Change
------

Before the block's detailed route, every trunk wire at the rule's width,
every trunk patch and every Via4 landing gets an obstruction on its layer,
0.21 um wider on every side, and the last round of the route stage removes
them (run R34 tried the first form, without the patches). The flow options
that no run of this flow used were removed: the separate ECO stage
(``make eco``, ``USE_ECO=1``), release 1.1's route stage (``TRUNK_ROUTE=0``)
and the route stage without its sizing passes (``ROUTE_REPAIR=0``).

Route stage
-----------

::

   trunk route: antenna round 1 on 19 nets, round 2 on 3 nets (trunk session, 10 min)
   trunk route: 32 diodes and 1912 trunk wires (57469 paths) copied, FIXED
   trunk route: 24416 spacing obstructions on Metal4 and Metal5, 0.21 / 0.21 um beyond the trunk shapes
   block route markers 26,280, 8,383, 6,674, 275, 3, 0 (21 min; R32: 24 min)
   antenna rounds: 68, 3, 0 violations; after the first sizing pass 1, 0
   eco: before_1 slow setup WNS -0.004 ns, TNS -0.006 ns, hold WNS 0.120 ns
   eco: pass 1, 4 cells sized, 0 of them put back
   eco: before_2 slow setup WNS 0.027 ns, TNS 0.000 ns (clean, no second pass)
   route round: spacing obstructions removed, 0 left
   stage: detail_route done in 58 min 34 s (R32: 56 min)

The obstructions cost no route time. The lane 0 Q add, which left the
first session at -0.145 ns in R32, left it at -0.004 ns here, and one sizing
pass closed it.

Sign-off and own checks
-----------------------

``signoff run signoff/hoodoo_corr.toml`` gives SIGNOFF PASS, 29 passed (not
applicable: frozen, rebuilt, levels, faults and record). Every own check
passes, the new spacing check among them:

::

   trunk spacing: 34369 trunk shapes (5810 pin access shapes left out), 136346 shapes on Metal4 and Metal5 in all
     places on Metal4             0
     places on Metal5             0
   trunk spacing: PASS, no shape of another net within 0.42 um of the 1912 trunk nets
   trunk: PASS, 1912 trunk nets on Metal4 and Metal5 at 0.40 um or wider

``check-trunk-spacing-fault`` and ``check-trunk-fault`` fail on their damaged
copies of this database and name the damage, as they must.

.. list-table::
   :header-rows: 1

   * - Figure
     - R32 (release 2.0)
     - R35
   * - Trunk spacing places under 0.42 um (Metal4, Metal5)
     - 19 (7, 12), smallest 0.216 um
     - 0 (0, 0)
   * - Setup WNS func, slow / typical / fast
     - +0.003 / +1.797 / +1.929 ns
     - +0.027 / +1.775 / +1.926 ns
   * - Setup WNS shift, slow / typical / fast
     - +1.269 / +3.629 / +4.953 ns
     - +1.333 / +3.663 / +4.973 ns
   * - Hold WNS, slow / typical / fast
     - +0.114 / +0.078 / +0.018 ns
     - +0.120 / +0.085 / +0.015 ns
   * - Skew among clk_core registers, slow / typical / fast
     - 0.240 / 0.174 / 0.137 ns
     - 0.230 / 0.167 / 0.131 ns
   * - Insertion clk_core, slow
     - 2.526 to 2.766 ns
     - 2.524 to 2.755 ns (mean 2.621)
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Wire length
     - 4,272,050 um
     - 4,272,550 um
   * - Power at typical
     - 118.61 mW
     - 118.59 mW
   * - IR drop, EM worst ratio
     - 0.45% (5.40 mV), 0.380
     - 0.45% (5.41 mV), 0.379

Hold at fast is 3 ps thinner than in R32 and setup at slow 24 ps wider. The
trunk route copied 57,469 paths, as it did from R32's global route database
in run R34, since it runs before the obstructions exist.
