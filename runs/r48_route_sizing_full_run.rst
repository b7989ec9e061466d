======================================
R48 Route sizing between sizes in full
======================================

Commit 0722b84 from a clean clone and an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` at eight threads. The flow is R47's with the two
changes to the route repair: a cell that cannot grow to its chosen size
within the move limit tries the sizes between, a cell put back gets its
orientation back, and up to three passes of sizing may run.

Up to the first route session
-----------------------------

The tree stage, the global route and the first route session repeat R47's
exactly (same log lines, ``eco: before_1 slow setup WNS -0.390 ns``), since
their inputs are the same and the thread count is fixed.

Route stage
-----------

::

   eco: setup, place25800 sg13g2_buf_1 -> sg13g2_buf_8, slow WNS -0.069 ns, TNS -0.217 ns
   eco: place25800 kept as sg13g2_buf_4
   eco: sized_1 slow setup WNS -0.065 ns, TNS -0.300 ns, hold WNS 0.238 ns
   eco: before_2 slow setup WNS -0.105 ns, TNS -0.482 ns, hold WNS 0.238 ns
   eco: setup, place25800 sg13g2_buf_4 -> sg13g2_buf_8, slow WNS -0.004 ns, TNS -0.004 ns
   eco: place25800 put back as sg13g2_buf_4
   eco: sized_2 slow setup WNS -0.072 ns, TNS -0.246 ns, hold WNS 0.238 ns
   eco: before_3 slow setup WNS -0.020 ns, TNS -0.055 ns, hold WNS 0.235 ns
   eco: sized_3 slow setup WNS -0.017 ns, TNS -0.031 ns, hold WNS 0.235 ns
   stage: detail_route done in 73 min 17 s

The size between took the lane 0 window path from -0.390 to -0.065 ns in
the first pass, where R47 had stayed at -0.321 ns. The later passes could
not take ``place25800`` to sg13g2_buf_8, which would gain about 0.07 ns,
because it would still move 11.3 um, and the third pass left -0.017 ns on
the extracted wires before its reroute. Hold at fast stayed at +0.069 ns.

Sign-off
--------

::

   PASS  slack        42 of 42 items passed, 186 s
   PASS  power        4 of 4 items passed, 338 s
   PASS  lvs          11 of 11 items passed, 683 s
   PASS  drc          3 of 3 items passed, 3446 s
   SIGNOFF PASS hoodoo_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   slow     clk_core registers 7958 insertion min 2.527 mean 2.624 max 2.737 ns skew 0.209 ns
   typical  clk_core registers 7958 insertion min 1.631 mean 1.711 max 1.811 ns skew 0.180 ns
   fast     clk_core registers 7958 insertion min 1.141 mean 1.204 max 1.297 ns skew 0.156 ns
   trunk spacing: PASS, no shape of another net within 0.42 um of the 977 trunk nets

Sign-off read setup at slow in func at +0.030 ns, above the route stage's
own -0.017 ns on its extraction (R44: +0.030 ns against +0.030 ns). The clock
tree is R47's, so the clock report repeats R47's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - R35 (release 2.1)
     - R44
     - R48
   * - Sign-off
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
   * - Own checks
     - every one passes
     - clock report fails (0.332 ns)
     - every one passes
   * - Power at typical (clock network)
     - 118.59 mW (56.13 mW)
     - 89.53 mW (32.76 mW)
     - 89.35 mW (32.58 mW)
   * - Setup func, slow / typical / fast
     - +0.027 / +1.775 / +1.926 ns
     - +0.030 / +1.763 / +1.912 ns
     - +0.030 / +1.875 / +1.909 ns
   * - Setup shift
     - +1.333 / +3.663 / +4.973 ns
     - +0.847 / +3.379 / +4.792 ns
     - +0.867 / +3.387 / +4.797 ns
   * - Hold, slow / typical / fast, both modes
     - +0.120 / +0.085 / +0.015 ns
     - +0.197 / +0.129 / +0.047 ns
     - +0.235 / +0.152 / +0.068 ns
   * - Skew, slow / typical / fast
     - 0.230 / 0.167 / 0.131 ns
     - 0.332 / 0.286 / 0.247 ns
     - 0.209 / 0.180 / 0.156 ns
   * - Trunk nets, balancing delay cells
     - 1,912, 482
     - 1,018, 310
     - 977, 224
   * - Static IR drop
     - 0.45% (5.41 mV)
     - 0.23% (2.78 mV)
     - 0.23% (2.77 mV)

Release run
-----------

R48's clone was brought to commit 096e265, which adds R48's figures to
``runs/signoff.csv`` (written by the ``--record`` run) and changes documents
and the routed picture only. With R48's build folder, ``make gds`` found every
flow stage up to date. Then ``signoff run signoff/hoodoo_corr.toml --release
-j 8 --out build/signoff_release``:

::

   PASS  drc          3 of 3 items passed, 879 s
   PASS  lvs          11 of 11 items passed, 898 s
   PASS  mutants      2 of 2 items passed, 937 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hoodoo_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check finds each of the 18 figures within 2% of
``runs/signoff.csv``. The same run on the release commit e4f45e8 (documents
only against 096e265), in the same clone and build folder with every stage
up to date, gives the same verdict: SIGNOFF PASS, 30 passed, record 18 of 18.
Release 2.2 is commit e4f45e8. The integration notes give R48's
figures, from R48's build folder (sign-off report, clock report, port
figures, views and the EM lines of the sign-off run's log).
