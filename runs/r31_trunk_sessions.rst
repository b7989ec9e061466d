=======================================================
R31 Trunk FIXED, later routes in sessions of their own
=======================================================

Commit 7dbd495 from a clean clone and an empty build folder, ``make signoff``
at eight threads. Sign-off was stopped during DRC, after the routing check
had failed.

Change
------

After runs R29 and R30 the trunk wires are copied into the route stage's
block as FIXED again, and the stage no longer runs a second
``detailed_route`` in one session. ORFS's route session routes the block with
the trunk in place and skips its antenna loop
(``SKIP_ANTENNA_REPAIR_POST_DRT = 1``). ``flow/stage.sh`` then runs each
antenna round and each repair pass in an openroad session of its own on the
saved database (``flow/route_round.tcl``): antenna rounds until
``check_antennas`` finds none, then up to two sizing passes, each followed by
its antenna rounds. Every round stops the stage if a net is left without
wires or if the count of FIXED trunk paths changes. The default became
``TRUNK_ROUTE ?= 1``.

Route stage
-----------

::

   trunk route: antenna round 1 on 19 nets, round 2 on 3 nets (trunk session, 10 min)
   trunk route: 32 diodes and 1912 trunk wires (47516 paths) copied, FIXED
   block route markers 27,140, 8,291, 6,426, 482, 3, 2, 2, 0 (25 min)
   antenna_1: 70 violations, 86 diodes; markers 791 -> 0 (7 min)
   antenna_2: 6 violations, 8 diodes; markers 153 -> 0 (6 min)
   antenna_3: clean (8 s)
   eco: before_1 slow setup WNS -0.145 ns, TNS -1.334 ns, hold WNS 0.118 ns
   eco: before_1 fast setup WNS 1.929 ns, TNS 0.000 ns, hold WNS 0.016 ns
   eco: pass 1, 5 cells sized, 0 of them put back (15 nets routed again, 7 min)
   eco: before_2 slow setup WNS -0.008 ns, TNS -0.008 ns, hold WNS 0.129 ns
   eco: pass 2, 1 cells sized, 0 of them put back (2 nets routed again, 7 min)
   route round: after eco_2, 1912 trunk wires with 47516 FIXED paths

Every round left every net routed and the trunk's 47,516 FIXED paths as they
were. The fresh sessions read the saved wiring back without the DRT-1010
errors of runs R12 and R13F. The stage took 63 min (R27: 57 min), the finish
stage 4 min.

Trunk check and sign-off
------------------------

``scripts/check_trunk.tcl`` on ``6_final.odb``, run afterwards by hand:

::

   wire on Metal4               70582.9 um
   wire on Metal5               111121.6 um
   pin access shapes            29046, up to 0.20 um beyond the pin's instance
   nets with violations         0
   trunk: PASS, 1912 trunk nets on Metal4 and Metal5 at 0.40 um or wider

Sign-off passed slack, clocks, electrical, antenna, parasitics, IR and LVS,
and failed routing:

::

   FAIL  routing      5 of 7 items passed, 414 s
           fail rules/Metal_Spacing/Metal4: 4 ... clk_core_pad151_net and net24426 at 430.850 486.192 um, ...
           fail rules/Metal_Spacing/Metal5: 7 ... _057538_ and clknet_3_0_0_clk_core_gated_24 at 874.340 898.540 um, ...
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

In the GDS, the trunk segment of ``clk_core_pad151_net`` is 0.40 um wide
(430.36 to 430.76 um) and ``net24426`` runs on the next Metal4 track at
430.94 um, 0.18 um away, under the 0.21 um minimum. The router did not see
it: reading a saved wire, it takes every path segment at its layer's default
width and ignores the rule on the path (0.20 um for 0.40 um), while it reads
patches (``RECT``) at their full size. The router's own check,
``drt::check_drc`` over that spot of the route database, found 0 markers as
the database was written and 1 once each trunk segment had a patch of its
own shape. Sign-off's routing check writes such patches into its copy of the
nets and found the markers. In R27 the router routed the trunk in the same
session and knew its width.

Fix
---

``trunk_route::copy_wire`` now adds a FIXED patch over each segment that has
the trunk rule, exactly the segment's shape (9,953 patches on the R31
trunk), so the GDS does not change and the router reads the trunk at 0.40 um
in every later session. With the patches, ``check_antennas`` still finds no
violation on R31's route database. Run R32 builds that commit.

==========================================  ===========  ===========
Figure                                      R27          R31
==========================================  ===========  ===========
Trunk nets failing                          332          0
Slow setup before the route-stage sizing    -0.251 ns    -0.145 ns
Slow setup after the route-stage sizing     +0.009 ns    sign-off slack PASS
Route stage                                 57 min       63 min
Sign-off routing                            PASS         11 spacing markers
==========================================  ===========  ===========

DRC, the own checks other than the trunk check, the views and the release
run were not run on R31.
