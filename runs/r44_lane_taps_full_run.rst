=====================================================
R44 Lane taps, leaf balance and route buffers in full
=====================================================

Commit 5572122 from a clean clone and an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` at eight threads: the clock gating of run R40, the
lane side move and the lane taps of trials R41 and R42, the buffering of a
driver that the route repair cannot size further, and a leaf pass of the
clock balance on global-route parasitics.

Tree and global route
---------------------

::

   cts: H-tree of 6 levels, 51 trunk buffers, 37 taps, 1168 sinks, 4 lane taps with 772 sinks, 14 clock gates moved, 5 groups of them fed from level 1
   cts: 196 delay cells balance the clock tree
   grt: balance over 1242 leaf buffers, latest register arrival 2.525 to 2.843 ns
   grt: 88 delay cells added
   grt: 55 leaf trees, latest register arrival 2.714 to 3.007 ns after the balance, registers 2.675 to 3.007 ns
   worst slack max -0.03, min 0.11

The leaf pass raised the earliest registers from 2.525 to 2.675 ns, but the
latest moved from 2.843 to 3.007 ns. The six latest registers hang on
``clkbuf_leaf_124_clk_core_gated_11`` in lag group 1's tree. Its input net,
``clknet_5_6_0_clk_core_gated_11``, drove three leaf buffers, a dummy load
and one register, so it was a leaf net and took any layer (590 um of guides
in trial R42). The leaf pass put a delay cell in front of that one register,
the net then drove no register, and the trunk rule sent it to Metal4 and
Metal5 only, where it went round the head of the center channel: 1,966 um
of guides, 0.131 ns of wire delay against 0.034 ns, and a 0.265 ns
transition at the leaf buffer. The review of the pass (rows LB-1 to LB-7)
found 22 nets whose class the pass changed in this way (trunk nets 962 to
1,018), 9 of them only because the tree builder's dummy loads counted as
tree buffers.

Route stage
-----------

::

   trunk route: 14 diodes and 1018 trunk wires (34373 paths) copied, FIXED
   block route markers 23,755, 7,217, 5,878, 287, 4, 0
   antenna rounds: 63, 2, 2, 2, 2 violations (two nets that the repair did not take), 0 after the rounds of the first sizing pass
   eco: before_1 slow setup WNS -0.150 ns, TNS -0.499 ns, hold WNS 0.197 ns
   eco: slew at _138068_ (sg13g2_nand2_2): no larger size, eco_buffer32213 (sg13g2_buf_8) takes its 1 loads
   eco: sized_1 slow setup WNS 0.031 ns, TNS 0.000 ns, hold WNS 0.197 ns
   eco: before_2 slow setup WNS 0.030 ns, TNS 0.000 ns, hold WNS 0.197 ns
   eco: before_2 slew 0, capacitance 0, fanout 3 violations
   stage: detail_route done in 77 min 05 s

The lane 0 Q add left the first session at -0.150 ns and one sizing pass
closed it to +0.030 ns at slow (trial R42, with the same tree, ended at
-0.092 ns). The new buffer took the one slew miss that sizing could not.
The stage took 77 minutes, 20 more than R40, because the antenna rounds
repeated four times on two nets before the sizing pass rerouted them.

Clock report
------------

::

   slow     clk_core registers 7958 insertion min 2.540 mean 2.636 max 2.872 ns skew 0.332 ns
   typical  clk_core registers 7958 insertion min 1.640 mean 1.720 max 1.926 ns skew 0.286 ns
   fast     clk_core registers 7958 insertion min 1.147 mean 1.210 max 1.395 ns skew 0.247 ns
   clock: FAIL at the slow corner

The routed skew follows the global route: 0.332 ns at slow, over the 0.30 ns
bar, set by the six registers of the detoured branch (2.80 to 2.872 ns; the
next latest end before 2.80 ns). 84 registers end more than 0.30 ns before
the latest. Without the detour the spread would be about 0.23 ns.

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS hoodoo_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R40
     - R44
   * - Setup WNS func, slow / typical / fast
     - -0.132 / +1.735 / +1.913 ns
     - +0.030 / +1.763 / +1.912 ns
   * - Setup WNS shift
     - +0.927 / +3.422 / +4.817 ns
     - +0.847 / +3.379 / +4.792 ns
   * - Hold WNS, both modes
     - +0.139 / +0.124 / +0.071 ns
     - +0.197 / +0.129 / +0.047 ns
   * - Slew over the limit
     - 4 pins
     - none
   * - Skew among clk_core registers, slow / typical / fast
     - 0.350 / 0.233 / 0.175 ns
     - 0.332 / 0.286 / 0.247 ns
   * - Power at typical, clock network
     - 90.45 mW, 33.56 mW
     - 89.53 mW, 32.76 mW
   * - Lags, group and top, lane datapaths, lane banks
     - 33.4, 3.7, 6.8, 6.5 mW
     - 33.4, 3.8, 6.7, 6.4 mW
   * - Readout, input and sequencer; registers, bridge and code memory
     - 4.3, 2.2 mW
     - 4.3, 2.2 mW
   * - Trunk nets, balancing delay cells
     - 1,082, 308
     - 1,018, 310
   * - Static IR drop
     - 0.26% (3.09 mV)
     - 0.23% (2.78 mV)
   * - Wire length
     - 4,277,420 um
     - 4,278,070 um

The lane taps cost no power: the clock network is 0.8 mW below R40's. The
only miss of R44 is the clock report's skew at slow.

A pad in front of the only register of a buffer that also drives tree
buffers is the fault. Keeping the latest register of every such
buffer unpadded, tried on trial R42's global route database, left the lone
early registers where they were and the registers at 2.503 to 2.870 ns
(0.367 ns), so that form does not close the bar either.

Trial R45, a tree pass after the leaf pass
------------------------------------------

Commit 0180a93 (branch work, not on main's flow) from R44's placement: a
tree-level pass after the leaf pass, to pad the other trees up to a branch
that the leaf pass delays, and a first form of the later clocks for the last
setup endpoints.

::

   grt: balance over 55 leaf trees, latest register arrival 2.714 to 3.007 ns
   grt: 90 delay cells added
   grt: 55 leaf trees, latest register arrival 2.879 to 3.065 ns after the balance, registers 2.728 to 3.065 ns
   Signal 11 received

The tree pass added 90 cells and its own incremental route left the trees
spread over 0.186 ns and the registers over 0.337 ns, so it was dropped.
The session then crashed in the later-clock pass, which read timing paths
after editing the netlist. That pass was corrected (paths read first) and
judged in a session on R44's global route database only (commit 2557771).

Trial R46, the leaf pass without the dummy loads
------------------------------------------------

Commit 0e49a36 from R44's placement, through the global route, beside R44's
sign-off. The tree builder's dummy loads no longer count as tree buffers
(review row LB-2), and the stage stops when the registers spread over the
skew bar (row LB-4):

::

   grt: 55 leaf trees, latest register arrival 2.714 to 3.056 ns after the balance, registers 2.675 to 3.056 ns
   [ERROR FLW-0972] grt: registers spread over 0.382 ns after the balance, over the 0.30 ns skew bar

The stop works as it must, 13 minutes into the stage instead of after the
route. The pass still pads lone registers on nets that then become trunk
nets, and the latest register ended later than in R44, so the dummy loads
were not the cause of the detour. Row LB-1 stays open.
