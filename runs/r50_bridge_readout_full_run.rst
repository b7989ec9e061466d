=========================================
R50 Register bridge and readout, full run
=========================================

Commit f81fa4e from a clean clone and an empty build folder, ``make gds`` and
then ``make signoff SIGNOFF_ARGS=--record`` at eight threads. It is the
first layout of the mended register bridge, register file port, readout and
sequencer, and the first full run of release 2.3's answers to run R49's
faults: the spare supply connection, the route-stage buffer for a driver
whose larger size is put back, and taps on their middle register where the
region center lies in a macro keep-out.

RTL faults and their tests
--------------------------

The bench showed three faults against the interface specification on the
RTL of release 2.2, and each mend has a test that fails before it and passes
after it (README, Verification):

* An access that the core had performed when a core reset fell was
  performed again after the reset (a BANK_ADD of 5 to word 0x763 with the
  reset 105 ns after the request added 5 to word 0 as well). The core keeps
  a record of the last access performed, written at the edge at which the
  access takes effect, and a register reset clears it with the core's
  request synchronizer.
* A core reset at the launch edge could split the launch between
  ``request``, ``host_state`` and the held access: in the lockstep bench 10
  of 16 mixes hung the port or performed the previous access again. The
  copy of the core reset now passes a second synchronizer before any
  decision reads it.
* The readout lost 1 to 4 cycles at each change of slot, and ``LAGS`` = 64
  overran 4 blocks in 175 at N x R = 2 x ``LAGS``. It now takes the next
  slot after issuing the last read of the current one.

Builds stopped on the way
-------------------------

Five builds were started from clean clones before R50 and stopped when a
fault showed up, each before sign-off:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped at
     - Cause
     - Fix
   * - 984ed5f
     - global placement
     - The review of the tap rule asked for changes before a full run
       (rows TP-1 to TP-4).
     - c216253: a tap in a keep-out stands on the register nearest the
       mean of its region's registers.
   * - c216253
     - after the tree stage
     - The bench found a BANK_ADD and a CODE_DATA write performed twice when
       the core reset fell in the cycle after the write, since the bridge's
       record came one edge late. The tree showed ``clk_core_heseswn``
       moved 190 um south, across lane 2's bank, by the keep-out rule.
     - 1c4e3c5 (record at the edge of the write), 3e8d779 (a tap on its
       register is not moved out of the keep-outs again).
   * - 3e8d779
     - global placement, scan stitch
     - ``[ERROR FLW-0925] scan: chain 7 ends on res_lag[3], which already
       drives a port``
     - 1fbb744 and b4fff58: a chain ends on the nearest flop before it that
       drives no port.
   * - b4fff58
     - placement
     - A bench probe found the access performed twice when a register
       reset followed a core reset within two ``clk_core`` cycles of the
       core's decision on the request raised again.
     - 16ac3f4: the register reset clears the core's request synchronizer
       with the record.
   * - 16ac3f4
     - global route
     - ``worst slack max -3.07``, ``worst slack min -1.51``: three new
       crossings of the bridge had no bound in the constraints and were
       timed as paths between the clocks.
     - f81fa4e: ``held_id``, the second acknowledge synchronizer and the
       clk_core copy of the register reset get the bounds of their kind.

Tree and global route
---------------------

Twelve taps stand on their middle register. The tree stage's detailed
placement leaves eleven within 80 um of it, and takes
``clk_core_heseswn`` 193 um south, across lane 2's bank, since the strip of
lane 2's registers is full there; that tap also drives two spare flops at
the south edge.

::

   cts: tap clk_core_heseswn on its middle sink at (2080.1, 383.7) um, 6 sinks, farthest 383.9 um
   cts: 12 taps whose region center lies in a macro keep-out placed on their middle sink
   cts: H-tree of 6 levels, 58 trunk buffers, 42 taps, 1225 sinks, 4 lane taps with 786 sinks, 14 clock gates moved, 5 groups of them fed from level 1
   cts: clk_core registers: 8029 clock pins, arrival 2.782 to 3.089 ns, mean 2.977 ns
   grt: balance over 60 leaf trees, latest register arrival 2.495 to 2.857 ns
   grt: 36 delay cells added, 0 early registers left unpadded
   grt: balance over 60 leaf trees, latest register arrival 2.726 to 3.136 ns
   grt: 109 delay cells added, 0 early registers left unpadded
   grt: balance over 1247 leaf buffers, latest register arrival 2.932 to 3.232 ns
   grt: 1233 delay cells added, 0 early registers left unpadded
   grt: 60 leaf trees, latest register arrival 3.082 to 3.321 ns after the balance, registers 3.052 to 3.321 ns

