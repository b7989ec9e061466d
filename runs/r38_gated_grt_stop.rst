=========================================
R38 Clock gating, stopped at global route
=========================================

Commit 89d4342 from a clean clone and an empty build folder, ``make signoff``
at eight threads: one gate per lag group, a gate on each group's dump
registers, gates on the readout, input, sequencer and bridge banks, the lane
banks ungated.

The global route stopped on two overflows, the stage's own rule:

::

   Metal3          675951        295528           43.72%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.
   violation type: Horizontal congestion ... capacity:23 usage:24 overflow:1
   bbox = (475.2000, 547.2000) - (482.4000, 554.4000)

Both gcells are at the west end of the lane 1 channel, among the lane 1
adder nets, and the router gave up after the tenth of ten congestion
iterations. The same stage on R38's clock tree database with 30 iterations
allowed ended with none after the eleventh, so the limit is now 30 (commit
0d509e1). That repeat went on through the global route repair:

::

   grt: 67 leaf trees, latest register arrival 2.666 to 2.827 ns after the balance (80 delay cells)
   worst slack max -0.25, min 0.11 (R35: -0.02, 0.15)
   final |  0 |  0 | 17 | 0 | 0 | +0.0% | -0.254 | -0.6 | -3.4 | 48 | u_lane0.store_sum_q[12]

With the lane banks ungated, the leaf trees balance as well as in R35 with
fewer delay cells. Setup at slow is 0.23 ns worse than R35's at the same
stage, on the lane 0 Q add again (48 endpoints, TNS -3.4 ns), which the
route-stage sizing has closed only from about -0.15 ns before. Run R39
builds commit 0d509e1 in full.
