=======================================
R15 Repair in the route stage's session
=======================================

Trial on run R14's global route: commit fc05625 with ``flow/route_eco.tcl`` as
``POST_DETAIL_ROUTE_TCL`` (what ``make route ROUTE_REPAIR=1`` gives at
4827ce8, where the script's margins of 0.05 ns moved into it), eight threads,
beside run R14. The finish stage and ``signoff run --only
timing,antenna,routing`` ran on the result.

Cause
-----

The separate ECO stage reads the routed database back, and the router then
finds diagonal segments in wiring that nobody touched (DRT-1010) and, with
only the changed nets unrouted, hundreds of thousands of markers. So it
routed every net again (runs R12 and R13F), and that route failed sign-off's
routing check and DRC. The same script run on R13's saved database stopped
with 64 DRT-1010 errors in this trial's test as well. The route stage's own
antenna rounds, in contrast, route again in the same session without the
error.

Fix tried
---------

The repair runs inside the route stage after its antenna rounds: extraction at
each corner with the sign-off capacitance scaling, the clock split and one
balance pass on the extracted wires, repair_design and repair_timing (0.05 ns
margins), legalization of the new and resized cells only, then the wires of
the changed cells' nets are destroyed and the router routes them, with
antenna rounds.

Result
------

::

   eco: before slow setup WNS -0.167 ns, TNS -0.456 ns, hold WNS 0.025 ns
   eco: before fast setup WNS 1.902 ns, TNS 0.000 ns, hold WNS -0.015 ns
   eco: balance over 97 leaf trees, latest register arrival 2.559 to 2.798 ns
   eco: 43 delay cells added
   eco: 220 new, resized or moved cells, 576 nets unrouted
   detailed route: 4241 violations in the first pass, 0 after the last
   eco: after slow setup WNS -1.056 ns, TNS -19.534 ns, hold WNS 0.160 ns
   eco: after slew 54, capacitance 0, fanout 3 violations

The router read its wiring back without DRT-1010, and its own extraction
before the repair matched sign-off on R14 (-0.167 ns). Sign-off on the
result:

.. list-table::
   :header-rows: 1

   * - Check
     - R14
     - R15
   * - Setup at slow, func
     - -0.167 ns, 7 endpoints
     - -0.634 ns, 13 endpoints
   * - Slew at slow
     - met
     - 30 pins over, worst 1.67 ns
   * - Routing rules
     - pass
     - 5 Metal2 and 2 Metal4 spacing violations
   * - Antennas
     - none
     - none

The repair sized its new buffers (``wire31982``, ``fanout31981``,
``load_slew31979``) without any wire load, since the extracted parasitics
cover only the old nets (EST-0027), and their routed nets came out at up to
1.67 ns of slew. The spacing violations were not in the router's own report.
The repair stays off by default. A repair that estimates the new nets, or a
smaller one limited to sizing, would be the next attempt.
