===========================================
R30 Trunk routed first, copied as ROUTED
===========================================

Commit 5d24a22, in R29's clone and build folder: ``git pull`` from 4724ec2
to 5d24a22, then ``make signoff`` at eight threads. The stages up to the
global route were up to date (their inputs are the same at both commits, and
R29 built them from an empty folder); the route stage and the later ones ran
again.

Change
------

After run R29 (runs/r29_trunk_session.rst) the trunk wires are copied into
the route stage's block as ROUTED instead of FIXED, so that every
``detailed_route`` of the session sees no fixed net.

Route stage
-----------

::

   trunk route: 32 diodes and 1912 trunk wires (47516 paths) copied
   Took 552 seconds: source flow/trunk_route.tcl
   block route markers 28,897, 9,172, 7,294, 440, 1, 0 (1,375 s)
   antenna rounds: 70 violations, 93 diodes; 8 violations, 10 diodes; 0 markers after each
   eco: before slow setup WNS -0.107 ns, TNS -0.731 ns, hold WNS 0.087 ns
   eco: before fast setup WNS 1.848 ns, TNS 0.000 ns, hold WNS -0.005 ns
   eco: pass 1, 6 cells sized, 0 of them put back
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: after_1 slow setup WNS 0.104 ns, TNS 0.000 ns, hold WNS 0.087 ns
   eco: after_1 fast setup WNS 1.848 ns, TNS 0.000 ns, hold WNS 0.027 ns

Every net had wires and the stage wrote its database (1 h 2 min). The
finish stage took 3 min 11 s.

Trunk check
-----------

``scripts/check_trunk.tcl`` on ``6_final.odb``:

::

   wire on Metal2               2574.7 um
   wire on Metal3               6946.7 um
   wire on Metal4               63441.7 um
   wire on Metal5               93571.9 um
   nets with violations         290
   trunk: FAIL, 290 of 1912 trunk nets break the trunk rule

The block's route ripped up the ROUTED trunk wires and routed them again with
the full layer range. On a scratch database, the first three iterations of
the block's route left the trunk as the trunk route had made it (check PASS,
0 of 1,912), so the rip-up came in the later iterations, the antenna rounds
or the sizing passes, which were not separated.

==========================================  ===========  ===========
Figure                                      R27          R30
==========================================  ===========  ===========
Trunk nets failing                          332          290
Median piece beyond a cell                  4.4 um       14.5 um
Longest piece beyond a cell                 36.15 um     249.21 um
Failing H-tree nets (``clk_core_h*_net``)   102          81
Slow setup before the route-stage sizing    -0.251 ns    -0.107 ns
Slow setup after the route-stage sizing     +0.009 ns    +0.104 ns
Fast hold after the route-stage sizing      +0.013 ns    +0.027 ns
==========================================  ===========  ===========

Sign-off LVS then failed on the same block:

::

   FAIL  lvs          10 of 11 items passed, 578 s
           fail opens: 343 opens: clk_core_hwnwse_net is in 3 pieces, the smallest with clk_core_hwnwse/X (463.92, 958.23), clk_core_henwsw_net is in 3 pieces, the smallest with ANTENNA_124/A (1381.20, 1064.07), ...

The nets named are trunk nets and the clock nets below them: where the
block's route ripped up part of a copied ROUTED wire, it left pieces that no
longer join, while the router and ``design_is_routed`` counted the nets as
routed. The sign-off routing and parasitics checks found the same 343 nets,
with minimum-area markers on Metal4 (192) and Metal5 (398) and 8 Metal4
spacing markers on clock nets:

::

   FAIL  parasitics   0 of 3 items passed, 90 s
   PASS  slack        42 of 42 items passed, 93 s
   PASS  clocks       16 of 16 items passed, 178 s
   FAIL  routing      4 of 8 items passed, 378 s
   FAIL  lvs          10 of 11 items passed, 578 s

The R30 database is therefore not usable, and its sign-off was stopped
during DRC, after the other checks had reported. (The slack and clocks
passes rest on parasitics that miss those 343 nets.)

With FIXED wires (R29) the trunk stays whole but a later route of the same
session leaves nets unrouted; with ROUTED wires (R30) every net is routed but
the trunk is routed again with Metal2 and Metal3 pieces that are longer than
R27's, and some trunk nets are left open. Neither passes. Keeping the wires FIXED and running each later
``detailed_route`` (antenna rounds, sizing passes) in a session of its own,
or turning the wires to ROUTED only after the block's route, was not tried.

After this run the trunk route is off by default (``TRUNK_ROUTE ?= 0`` in
``flow/config.mk``), so that the default flow is R27's again; the route
stage's input key at that commit equals R27's.
