====================================================
R29 Trunk routed in a session of its own, wires FIXED
====================================================

Commit 4724ec2 on main, from a clean clone and an empty build folder, eight
threads, ``make signoff``. The route stage stopped at its end with unrouted
nets.

Change
------

After run R28 (runs/r28_trunk_first.rst) the trunk is routed in an openroad
session of its own on ``5_1_grt.odb`` (log ``5_2_trunk.log``). The route
stage copies its 32 diodes and 1,912 trunk wires into its own block by name,
compares every wire shape by shape with the routed one, and marks the wires
FIXED, before the block's ``detailed_route``.

Run
---

The stages up to the global route repeated R27's. The trunk route repeated
R28's (markers 1,945, 30, 13, 2, 2, 0; 29 and 3 diodes in two antenna
rounds), and the copy passed:

::

   trunk route: 32 diodes and 1912 trunk wires (47516 paths) copied, FIXED

The block's route ran at R27's speed and converged (markers 27,140, 8,291,
6,426, 482, 3, 2, 2, 0). Two antenna rounds repaired 70 and 8 violations.
The route-stage sizing then took setup at slow from -0.148 ns (R27: -0.251)
to +0.027 ns in two passes. The stage then stopped:

::

   eco: after_2 slow setup WNS 0.027 ns, TNS 0.000 ns, hold WNS 0.107 ns
   eco: after_2 fast setup WNS 1.936 ns, TNS 0.000 ns, hold WNS 0.015 ns
   Error: detail_route.tcl, 79 Design has unrouted nets.

No database of the stage was written.

Diagnosis
---------

A scratch database was built from R27's global route in the same way (trunk
routed, copied FIXED, block routed in a fresh session: 0 markers, every net
routed, trunk check PASS with 0 of 1,912 nets failing). On it:

* ``repair_antennas`` (74 violations, 93 diodes) and a ``detailed_route`` as
  the first route of a fresh session: every net routed.
* The route-stage sizing's changes (the same cells resized, their nets
  unrouted, ``global_route -start_incremental`` and ``-end_incremental``) and
  a ``detailed_route``: every net routed.
* A ``detailed_route`` first, then ``repair_antennas`` and a second
  ``detailed_route`` in the same session, as the route stage runs them: 11
  clock nets were left without wires, among them ``clk_core_pad470_net`` and
  ``clknet_0_clk_core_hwseswn_net``:

::

   [WARNING ODB-0232] Net clk_core_pad470_net is not routed.
   [WARNING ODB-0232] Net clknet_3_6_0_clk_core_gated_18 is not routed.
   ...

Of the 11, the four that were checked (``clk_core_pad470_net``,
``clknet_3_6_0_clk_core_gated_18``, ``clknet_0_clk_core_hwseswn_net``,
``clk_core_hwsesen_net``) do not break the antenna rule themselves; no cell
moved, and no diode went onto a trunk net. The second route of a session with
FIXED wires in the block leaves nets that the antenna repair unrouted without
wires, where the first route of a session routes them. The cause inside the
router was not found.

The fix that followed (run R30, commit 5d24a22): the copied trunk wires stay
ROUTED.

==========================================  ===========  ===========
Figure                                      R27          R29
==========================================  ===========  ===========
Block route markers, first iteration        29,153       27,140
Antenna violations after the block route    110          70
Slow setup before the route-stage sizing    -0.251 ns    -0.148 ns
Slow setup after the route-stage sizing     +0.009 ns    +0.027 ns
Route stage result                          written      unrouted nets
==========================================  ===========  ===========

The trunk check, sign-off, views and the release run were not reached.
