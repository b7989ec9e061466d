==================================
R08 First routed block and its GDS
==================================

Continuation of run R07 on commit c5428d2: the detailed routing stage with
the trunk rule, antenna repair after it (two rounds), then fill, the final
report and the GDS (``make route``, ``make gds``, eight threads). The own
checks ran on the routed database afterwards.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 276.     (first route, 30 iterations)
   [INFO GRT-0015] Inserted 484 diodes.              (first antenna round)
   [INFO GRT-0015] Inserted 18 diodes.               (second antenna round)
   [INFO DRT-0199]   Number of violations = 810.     (after the second round)
   stage: detail_route done in 149 min 50 s
   stage: finish done in 3 min 46 s
   Design area 1992769 um^2 55% utilization.
   worst slack max -2.62                             (flow SDC, extracted)
   tns max -212.56

Each antenna round ran the detailed router's 30 iterations again, and the
markers rose from 276 to 810, again mostly Metal4 shorts to the banks' supply
pins over the top bank row (run R07). The worst setup path of the flow's
final report starts at the register reset pin; repair after global routing
was skipped in this run (R07), so the setup and slew misses found there were
never repaired.

Own checks on the routed database (5_2_route.odb):

.. code-block:: text

   trunk: FAIL, 268 of 1261 trunk nets break the trunk rule
   trunk: FAIL clknet_0_clk_core (clk_core): off-layer shapes 10 (off Metal4/Metal5), up to 18.86 um beyond a pin's instance
   clock: slow figure clk_core registers 7916 insertion min 2.141 mean 2.375 max 2.762 ns skew 0.621 ns
   clock: slow figure clk_core SRAMs 17 insertion min 2.127 mean 2.463 max 2.968 ns
   clock: slow figure clk_reg registers 86 insertion min 0.617 mean 0.627 max 0.650 ns skew 0.033 ns
   clock: slow FAIL item: clock transition 0.505 ns at u_lane0.u_bank_q.macro/A_CLK, over the 0.40 ns bar (4 pins over)
   clock: typical FAIL item: clock transition 0.459 ns at u_lane0.u_bank_q.macro/A_CLK, over the 0.40 ns bar (2 pins over)
   clock: fast figure clk_core worst clock transition 0.434 ns at u_lane0.u_bank_q.macro/A_CLK
   utilization cells 1173147 um2 macros 819622 um2 core 3656379 um2 54.5%
   scan: PASS, 8 chains shift 1257 random and 1257 alternating bits at their listed lengths

The trunk nets that fail have Metal2 and Metal3 pieces near the root and the
delay buffers at the head of the center channel, the most crowded place of
the block. The worst clock transitions are on SRAM clock pins that were moved
up the tree, which now carry a longer wire. The SRAM clocks arrive 0.09 ns
after the registers on average at slow, so the early SRAM clock chosen at the
tree (R05) did not survive routing.

Not run in this pass: the full ``make signoff`` (the routed database came
three hours after the session's routing began, too late for it), gate-level
simulation, equivalence, crossings, power and IR, DRC and LVS, the EM check,
and the hand-off views. Next: block Metal4 over the banks, so that the global
router plans no wire there; repair timing on the routed block; move the SRAM
clock pins after routing estimates instead of at the tree.

Partial sign-off runs on the final database (``--only`` placement, macros,
grid, routing, antenna, and the timing group; not the full run):

.. code-block:: text

   PASS  placement, macros, grid, corners, parasitics, constrained, sdc, exceptions
   OPEN  routing      fail rules/Short/Metal5: 229; rules/Short/Metal4: 46; rules/Metal_Spacing/Metal4: 7; rules/Cut_Spacing/Via4: 5; shorts: 44
   OPEN  antenna      rd_data_q[67] on Metal4 at place28944/A (ratio 211.32, at most 200.00)
   OPEN  slack        setup/func/slow_1p08V_125C: -3.3806 ns, u_array...gen_lag[5].u_lag.sum_q[1][3] to u_bridge.access_addr[0]/SCD; 257 of 16435 endpoints miss
   OPEN  slack        hold/func/fast_1p32V_m40C: -0.12188 ns, u_lane2.store_sum_q[9] to u_lane2.store_write/SCD; 38 endpoints miss
   OPEN  clocks       slew/func/typ_1p20V_25C: 369.2 ps (at most 150), u_lane2.u_bank_q.read_data[8]/CLK
   OPEN  electrical   slew/func/slow_1p08V_125C: 949 pins over, worst 4.293 ns
   figures: period_ns=7.2727 setup_slack_ns=-3.3806 hold_slack_ns=-0.12189 wire_length_um=4.3985e+06

The worst setup path in func mode is a scan connection: a clk_core flop of
the array drives the scan input of a clk_reg flop of the bridge, where the
chain passes from clk_core to clk_reg without a lockup latch. The sign-off
command times it in func mode, with scan_en held at 0. The next stitch must
order chain 0 so that it never passes from clk_core to clk_reg, or put a
lockup latch there too.

Full sign-off run on the R08 database
-------------------------------------

The whole ``signoff run signoff/hoodoo_corr.toml`` (every group, six jobs)
ran afterwards on the same database, without ``make``, so no flow stage was
rebuilt. It took 48 minutes, most of them in the DRC deck.

.. code-block:: text

   PASS  lock, design, size, bench, placement, grid, coverage, macros, parasitics,
         corners, constrained, exceptions, sdc, mutants, goals
   FAIL  equiv, rtl, crossings, power, ir   (each passed; their pending rows were stale)
   OPEN  gatesim      resets test: no acknowledge for register 0x00, synthesized and final netlists
   OPEN  structure    latch scan_lockup_0_0 not listed under [[allow]]
   OPEN  lvs          1 short, from the routing shorts over the top bank row
   OPEN  drc          6 M4.b, 2 M4.e, 2 V4.b, all over the top bank row
   figures: power_mw=116.09 ir_drop_pct=0.330 ir_drop_mv=3.961 drc_violations=10
            setup_slack_shift_slow_ns=1.003 hold_slack_shift_fast_ns=-0.122

The gate simulation failure was traced to the gate simulator, not to the
netlist. Synthesis shares one NAND between the two test-mode reset muxes, fed
only by ``rst_core_n`` and ``test_mode``, which the bench drives from class
tasks; the simulator computed that gate once at time 0 and never again, so
the core stayed in reset after the test-mode reset. The bench now relays
these pins through module-level processes (commit ed3eb7b), with which the
synthesized netlist passed all eleven tests at four initial values and the
final netlist passed the resets test, in a rebuilt copy of the gate
simulation.

``make check-em SIGNOFF_OUT=build/signoff/full_r08`` on the IR run's grid
currents:

.. code-block:: text

   em:   VSS  Metal1       0.473  VSS Metal1 (1352.2150, 1085.3550) to (1352.3800, 1084.8600) width 0.260 um: 0.1230 mA, limit 0.2600 mA
   em: EM CHECK PASS: no segment or via over its DC current limit, worst ratio 0.473
