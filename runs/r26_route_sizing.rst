===========================================================
R26 Route-stage repair by sizing on the extracted wires
===========================================================

Commit 4eda315 (branch ``runE`` from 8f51e7d, kept in the history), eight
threads, on a copy of run R22's build folder: the stages up to the clock tree
were built from an empty folder at feef787 and equal 4eda315's (their stage
keys match). The global route, detailed route and finish stages ran, then
``make signoff``.

Changes against run R25
-----------------------

- The balance after global routing runs two passes (``CLOCK_BALANCE_GRT_PASSES
  = 2``), since the delay cells placed beside their roots left a 0.21 ns spread
  of leaf tree arrivals on R24's global route.
- The route-stage repair (``flow/route_eco.tcl`` with ``flow/eco_sizing.tcl``)
  no longer calls the resizer's repair for slew and setup. It sizes the
  drivers of nets over their slew or capacitance limit and the cells on
  failing setup paths, timing every trial on the extracted parasitics: sizing
  keeps every net, so the parasitics stay valid while it decides. A cell that
  legalization would move more than 5 um is put back as it was. Buffers are
  added only for hold, and only when a corner misses it.

The sizing was first tried on R24's routed database with the routing stubbed
out: seven sizings cleared R24's 9 slew pins and took setup at slow from
-0.073 to +0.010 ns, with 1 um of largest displacement.

Global routing
--------------

::

   grt: balance over 97 leaf trees, latest register arrival 2.532 to 2.809 ns
   grt: 83 delay cells added
   grt: balance over 97 leaf trees, latest register arrival 2.648 to 2.856 ns
   grt: 27 delay cells added
   grt: 97 leaf trees, latest register arrival 2.729 to 2.857 ns after the balance
   grt: 167 rebuffer cells in chains
   grt: 164 rebuffer cells removed
   worst slack max -0.02
   worst slack min 0.15
   tns max -0.02

The second pass took the spread of the leaf tree arrivals from 0.208 to
0.128 ns on global routing parasitics. Setup ended 0.06 ns below R24's
(+0.04 ns).

Detailed routing and the route-stage repair
-------------------------------------------

The first pass ended at 0 markers. Two antenna rounds repaired 110 and 8
violations (147 and 10 diodes) and left none. The repair then read, on its
own extraction:

::

   eco: before slow setup WNS -0.251 ns, TNS -3.447 ns, hold WNS 0.113 ns
   eco: before fast setup WNS 1.935 ns, TNS 0.000 ns, hold WNS 0.013 ns
   eco: before slew 6, capacitance 0, fanout 9 violations
   eco: slew, place28505 sg13g2_buf_1 -> sg13g2_buf_2
   eco: slew, u_lane1.access_dump_q\[13\]$_DFFE_PP_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   eco: setup, u_lane0.store_sum_q\[7\]$_DFFE_PP_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2, slow WNS -0.250 ns, TNS -3.447 ns
   eco: setup, u_lane0.u_adder_q/_288_ sg13g2_nor2b_1 -> sg13g2_nor2b_2, slow WNS -0.167 ns, TNS -0.402 ns
   ...
   eco: setup, wire30893 sg13g2_buf_2 -> sg13g2_buf_8, slow WNS -0.110 ns, TNS -0.343 ns
   eco: setup, place24472 sg13g2_buf_4 -> sg13g2_buf_8, slow WNS -0.035 ns, TNS -0.233 ns
   eco: 16 cells sized, 0 of them put back          (largest displacement 3.8 um)
   eco: sized slow setup WNS -0.035 ns, TNS -0.233 ns, hold WNS 0.135 ns
   eco: sized slew 0, capacitance 0, fanout 9 violations
   eco: 16 new, resized or moved cells, 69 nets unrouted
   detailed_route: 1,584 markers at iteration 0, 170, 124, 1, 0
   eco: after slow setup WNS -0.386 ns, TNS -15.500 ns, hold WNS 0.175 ns
   eco: after slew 11, capacitance 0, fanout 9 violations

