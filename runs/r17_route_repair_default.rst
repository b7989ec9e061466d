=============================================================
R17 Wider margins with the route stage repair on by default
=============================================================

Commit fa368ef, eight threads, from a copy of run R14's build folder (the
stages up to the clock tree were up to date), ``make signoff
SIGNOFF_ARGS=--record``. Stopped after the route stage; no sign-off.

Changes against run R14
-----------------------

- The repair after global routing with R16's margins (0.25 ns setup,
  0.15 ns hold) and one more setup repair after the slew repair of the
  diodes' nets.
- The repair in the route stage's session (``flow/route_eco.tcl``) on by
  default, without a clock balance pass, setup repaired by sizing alone, and
  a block with no violation left as it is. Tried first on R14's routed
  database without routing: sizing 20 cells took setup at slow from -0.167
  to -0.034 ns and hold at fast from -0.015 to +0.054 ns on the extracted
  wires of the cells before they were sized.

Global routing
--------------

::

   grt: 56 delay cells added
   worst slack max -0.33
   worst slack min 0.15

The worst path, ``u_lane0.add_read`` to ``u_lane0.store_sum_i[2]``, ran
through 27 ``sg13g2_buf_1`` cells named ``u_lane0.u_adder_i/rebuffer32518``
to ``rebuffer32493``, each driving the next, all within 30 um of each other.
On placement parasitics that path had 1.87 ns of hold slack at fast and
4.48 ns at slow, so the chain served no hold need. The setup repair on global
routing parasitics had rebuffered the same nets over and over. R14's routed
block already held chains of 26, 16, 11 and 8 such cells in the lane 0 and
lane 2 adders, and R16's of 26, 23 and 20. The chain removal after placement
and the clock tree matched ``rebuffer*`` against the whole instance name, so
it never saw the cells inside the kept adder modules.

Route stage repair
------------------

::

   eco: before slow setup WNS -0.509 ns, TNS -0.509 ns, hold WNS 0.160 ns
   eco: before fast setup WNS 1.899 ns, TNS 0.000 ns, hold WNS 0.033 ns
   eco: 28 new, resized or moved cells, 48 nets unrouted
   eco: after slow setup WNS -0.440 ns, TNS -7.323 ns, hold WNS 0.189 ns
   eco: after slew 7, capacitance 0, fanout 5 violations
   eco: after 1 antenna violations

The router read its wiring back and routed the 48 nets to no violation, but
on its own extraction afterwards TNS at slow had grown from -0.509 to
-7.323 ns and 7 pins sat at or just over the 1.0 ns slew limit (worst
1.08 ns on ``place28505/X``). The cause was not found. One antenna net
stayed after the detailed route's three rounds.

Fixes that followed
-------------------

- The chain removal matches the last part of the name, and the repair after
  global routing strips the chains (feef787, run R22).
- The route stage repair is off by default again (0780f8c).

Erratum (run R26)
-----------------

Two faults of the flow's own extraction, found in run R26 (its record), bear
on the figures after the route-stage repair (TNS -7.323 ns, 7 slew pins). ``adjust_rc`` scales from the factor that it applied last, and that
factor outlives a new extraction, so the second extraction of a session read
every capacitance 1/0.88 times too high at both corners. And the extractor
drops the detailed router's minimum area patches from every wire that it
reads, so a database written after an extraction in the same session breaks
the minimum area rule wherever the router had patched it. The figures after
the repair here are therefore not what the routed block would have given;
they were not measured again.
