=====================================
R40 Clock gating, full run, not closed
=====================================

Commit c48c0f9 (flow files equal to 0d509e1) from a clean clone and an empty
build folder, ``make signoff SIGNOFF_ARGS=--record`` at eight threads. Run R39
built 0d509e1 the same way and was cut off in its detailed route when the
machine shut down, with nothing kept, so R40 repeats it. The clock gating is
that of run R38: one gate per lag group, a gate on each group's dump
registers, gates on the readout, input, sequencer and bridge banks, the lane
banks ungated.

Route stage
-----------

::

   trunk route: 15 diodes and 1082 trunk wires (34703 paths) copied, FIXED
   trunk route: 14912 spacing obstructions on Metal4 and Metal5, 0.21 / 0.21 um beyond the trunk shapes
   eco: before_1 slow setup WNS -0.302 ns, TNS -1.207 ns, hold WNS 0.139 ns
   eco: sized_1 slow setup WNS -0.227 ns, TNS -0.678 ns, hold WNS 0.139 ns
   eco: before_2 slow setup WNS -0.103 ns, TNS -0.214 ns, hold WNS 0.139 ns
   eco: slew at u_lane3.u_bank_q.read_data[10]$_DFF_P_ (sg13g2_sdfrbpq_2): no larger size
   stage: detail_route done in 56 min 22 s

The first block session took 19 minutes (R35: 21). The gating leaves 1,082
trunk nets, against 1,912 in R35.

Sign-off
--------

::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst _164091_/A 1.078 ns (at most 1), place28494/A 1.057 ns (at most 1)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.13154 ns (at least 0), u_lane0.add_window$_DFF_PN0_/Q to u_lane0.store_sum_q[22]$_DFFE_PP_/D; 4 of 16493 endpoints miss
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL hoodoo_corr (not signed off): 27 passed; failed: slack, electrical

The own clock report failed too:

::

   slow     clk_core registers 7958 insertion min 2.387 mean 2.593 max 2.737 ns skew 0.350 ns
   clock: FAIL at the slow corner

Three faults, each with its cause:

* Setup. The lane 0 Q add hung on region taps that part at the second H-tree
  level, with 0.29 ns between launch and capture after the late derate, and
  ended the global route at -0.254 ns. Trials R41 and R42 followed, and the
  lane taps of R42 took it to -0.036 ns there (runs/r41_lane_taps_trials.rst).
* Slew. One SRAM capture flop of lane 3 (``rd_data_q[10]``) drove 900 um
  of wire, east to the adder and north to the readout, from the largest
  scan flop. The route-stage repair sizes only, so it had no remedy. It now
  buffers the output of such a driver (commit a9aee1d).
* Skew. The earliest registers were in the gated tree of lag group 3 and the
  latest in the readout's gated tree. The group trees span a whole group,
  and the tree builder hangs single registers on buffers that also drive
  tree buffers, so inside one tree the registers spread over up to 0.22 ns,
  which the balance of the trees' latest arrivals leaves. On the global
  route the registers already spread over 0.342 ns. A pass that pads the
  early leaf buffers and those single registers was added to the global
  route stage (commit 5572122).

Power
-----

``make power-breakdown`` on R40's sign-off power, at typical with the
sustained workload:

.. list-table::
   :header-rows: 1

   * - Group
     - R35
     - R40
   * - Total
     - 118.59 mW
     - 90.45 mW
   * - Clock network
     - 56.13 mW
     - 33.56 mW
   * - Array lags (five groups)
     - 33.1 mW
     - 33.4 mW
   * - Array group and top level
     - 6.5 mW
     - 3.7 mW
   * - Lane datapaths (four)
     - 6.8 mW
     - 6.8 mW
   * - Lane banks (eight SRAMs and capture registers)
     - 6.5 mW
     - 6.5 mW
   * - Readout, input, sequencer
     - 7.1 mW
     - 4.3 mW
   * - Registers and bridge, code memory
     - 2.4 mW
     - 2.2 mW
   * - clk_core register clock pins on every edge, behind a gate
     - 3,220, 4,755
     - 1,940, 6,035
   * - Clock wire capacitance
     - 57.6 pF
     - 37.3 pF
   * - Trunk nets, balancing delay cells
     - 1,912, 482
     - 1,082, 308

The unit rows hold the cells of each unit, their clock pins included, and
the clock network row the tree's own cells and wires, as in the
specification's table. The gating saves 28.1 mW, 22.6 mW of it in the clock
network. The other sign-off figures of R40: hold +0.071 ns, IR and EM
passed (EM worst ratio 0.279), DRC 0, LVS clean, 4,277,420 um of wire.