The first pass of the global-route balance moved the latest leaf from
2.857 ns to 3.136 ns, and the leaf pass then padded nearly every leaf buffer
(1,233 delay cells, against 21 in the build from 16ac3f4 and 11 and 21 in
R49's passes). Which leaf the first pass made late was not looked into. The
global route has no overflow, and the flow reads +0.09 ns of setup at slow.

The flow's constraints leave ``test_mode`` free, so the register reset pin
reaches the bridge's record and request synchronizer (``clk_core``) through
the test bypass, and the flow reads that path as a removal miss:

::

   0 |  0 |  0 |  0 | +0.0% | -1.614 | -6.385 | u_bridge.record[0]$_DFFE_PN0P_/RESET_B
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Sign-off holds ``test_mode`` at 0 in func and times the pin against both
clocks at 25 MHz in shift, so it has no such miss. In the route stage the
miss counted as a violation, so every one of the three sizing passes ran,
each with its antenna rounds, and the stage took 106 min (R49: 66 min).

Route stage
-----------

The route stage's own extraction before and after each sizing pass (hold is
the bypass path above at both corners):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Setup, fast
     - Slew, fanout, antenna violations
   * - First route session (before pass 1)
     - -0.325 ns
     - +0.890 ns
     - 36, 0, 1
   * - After pass 1's sizing (20 cells, 1 put back, 2 buffers)
     - +0.015 ns
     - +0.890 ns
     - 2, 0, 7
   * - After pass 1's route
     - -0.011 ns
     - +0.890 ns
     - 0, 2, 0
   * - After pass 2's sizing (4 cells)
     - +0.067 ns
     - +0.890 ns
     - 0, 2, 0
   * - After pass 2's route
     - +0.029 ns
     - +0.890 ns
     - 0, 2, 0
   * - After pass 3's sizing (4 cells)
     - +0.105 ns
     - +0.890 ns
     - 0, 2, 0

The first route session ends at -0.325 ns at slow, so the margin rests on
the sizing passes again (R49: +0.045 ns). The two fanout violations are
drivers whose nets carry antenna diodes, which the timer counts as loads:

::

   place27490/X                              8     11     -3 (VIOLATED)
   place29581/X                              8     10     -2 (VIOLATED)

``place29581`` drives ``net29572``, a Metal2 run of about 290 um to
``_159578_/A1`` (sg13g2_mux2_1), which kept one antenna violation through
the five antenna rounds of the first session (cumulative ratio 250.84
against 200 on Metal2) while the rounds added diodes. The violation went
away when pass 1 routed the net again; its eight diodes stayed.

Sign-off
--------

