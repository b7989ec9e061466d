=====================================================
R25 Five antenna rounds and the route stage repair
=====================================================

Commit 8f51e7d (side branch of 1237217), eight threads, on a copy of run
R24's build folder, so that every stage up to the global route was R24's and
the detailed route and finish ran again. Sign-off was stopped; the figures
below are the route stage repair's own, on its extraction scaled per corner
as sign-off scales it.

Changes against run R24
-----------------------

- Five antenna rounds after detailed routing instead of three.
- The route stage repair on (``flow/route_eco.tcl``): slew and capacitance
  first, then setup by sizing alone, then hold, and a route of the changed
  nets with antenna rounds.

Result
------

The antenna rounds found 88, 7, 2, 1 and 0 violations, so the net that R24
left (``code_mem_rdata[7]``) was repaired in the fourth round. Before the
repair, the route stage read R24's sign-off figures back exactly::

   eco: before slow setup WNS -0.073 ns, TNS -0.073 ns, hold WNS 0.171 ns
   eco: before fast setup WNS 1.935 ns, TNS 0.000 ns, hold WNS 0.012 ns
   eco: before slew 9, capacitance 0, fanout 7 violations
   eco: before 0 antenna violations
   [INFO RSZ-0034] Found 177 slew violations.
   [INFO RSZ-0038] Inserted 60 buffers in 76 nets.
   eco: 173 new, resized or moved cells, 485 nets unrouted
   eco: after slow setup WNS -0.881 ns, TNS -15.886 ns, hold WNS 0.187 ns
   eco: after slew 35, capacitance 2, fanout 3 violations
   eco: after 0 antenna violations

The slew repair works to the flow's 30% slew margin, so it found 177 pins
instead of the 9 over the limit, and buffered 76 nets. Its new nets carry no
parasitics until the extraction after the route, as in runs R15 and R17, and
once routed they left setup at slow 0.81 ns worse and 35 pins over the slew
limit. Three runs of the route stage repair (R15, R17, R25) have now made the
block worse.

Conclusion
----------

Five antenna rounds close the antenna class on R24's flow. The route stage
repair stays off; a slew repair after the detailed route needs parasitics for
its own new nets, or sizing alone without the margin.

Erratum (run R26)
-----------------

Two faults of the flow's own extraction, found in run R26 (its record), bear
on the figures after the route-stage repair (setup -0.881 ns, 35 slew pins). ``adjust_rc`` scales from the factor that it applied last, and that
factor outlives a new extraction, so the second extraction of a session read
every capacitance 1/0.88 times too high at both corners. And the extractor
drops the detailed router's minimum area patches from every wire that it
reads, so a database written after an extraction in the same session breaks
the minimum area rule wherever the router had patched it. The figures after
the repair here are therefore not what the routed block would have given;
they were not measured again.
