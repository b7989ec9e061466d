==============================================
R13 Scripted H-tree, sign-off via resistance
==============================================

Full run from a clean checkout of commit 8bfc1e7 (flow inputs as at
4414382), eight threads, started with ``make signoff SIGNOFF_ARGS=--record``.
It is the first run with the scripted core clock tree, the antenna repair
after global routing and the estimates at the sign-off cut resistance.

Cause
-----

The stock tree builder left the ``clk_core`` register arrivals of run R12
spread over 2.474 to 3.143 ns at slow after the tree, with the spread inside
the units (the lag branches behind the clock gates alone spanned the whole
range). Its settings did not reach the 0.30 ns skew bar. Each lag's 119
registers spread over the area of its group (up to about 1.3 mm by 0.5 mm on
the R12 placement), so a lag's tree is several levels deeper than the tree of
a region of the same sink count.

The R12 sign-off found setup at -0.301 ns where the flow's own report had
+0.16 ns. The sign-off extraction counts 20 ohms a cut on Via1 to Via4, and
the platform's estimates count 2.

Fix
---

``flow/clock_tree.tcl`` (before the tree builder) places a six-level H-tree
from a root buffer under the ``clk_core`` pin, with its 64 taps at the
centers of an 8 by 8 grid of regions, drops the nodes that have no sink
below, and moves each node that falls in a macro keep-out to its nearest free
edge. Each register and SRAM clock pin goes to the tap of its region. Each
lag clock gate moves to the middle of its registers, and the eight gates of a
group are fed from the first H-tree level through a line of repeaters at most
400 um apart. The tree builder then builds only the leaf trees below the 57
taps, the 40 gates and ``clk_reg`` (``-clk_nets``), with clusters of 8 and a
buffer at most every 100 um. ``flow/clock_balance.tcl`` (after the tree) puts
delay cells in front of each tap buffer or gate whose latest register arrival
at slow is more than 0.10 ns early, in two passes.

Trials on the R12 placement, tree stage only, placement parasitics at slow:

.. code-block:: text

   stock tree builder (R12)                        2.474 to 3.143 ns   spread 0.669
   H-tree, gates on their taps, 100 um             1.717 to 3.609 ns   spread 1.892
   H-tree, gates on their taps, 300 um             1.718 to 3.433 ns   spread 1.715
   gates fed from level 1, 300 um, padded          2.365 to 2.793 ns   spread 0.428  (fanout 16 and 32 on 25 clock nets)
   gates fed from level 1, 100 um, padded          2.710 to 2.931 ns   spread 0.221  (feeder transition 0.476 ns)
   as above, feeder repeaters every 400 um         2.665 to 2.929 ns   spread 0.264  (typical 0.190, fast 0.179)

At 300 um of buffer distance the tree builder left the inner levels of each
leaf tree unbuffered, so one buffer drove up to 32 leaf buffers over a wide
net, and the arrivals within one tap's tree spread by 0.26 ns.

``flow/parasitics.tcl`` replaces the platform's cut resistance with the
sign-off extraction's for every estimate of the flow.

Figures
-------

Flow stages (8 threads):

.. code-block:: text

   synth 64 s, floorplan 78 s, global place 358 s, place 271 s, tree 160 s, global route 411 s

Tree stage: 63 H-tree buffers, 57 taps, 374 delay cells in two passes,
register arrival at slow 2.841 to 3.031 ns (mean 2.924 ns), SRAM clock pins
2.609 to 2.845 ns (mean 2.763 ns), setup -0.00 ns and hold +0.10 ns after the
repair, 566 hold buffers.

Global route: 1,803 trunk nets under the trunk rule (R12: 1,476), 1,934 leaf
nets, no overflow. The repair left setup at +0.001 ns and hold at +0.101 ns
(40 hold buffers). The antenna repair found 256 violations and ended at none
after 189 jumpers and 119 diodes. The report after it reads setup -0.16 ns.

Detailed routing took about 55 minutes: the first pass ended at 0 markers,
and the antenna check then found 5 nets, which one repair round cleared.
The finish stage took 4 min 26 s.

Sign-off of the routed block, before the ECO stage existed in the flow:

.. code-block:: text

   OPEN  antenna     dump_data[60] on Metal2 (ratio 232.11, at most 200), 1 net
   OPEN  electrical  slew at slow: 6 pins, worst 1.063 ns (at most 1), on a net with an antenna diode
                     fanout: clkbuf_0_clk_core_hwnenes_net/X drives 16 (at most 8), a leaf-tree root
   OPEN  slack       setup/func/slow -0.124 ns, 5 of 16519 endpoints (u_lane0.add_window to store_sum_i)
                     hold met at slow, typical and fast in both modes
   PASS  clocks      clock pin slew at typical and every other clock item
   PASS  routing, lvs, ir, power, equiv, gatesim, mutants, coverage and the rest

