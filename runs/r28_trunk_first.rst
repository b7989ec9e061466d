===========================================
R28 Trunk routed first, in the route session
===========================================

Commit 68c3528 on main, from a clean clone and an empty build folder, eight
threads, ``make signoff``. Stopped in the detailed route.

Cause
-----

In run R27, 332 of 1,912 trunk nets failed the trunk check with Metal2 and
Metal3 pieces up to 36.15 um beyond a cell. The detailed router takes one
layer range for every net (``set_routing_layers -clock`` binds the global
route only), and inside the 7.2 um pin gcells it joins nearby trunk pins on
Metal2 or Metal3. Of the 332, 157 reach at most 4 um beyond a cell and 312
at most 10 um. Typical cases on R27's database:

::

   clk_core_pad42_net   two abutting delay cells joined by a 6.9 um Metal3 piece
   clk_core_group1_1_net  two leaf drivers 12 um apart joined on Metal3
   clk_core_hwnwse_net  a 10 um Metal2 run from a delay cell to its antenna diode

Fix tried
---------

``flow/trunk_route.tcl``, as ``PRE_DETAIL_ROUTE_TCL``, routes the trunk nets
alone before the block: the guides of the other nets are set aside, the
signal range is set to Metal4-Metal5, and ``detailed_route`` then reaches
every Metal1 pin by a via stack inside its cell. Antennas are repaired in the
same route, the wires are marked FIXED and the guides given back.

Trials on R27's global route database, before the run:

* Hiding the other nets by ``setSpecial`` as well stopped the router with
  "Error: out of memory" and signal 6 right after its route, twice.
* ``detailed_route -bottom_routing_layer`` is refused (DRT-0509); the range
  comes from ``set_routing_layers``.
* With the guides set aside only, the trunk routed in about 1 min 40 s at
  eight threads: markers 1,945, 30, 13, 2, 2, 0. 19 nets then broke the
  antenna rule; two rounds inserted 29 and 3 diodes and left none.
* ``check-trunk`` on that database: PASS, 0 of 1,912 trunk nets, pin access
  shapes up to 0.20 um beyond a cell, 70,583 um on Metal4 and 111,122 um on
  Metal5.

In R28 the stages up to the global route gave the same databases as R27's
(``3_place.odb`` and ``4_cts.odb`` equal byte for byte), and the trunk route
repeated the trial's figures. The block's route then started:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:11:09, memory = 4145.54 (MB).

R27 reached the same point in 29 s. At that rate the first iteration alone
would have taken nearly two hours, so the run was stopped.

Diagnosis
---------

The same state (the trial's database after the trunk route, with the other
guides back) was routed in a fresh session at four threads, once with the
trunk wires FIXED and once re-encoded as ROUTED. Both reached 10% of the
first iteration in 52 s. The slowdown therefore comes from a second
``detailed_route`` in the session that ran the trunk route, not from the
fixed wires. Its cause inside the router was not found.

The fix that followed (run R29): the trunk is routed in an openroad session
of its own on ``5_1_grt.odb``, and its diodes and wires are copied into the
route stage's block by name, compared shape by shape, and marked FIXED. On
R27's global route the block's route in that session reached 10% in 50 s at
four threads.

==========================================  ===========  ===============
Figure                                      R27          R28
==========================================  ===========  ===============
Trunk nets failing, trunk-only database     332 (final)  0
Trunk route markers                                      0
Diodes added by the trunk route                          32
Block route, 10% of the first iteration     0:29         11:09 (stopped)
==========================================  ===========  ===============

Nothing after the detailed route ran; the trunk check on a finished block was
not reached.
