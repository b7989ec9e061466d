=======================================
T49 Spare cells and readout fence trial
=======================================

Trial of commit e859031's flow (its files before the last rewording) at
eight threads, from run R48's synthesis and floorplan results, whose stage
keys were unchanged, through placement, the tree and the global route.

Worst endpoints of R48
----------------------

The 20 worst ``clk_core`` register endpoints at slow in R48 (``make
worst-endpoints``, ``scripts/worst_endpoints.tcl``, on R48's build folder)
fall into these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Global route
     - First route session
   * - Lane 0 window enable, ``u_lane0.window_busy`` to ``window_value``
     - none in the 20
     - 9, -0.390 to -0.233 ns
   * - Lane 0 Q add, operand select ``add_window`` to ``store_sum_q``
     - 10, -0.005 to +0.084 ns
     - 7, -0.064 to +0.012 ns
   * - Lane 0 Q add, ``access_dump_q`` to ``store_sum_q`` at the west end
     - 10, +0.012 to +0.104 ns
     - 2, +0.010 and +0.016 ns
   * - Register read, ``u_regs.bank_address`` to ``access_rdata``
     - none in the 20
     - 2, -0.068 and +0.011 ns

The window path is the cause of R48's thin margin. Its launch register
stood in lane 1's channel at (1033, 571) um, and the inverter, NAND and
inverter of its enable stood at (1066, 790) um, inside the readout fence,
540 um north of lane 0's channel:

::

   u_lane0.window_busy/Q  sg13g2_sdfrbpq_1  0.127 pF  0.656 ns slew  0.860 ns
   _111503_/Y             sg13g2_inv_1      0.106 pF  0.736 ns slew  0.944 ns
   _111506_/Y             sg13g2_nand2_2    0.132 pF  0.731 ns slew  0.963 ns
   place25804/X           sg13g2_buf_2      0.271 pF  0.861 ns slew  0.838 ns
   slack                                                     -0.390 ns

The enable also drives lane 0's read grant, which the readout takes, so the
fence took these gates with the readout's input cone. Their nets cross the
bank rows, where the detailed route detours. On the global-route estimate
from the guides the same four nets carried 0.085, 0.010, 0.037 and
0.008 pF, and the path was not among the 20 worst. Weak cells on them were never sized, and the
route stage's three sizing passes closed the path only to -0.017 ns. The
register read path runs from ``u_regs`` in the west strip to the window
read multiplexer placed beside lane 2 (1866, 200 um) and back. The lane
Q add spreads over 800 um of lane 0's channel, with ``store_sum_q`` bits
pulled west towards the register read multiplexer.

Change
------

- The readout fence takes a gate only when all its loads are in the fence
  (``flow/regions.tcl``). 14 gates are left out, and the fence keeps 2,576
  cells (50,159 um2 in the 320 um square).
- The spare cells of ``flow/spare_cells.tcl`` and the tree-stage rule for
  spare flops of ``flow/clock_tree.tcl``.
- The route stage sizes to 0.12 ns of setup (``ECO_SETUP_MARGIN``). This
  acts only at the route stage, which the trial did not reach.

Before the trial, sign-off's structure, equiv, rtl, crossings and gatesim
checks were run on R48's final database with the clusters of an earlier
form of the script added (logic only, not legalized or routed): all five
passed, with equivalence compared at ``scan_en`` = 0 and ``test_mode`` = 0
as configured.

Placement
---------

::

   regions: readout, 971 named and 1605 other cells, 14 shared gates left out, 50159 um2 in a 320 um square at x = 1220.1 um, y = 779.3 um
   spare: 47 clusters, 517 spare cells (94 flops), 188 tie cells, 45265 logic cells, chains of 1009, 1019, 1010, 1009, 1021, 1012, 1041, 1016 flops
   floorplan: PASS scan_chains   8 chains of 1009 to 1041 flops (1005 to 1006 without spares), 8137 of 8137 scan flops chained, 1 lockup latches
   floorplan: PASS spare_cells   47 clusters (9 in units, 38 on the grid), 517 spare cells (94 flops), 188 tie cells, 45265 logic cells, every point of the rows within 223.6 um of a cluster (reach 250 um), by unit lane0 11, lane1 11, lane2 11, lane3 11, regs 11, bridge 11, sequencer 11, readout 11, input 11
   check-floorplan-fault: the check failed on the damaged floorplan, as it must
   check-floorplan-fault: the check failed without lane 2's spare cluster, as it must

The placed-design gate and every floorplan item pass. Without lane 2's
cluster the spare item fails, and the farthest point of the rows lies
306.1 um from a cluster.

Tree and global route
---------------------

::

   cts: lane 0 tap at x = 718.1 um, y = 220.6 um, 206 sinks
   cts: 71 spare flops on region taps, 20 of them from regions without other sinks
   cts: H-tree of 6 levels, 57 trunk buffers, 39 taps, 1261 sinks, 4 lane taps with 773 sinks, 14 clock gates moved, 5 groups of them fed from level 1
   worst slack max 0.10
   grt: 57 leaf trees, latest register arrival 2.821 to 2.967 ns after the balance, registers 2.772 to 2.967 ns
   worst slack max 0.24
   worst slack min 0.14

R48 had 51 trunk buffers and 37 taps. No tap of T49 has only spare flops
on it. The new H-tree nodes feed the lane taps, which moved with their sinks
(lane 0's from x = 844.9 to 718.1 um), and taps of working registers in
regions that R48's placement left empty, such as ``u_lane0.window_busy``
and two spare flops in the center channel at y = 367 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - R48
     - T49
   * - Setup, slow, after the tree (flow)
     - +0.01 ns
     - +0.10 ns
   * - Setup, slow, after the global route (flow)
     - -0.04 ns
     - +0.24 ns
   * - Hold after the global route (flow)
     - +0.11 ns
     - +0.14 ns
   * - Register arrivals after the balance, slow
     - 2.674 to 2.855 ns
     - 2.772 to 2.967 ns
   * - Global route overflow
     - 0
     - 0
   * - Global route stage
     - 19 min 4 s
     - 13 min 14 s

At the global route the 20 worst endpoints are the sequencer's slot
control (5, from ``u_sequencer.length_last[0]``, +0.282 ns and up), the
lane 0 I add from ``add_window`` (10, +0.360 to +0.376 ns), the array's
sample broadcast of group 4 (3), a lag's start flag (1) and ``res_ready``
into the readout (1). The window path is not among them. The global-route
estimate missed R48's window nets, so the first route session decides:
run R49 started from a clean clone of e859031 once these figures were in.
The trial did not route.
