=========================================
R10 Full sign-off from a clean checkout
=========================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 31499a9,
with an empty build folder, eight threads. It rebuilt every stage from
synthesis to GDS, then ran ``signoff run signoff/hoodoo_corr.toml -j 8`` and
every own check. Two earlier starts were stopped. The one at ed3eb7b was
stopped by hand in placement to take in the lane keep of 2ecbe0b. The one at
2ecbe0b stopped in global routing, because the antenna repair there ends in
an incremental route that allows no overflow (GRT-0232), so antennas are now
repaired after detailed routing only (31499a9).

Commit 2ecbe0b meant to keep the four lanes' control flops apart, but it put
the keep on their output wires, which does not stop the merge, so this run
still has one flop for each lane control signal (8,001 flops). Commit
0ac156a puts the keep on the cells; it is not in this run.

.. code-block:: text

   stage: place done in 5 min 32 s                worst slack max -0.554 before repair, +0.012 after
   cts: clk_core registers: 7916 clock pins, arrival 2.522 to 3.005 ns, mean 2.704 ns
   cts: clk_core SRAMs: 17 clock pins, arrival 2.713 to 3.004 ns, mean 2.803 ns
   [INFO RSZ-0032] Inserted 688 hold buffers.
   cts: 44 rebuffer cells in chains
   worst slack max -0.00                           worst slack min 0.05
   Total          2728665        592997           21.73%             2 /  4 / 31
   repair_timing (global route)  WNS -2.146 to -1.166 ns, 114 endpoints left
   [INFO GRT-0015] Inserted 356 diodes.            (first antenna round after detailed routing)
   [INFO GRT-0015] Inserted 21 diodes.             (second round)
   [INFO DRT-0199]   Number of violations = 0.
   stage: detail_route done in 80 min 05 s
   Design area 2012539 um^2 55% utilization.
   SIGNOFF FAIL hoodoo_corr (not signed off): 22 passed; failed: routing, drc, lvs, record;
     open: antenna, slack, clocks, electrical

The global route left 31 overflows in 27 gcells at the head of the center
channel (x 1159 to 1274 um, y 727 to 749 um), where the channel opens into
the array under the clock trunk. A derating of 0.10 left 27, and a route with
20 rounds had not finished after 20 minutes. The detailed router cleared it:
every round ended at 0 markers, and the sign-off routing, DRC and LVS checks
pass.

The four failed checks passed; they failed only on stale pending rows, which
commit 8eb167b removes. The sign-off command then ran once more on the same
database with that pending list:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN hoodoo_corr (not signed off): 26 passed; open: antenna, slack, clocks, electrical

.. list-table:: Sign-off figures of run R10
   :header-rows: 1

   * - Item
     - Slow
     - Typical
     - Fast
   * - Setup WNS, func (ns)
     - -1.203 (200 endpoints, TNS -61.48)
     - +1.702
     - +1.882
   * - Setup WNS, shift (ns)
     - +1.187
     - +3.572
     - +4.925
   * - Hold WNS, func (ns)
     - +0.060
     - +0.012
     - -0.028 (5 endpoints, TNS -0.088)
   * - Hold WNS, shift (ns)
     - +0.060
     - +0.012
     - -0.028 (5 endpoints, TNS -0.088)
   * - Clock transition, own report (ns)
     - 0.259
     - 0.238
     - 0.231
   * - clk_core insertion at the registers (ns)
     - 2.105 to 2.733, skew 0.628
     - 1.388 to 1.868, skew 0.480
     - 0.985 to 1.388, skew 0.403

Other figures: power 119.4 mW at typical, static IR drop 0.372% (4.47 mV),
0 router markers, 0 DRC markers, LVS clean, 2 antenna nets (316.02 and 218.69
against 200), 270 slew misses at slow, die 2439.36 x 1534.68 um
(3,743,637 um2), cells 1,192,917 um2, 55.0% of the core. The worst EM ratio
is 0.585 of the LEF's DC limit. The trunk check fails on 276 of 1,484 trunk
nets, with Metal2 and Metal3 pieces of up to 34 um near the root and the
center channel head.

The worst setup path runs from ``u_lane1.add_window`` to
``u_lane1.store_sum_i[5]`` through a chain of 29 single-drive rebuffer cells
(3.5 ns) that the repair after global routing left. Commit 417beca strips
such chains after that repair too. The hold misses are SRAM address inputs
at fast, and the slew misses include nets that took antenna diodes after the
last repair; commit 7375c5a adds hold, slew and capacitance margins.

A scripted repair on the routed database was tried beside this run, on the
R08 database with three router rounds: extraction, repair of slew, setup and
hold (74 and 48 buffers, 148 cells resized), legalization of the changed
cells only, an incremental global route and a detailed route of the changed
nets. The router could not read back its own off-grid jogs to port and SRAM
pins (DRT-1010, 50 nets), so those nets were unrouted too, and the first
round then reported 721,160 markers. The trial was stopped and is not part
of the flow.

Not run: the hand-off views (``make views``) and ``signoff run --release``.