The lane 0 Q add (``u_lane0.add_window`` to ``u_lane0.store_sum_q``) missed
by 0.251 ns after the detailed route, though global routing had left it
within 0.02 ns. Ten of the sixteen sizings were registers, each worth less
than 1 ps; the adder's exclusive-or cells have a single size in the library,
so sizing stopped at -0.035 ns.

Two faults found
----------------

**The figures after the repair were wrong.** ``adjust_rc`` scales from the
factor that it applied last, and that factor outlives a new extraction. After
the first extraction (scaled 1.12 for slow, then 0.88 for fast), the second
extraction of the session was scaled 1.12/0.88 at slow and 0.88/0.88 at fast,
so every capacitance read 1/0.88 times too high at both corners (net24653:
0.4416 pF against 0.3886 pF from a fresh extraction of the same database
scaled 1.12). The figures after the repair in runs R17 and R25, and after
the separate ECO stage in the ECO trial and run R13F, carry the same fault.
Each extraction now ends with the scale put back to one.

**The extraction stripped the router's minimum area patches.** The extractor
rewrites every wire that it reads and drops the patch rectangles that the
detailed router adds for minimum area: R24's routed database carried 102,904
of them, and none after ``extract_parasitics``. The route stage wrote its
database after the repair's last extraction, so sign-off found, on nets the
repair had not touched:

::

   FAIL  routing      5 of 10 items passed
         fail rules/Metal_Spacing/Metal2: 10
         fail rules/Min_Area/Metal2: 8407
         fail rules/Min_Area/Metal3: 1136
         fail rules/Min_Area/Metal4: 228
         fail rules/NS_Metal/Metal2: 1 (net1077 at 1495.730 165.650 um)
   FAIL  drc          3 of 8 items passed
         fail rule/M2.a: 3, rule/M2.b: 6, rule/M2.d: 49800, rule/M3.d: 8258, rule/M4.d: 2393

The same fault explains the 49,666 Metal2 minimum area violations in the GDS
of run R13F, whose ECO stage also extracted before it wrote its database.
Whether the few width and spacing markers (M2.a, M2.b, Metal_Spacing) share
the cause was not checked. The route stage now extracts a copy of its
database in a session of its own (``flow/extract_corners.tcl``); tried on
R24's database, the repair's session kept its patches (102,872, less the 32
of the 14 nets that it unrouted).

Sign-off
--------

::

   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.017772 ns (at least 0), u_lane0.add_window$_DFF_PN0_/Q to u_lane0.store_sum_q[16]$_DFFE_PP_/D; 4 of 16519 endpoints miss, by 0.04182 ns in all
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL hoodoo_corr (not signed off): 26 passed; failed: routing, drc, record; open: slack

Sign-off read setup at slow 0.017 ns better than the repair's own figure
before its route (-0.035 ns), and hold at fast at +0.013 ns. Slew,
capacitance and antennas passed, which none of the runs R20 to R25 had
reached. The record check failed because setup moved from the recorded
-0.1665 ns.

Of the own checks, the clock report passed with the 0.30 ns bar (clk_core
register skew 0.263 / 0.197 / 0.156 ns at slow / typical / fast, insertion
2.525 to 2.788 ns at slow, worst clock transition 0.341 ns), as did the
floorplan, scan shift (8 chains), four-state and EM checks (worst ratio
0.381). The trunk check failed on 332 of 1,912 trunk nets. Power 118.67 mW.

Changes after this run
----------------------

The scale reset and the separate extraction session (commits d557ac7 and
c23f673); the repair in up to two passes of sizing, route and extraction;
registers and clock gates left out of the setup sizing (their clock pins move
with their size, and the route of their leaf clock net with them); a trial
kept only for a gain of 2 ps or more. Run R27 builds that flow from an empty
folder.