::

   FAIL  slack        38 of 42 items passed, 123 s
           fail setup/func/slow_1p08V_125C: -0.044738 ns (at least 0), u_array.gen_group[1].u_group.gen_lag[1].u_lag.chip_out[0]$_DFF_P_/Q to u_array.gen_group[1].u_group.gen_lag[2].u_lag.sum_i[0][13]$_DFF_P_/D; 1 of 16546 endpoints miss, by 0.04474 ns in all
           fail removal/shift/slow_1p08V_125C: -1.6809 ns (at least 0), rst_reg_n to u_bridge.record[0]$_DFFE_PN0P_/RESET_B; 4 of 652 endpoints miss, by 6.612 ns in all
           fail removal/shift/typ_1p20V_25C: -1.1012 ns (at least 0), rst_reg_n to u_bridge.record[0]$_DFFE_PN0P_/RESET_B; 4 of 652 endpoints miss, by 4.34 ns in all
           fail removal/shift/fast_1p32V_m40C: -0.77111 ns (at least 0), rst_reg_n to u_bridge.record[0]$_DFFE_PN0P_/RESET_B; 4 of 652 endpoints miss, by 3.047 ns in all
   PASS  electrical   19 of 19 items passed, 119 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  drc          3 of 3 items passed, 2554 s
   SIGNOFF FAIL hoodoo_corr (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Two faults fail the slack check:

* Shift mode: the register reset pin reaches the bridge's access record
  and request synchronizer, both on ``clk_core``, through the test bypass
  of the ``clk_core`` copy of the register reset, over about 1.5 ns of
  wire and gates, while ``clk_core`` arrives at them at about 3 ns. Before
  the mend the register reset reached only ``clk_reg`` flops, whose clock
  arrives at about 0.7 ns. The flow sees the same path as a hold miss of
  1.6 ns, which its hold repair does not mend, since it is a removal check.
  The path needs about 2 ns of delay at slow, placed by a flow step, or a
  bypass that reaches these flops through the core reset's tree, whose
  removal holds (``make port-figures``: ``rst_core_n`` removal -0.008 ns at
  fast, against +0.091 ns in R48, so it needs the same care).
* Func mode at slow: one lag path misses by 45 ps. ``chip_out[0]`` of lag
  1 in group 1 stands at (1484, 824) um and drives 190 fF toward lag 2 of
  the same group at (983, 771) um through two sg13g2_buf_2 (0.83 ns at the
  flop, 0.75 and 0.69 ns in the buffers). The route stage read +0.105 ns
  after its third sizing pass, before that pass's route, and did not
  extract again after it.

Against R48 and R49:

.. list-table::
   :header-rows: 1

   * - Figure
     - R48 (0722b84)
     - R49 (e859031)
     - R50 (f81fa4e)
   * - Sign-off
     - PASS, 29
     - FAIL: grid, ir, clocks, electrical
     - FAIL: slack
   * - Setup func, slow (worst endpoint)
     - +0.030 ns
     - +0.133 ns
     - -0.045 ns
   * - First route session, setup at slow
     - -0.390 ns
     - +0.045 ns
     - -0.325 ns
   * - Power at typical, sustained workload
     - 89.35 mW
     - 90.87 mW
     - 95.87 mW
   * - Global-route balance, delay cells
     - 224 in all
     - 11 and 21 in the leaf pass
     - 36, 109 and 1,233 in the leaf pass
   * - Route stage
     - n/a
     - 66 min
     - 106 min

Every other sign-off check passes with the spare cells in place: grid and
IR (0.23% worst drop, 2.75 mV), clocks, electrical, antennas, routing, DRC
(0), LVS, equivalence, RTL match, crossings, gate simulation, structure,
coverage and mutants. R49's four faults (grid, ir, clocks, electrical) do not
come back. The own checks pass:

::

   floorplan: PASS spare_cells            49 clusters (9 in units, 40 on the grid), 539 spare cells (98 flops), 196 tie cells, 44954 logic cells, every point of the rows within 226.2 um of a cluster (reach 250 um), by unit lane0 11, lane1 11, lane2 11, lane3 11, regs 11, bridge 11, sequencer 11, readout 11, input 11
   trunk: PASS, 2352 trunk nets on Metal4 and Metal5 at 0.40 um or wider
   trunk spacing: PASS, no shape of another net within 0.42 um of the 2352 trunk nets
   clock: slow figure clk_core registers 8029 insertion min 2.890 mean 3.054 max 3.178 ns skew 0.288 ns
   clock: typical figure clk_core registers 8029 insertion min 1.866 mean 1.989 max 2.107 ns skew 0.241 ns
   clock: fast figure clk_core registers 8029 insertion min 1.306 mean 1.396 max 1.511 ns skew 0.204 ns
   em: EM CHECK PASS: no segment or via over its DC current limit, worst ratio 0.203
   check-bridge-race: PASS
   check-lags64: PASS, 200 blocks at N x R = 2 x LAGS without overrun

The scan shift simulation passes on every chain (1008 to 1041 flops), and
the four-state check passes. ``make views``, ``views-check`` and
``port-figures`` pass on R50's database, ``make power-breakdown`` stops on
the spare flops, whose names carry no unit (``power breakdown: FAIL register
spare_lane1_flop1 has no hierarchical name``). The port figures that
changed most against R48 are ``res_ready`` setup at slow, +0.097 ns (R48
+0.352 ns), and the ``rst_core_n`` removal in shift mode at fast, -0.008 ns
(R48 +0.091 ns); sign-off counts the latter among the four shift removal
misses.

Next
----

* Give the register reset's bypass into the bridge's ``clk_core`` flops
  about 2 ns of delay at slow in a flow step, and the flow's constraints
  the treatment of the core reset's bypass, so that the route stage stops
  chasing it; check the ``rst_core_n`` removal in shift at the same time.
* Extract again after the route stage's last route, and find why the first
  pass of the global-route balance made a leaf late.
* The new class of worst endpoints, the register read of the bank window
  into the bridge's read data (``u_regs.bank_address`` to
  ``u_bridge.held_rdata``, -0.198 ns after the first route session), comes
  from the read data now taken at the commit edge without a register in
  between.