The hold misses on the SRAM inputs of R10 and R12 are gone, and so is the
clock pin slew miss at typical. The pending row for clocks therefore failed
the run (nothing failed under it).

Own checks on the R13 routed block: ``clock-report`` FAIL at slow only (skew
0.390 ns at slow, 0.252 ns at typical, 0.179 ns at fast; worst clock
transition 0.319 ns), ``check-trunk`` FAIL on 410 of 1,803 trunk nets (146
between a delay cell and its tap buffer, 158 in the lag trees, 85 in other
leaf trees, 14 H-tree, 4 in the ``clk_reg`` tree, 3 feeder nets; median
3.98 um and at most 27.94 um beyond pin access), ``check-scan``,
``check-xprop`` and ``check-em`` PASS. Routed, the leaf trees of the taps
south of the array ended latest (up to 2.794 ns, against 2.457 ns for the
earliest tree), because their branches go round the banks; the spread within
one leaf tree was at most 0.092 ns.

ECO runs R13E and R13F
----------------------

Both start from the R13 route stage in a copy of its build folder; every
stage before the ECO was up to date, so each equals a clean build of its
commit. R13E (fe551cc) is the ECO stage with the split of clock nets over
the fanout limit. R13F (7e6dfa3) also balances the leaf trees again on the
extracted wires, with 135 delay cells in two passes. Figures are the ECO's
own extraction, which matched sign-off on R13 before the repair:

==============================  =================  =================  =================
Figure                          R13 (before)       R13E after         R13F after
==============================  =================  =================  =================
Setup WNS / TNS at slow (ns)    -0.124 / -0.241    -0.439 / -9.733    -0.513 / -9.611
Hold WNS slow / fast (ns)       +0.039 / +0.018    +0.255 / +0.094    +0.157 / +0.040
Slew / fanout misses            6 / 7              21 / 7             23 / 4
Antenna violations              1                  0                  1
clk_core skew slow/typ/fast     0.390/0.252/0.179  not measured       0.269/0.209/0.171
Trunk nets failing              410 of 1,803       not measured       486 of 1,940
==============================  =================  =================  =================

The after-figures of the ECO's own extraction did not hold at sign-off.
On R13F, sign-off read setup -0.123 ns at slow (3 endpoints from
``res_ready``), about R13's, where the ECO read -0.513 ns; hold is met
everywhere, the clock fanout is met, and the rebalance brought the routed
skew within the 0.30 ns bar at every corner. But sign-off's routing check
failed on the ECO's route, which its router had reported clean:

.. code-block:: text

   FAIL  routing   Min_Area Metal2 8368, Metal3 1127, Metal4 256; Metal_Spacing Metal2 14; NS_Metal Metal2 2
   FAIL  drc       M2.d 49666, M3.d 8072, M4.d 2449 (minimum area), M2.b 7, M2.a 5
   OPEN  antenna   net28635 on Metal2 (259.11, at most 200)
   OPEN  electrical slew at slow 13 pins (worst 1.555 ns), at typical 2 SRAM B_ADDR pins (0.517 ns, at most 0.476)
   OPEN  slack     setup/func/slow -0.123 ns, 3 endpoints
   PASS  clocks, lvs, ir, power, gatesim, mutants and the rest

The verdict was SIGNOFF FAIL (routing and DRC failed; antenna, slack and
electrical open). R13E was not signed off.

From b74168b on, the finish stage takes the ECO's result only with
``USE_ECO=1``, so the default build is R13's. In a copy of R13's build
folder every stage of ``make gds`` at that commit was up to date.

Sign-off again on the R13 database with the pending list of aad9e12, in a
copy of the R13 build folder where every stage was up to date: SIGNOFF OPEN,
26 passed, open antenna, slack and electrical (DRC 2,955 s).

Erratum (run R26)
-----------------

Two faults of the flow's own extraction, found in run R26 (its record), bear
on the after-figures of the R13E and R13F ECO stage and its minimum area and spacing failures at sign-off. ``adjust_rc`` scales from the factor that it applied last, and that
factor outlives a new extraction, so the second extraction of a session read
every capacitance 1/0.88 times too high at both corners. And the extractor
drops the detailed router's minimum area patches from every wire that it
reads, so a database written after an extraction in the same session breaks
the minimum area rule wherever the router had patched it. The figures after
the repair here are therefore not what the routed block would have given;
they were not measured again.
