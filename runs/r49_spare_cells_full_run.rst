==============================
R49 Spare cells, full run
==============================

Commit e859031 from a clean clone and an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` at eight threads: the spare cells, the readout fence
rule and the route stage's sizing margin of 0.12 ns (trial T49). The stages
up to the global route repeat T49's figures exactly.

Setup margin
------------

The first route session ends at +0.045 ns at slow, against -0.390 ns in R48,
so the margin no longer rests on the sizing passes. The route stage's own
extraction before and after each sizing pass:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Slew violations
   * - First route session (before pass 1)
     - +0.045 ns
     - +0.181 ns
     - +1.956 ns
     - +0.084 ns
     - 10
   * - After pass 1's sizing (7 cells, 1 put back)
     - +0.139 ns
     - +0.181 ns
     - +1.956 ns
     - +0.084 ns
     - 2
   * - After pass 1's route (before pass 2)
     - +0.133 ns
     - +0.181 ns
     - +1.956 ns
     - +0.084 ns
     - 2
   * - After pass 2's sizing (1 cell, put back)
     - +0.133 ns
     - +0.181 ns
     - +1.956 ns
     - +0.084 ns
     - 2

::

   eco: setup, place23619 sg13g2_buf_2 -> sg13g2_buf_4, slow WNS 0.050 ns, TNS 0.000 ns
   eco: setup, place23393 sg13g2_buf_1 -> sg13g2_buf_4, slow WNS 0.139 ns, TNS 0.000 ns
   eco: slew, spare_grid14_flop1 sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   eco: spare_grid14_flop1 would move 7.6 um
   eco: spare_grid14_flop1 put back as sg13g2_sdfrbpq_1
   eco: pass 2, 0 new, resized or moved cells, 0 nets unrouted
   stage: detail_route done in 66 min 2 s

The 20 worst ``clk_core`` register endpoints at slow (``make
worst-endpoints``), against R48's:

.. list-table::
   :header-rows: 1

   * - Class
     - R48, global route
     - R48, first route session
     - R49, global route
     - R49, first route session
   * - Lane 0 window enable
     - none
     - 9, from -0.390 ns
     - none
     - none
   * - Register read of the bank window (``u_regs.access_rdata``)
     - none
     - 2, from -0.068 ns
     - none
     - 12, from +0.045 ns
   * - Lane Q add (lane 0)
     - 20, from -0.005 ns
     - 9, from -0.064 ns
     - none
     - 6, from +0.191 ns
   * - Lane I add (lane 0 at the global route, lane 1 after it)
     - none
     - none
     - 10, from +0.360 ns
     - 2, from +0.103 ns
   * - Sequencer slot control, array sample broadcast, a lag's start flag,
       ``res_ready``
     - none
     - none
     - 10, from +0.282 ns
     - none

The register read class runs from ``u_regs.bank_address`` and from a lane's
``store_rail_q`` through the window read multiplexer to ``access_rdata``.

Sign-off
--------

::

   FAIL  grid         6 of 7 items passed, 158 s
           fail pins: 1222 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_grid06_buf4/VDD, spare_grid06_buf4/VSS, spare_regs_oai21/VDD, spare_regs_oai21/VSS, spare_lane3_tie0/VDD and 1217 more
   FAIL  electrical   17 of 19 items passed, 206 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_lane1.access_rail_i$_DFF_PN0_/SCD 1.536 ns (at most 1), spare_grid14_flop1/Q 1.528 ns (at most 1)
   PASS  slack        42 of 42 items passed, 238 s
   FAIL  clocks       14 of 16 items passed, 477 s
           fail slew/func/typ_1p20V_25C: 154.18 ps (at most 150), u_lane1.store_sum_q[16]$_DFFE_PP_/CLK; 1 of 8138 pins over
   PASS  power        4 of 4 items passed, 558 s
   ERROR ir           0 of 1 items passed, 559 s
           error run: the current of spare_grid06_buf4, spare_regs_oai21, spare_lane3_tie0 and 608 more cannot be counted, since their supply pins are on no supply net
   PASS  drc          3 of 3 items passed, 4385 s
   SIGNOFF FAIL hoodoo_corr (not signed off): 25 passed; failed: grid, ir, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Structure, equivalence, RTL match, crossings, gate simulation, LVS, DRC,
routing, antennas and slack pass with the spares in place. Of the own
checks, the floorplan, trunk, trunk spacing, clock report, scan shift and
four-state checks pass, and the EM check fails because it cannot run (the
IR check's current file is missing):

::

   clock: slow figure clk_core registers 8052 insertion min 2.621 mean 2.733 max 2.912 ns skew 0.291 ns
   clock: typical figure clk_core registers 8052 insertion min 1.704 mean 1.782 max 1.890 ns skew 0.186 ns
   clock: fast figure clk_core registers 8052 insertion min 1.195 mean 1.255 max 1.335 ns skew 0.140 ns
   scan: PASS, 8 chains shift 1297 random and 1297 alternating bits at their listed lengths
   em: FAIL build/signoff/hoodoo_corr/ir/VDD.current.csv is missing

The skew at slow, 0.291 ns against the 0.30 ns bar (R48: 0.209 ns), is set
by the readout's line registers behind their clock gate at 2.912 ns. What
sets the early end was not looked into. The figures
against R48:

.. list-table::
   :header-rows: 1

   * - Figure
     - R48
     - R49
   * - Setup func, slow / typical / fast
     - +0.030 / +1.875 / +1.909 ns
     - +0.133 / +1.846 / +1.956 ns
   * - Setup shift
     - +0.867 / +3.387 / +4.797 ns
     - +1.247 / +3.614 / +4.935 ns
   * - Hold func, slow / typical / fast
     - +0.235 / +0.152 / +0.068 ns
     - +0.181 / +0.165 / +0.073 ns
   * - Hold shift
     - +0.235 / +0.152 / +0.068 ns
     - +0.249 / +0.165 / +0.073 ns
   * - Power at typical, sustained workload
     - 89.35 mW (clock network 32.58 mW)
     - 90.87 mW (clock network 33.78 mW)
   * - Cells: logic (sign-off count), spare and tie, placed
     - 45,282, none, 67,442
     - 45,282, 517 and 188, 67,577
   * - Trunk nets
     - 977
     - 1,023
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

The spare cells by kind, 47 clusters of 11: 94 sg13g2_sdfrbpq_1, 47 each of
sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1,
sg13g2_mux2_1, sg13g2_xor2_1 and sg13g2_buf_4, and 94 sg13g2_inv_1, with
141 sg13g2_tielo and 47 sg13g2_tiehi. One cluster stands in each of the nine
named units and 38 on the grid, and every point of the rows lies within
223.6 um of a cluster (floorplan check). One spare flop was sized to
sg13g2_sdfrbpq_2 by the route stage and put back.

Faults
------

- Supply pins (grid, ir). ``global_connect`` leaves ``dont_touch`` cells
  alone, so the final report's connection skipped every spare gate and tie
  cell (611 cells). The spare script now connects their supplies before it
  sets ``dont_touch``, and the placed-design gate checks the supply pins of
  macros and ``dont_touch`` cells.
- Scan wire slew (electrical). ``spare_grid14_flop0`` and ``flop1`` went
  behind ``u_lane1.access_dump_q[9]`` at (728, 820) um, north of the bank
  block, whose chain follower ``u_lane1.access_rail_i`` stands in lane 1's
  channel at (839, 548) um. The spare pair at (745, 767) um thus drives the
  chain's wire across lane 1's Q bank. The route stage's larger flop would
  have moved 7.6 um, against ``ECO_MAX_MOVE_UM`` of 5 um.
- Clock pin slew at typical (clocks). ``u_lane1.store_sum_q[16]`` at (857,
  764) um is the only sink of its H-tree region. The region's center lies
  over lane 1's Q bank, so its tap ``clk_core_hwsenwn`` (sg13g2_buf_8)
  stands at the nearest free edge, in lane 1's channel at (763, 597) um,
  and its wire to the register crosses the bank: 0.208 ns at slow and
  154 ps at typical. R48's placement had no sink in that region.

Trials after R49
----------------

T50 (R49's floorplan, through placement, then stopped): the supply
connection, a splice rule that takes the larger of the spare's two scan hops
as its cost, and a tree rule that moved the sinks of regions with fewer than
four sinks to the nearest larger region. The placed-design gate passes on
its placement with every supply pin of the spare cells connected. The review
before any further run found the tree rule could cost common clock path and
skew (review rows TS-1 to TS-3) and the splice rule has no bound (SS-1), so
both were withdrawn.

T51 (on R49's routed database, in a copy of its build folder): a buffer for
a driver left over its slew limit, in the fill step's session, routed with
the route stage's settings and one antenna round.

::

   eco: slew at spare_grid14_flop1 (sg13g2_sdfrbpq_1): no larger size, eco_buffer31501 (sg13g2_buf_8) takes its 1 loads
   [INFO GRT-0015] Inserted 1 diodes.
   eco: finish_after slow setup WNS 0.133 ns, TNS 0.000 ns, hold WNS 0.181 ns
   eco: finish_after slew 0, capacitance 0, fanout 2 violations
   PASS  electrical   19 of 19 items passed, 329 s
   PASS  slack        42 of 42 items passed, 330 s
   FAIL  clocks       14 of 16 items passed, 486 s

Sign-off's electrical, slack, routing and antenna checks pass on T51's
database (setup +0.133 ns, hold +0.073 ns), and clocks still fails at the
lone register. The review found that this repair routes after the trunk's
spacing obstructions are gone (FE-1), so it was not put on main: the buffer
fallback belongs in the route stage's own passes.

T52 (on R49's routed database, the route stage's sizing pass of main with
its new step, without the route): a driver over its limit whose larger size
is put back gets a buffer in the same pass, which then routes behind the
trunk's spacing obstructions and is followed by the stage's antenna rounds.

::

   eco: spare_grid14_flop1 put back as sg13g2_sdfrbpq_1
   eco: pass test, 1 cells sized, 1 of them put back
   eco: slew at spare_grid14_flop1 (sg13g2_sdfrbpq_1): no larger size, eco_buffer31501 (sg13g2_buf_8) takes its 1 loads
   eco: pass test, 1 new, resized or moved cells, 2 nets unrouted

(The message's reason reads "larger size put back" on main.) The route and
the sign-off of this step have not run.

T53 (R49's placement through the global route, with taps at the middle of
their sinks where the region center lies over a macro):

::

   cts: 14 taps whose region center lies over a macro placed at the middle of their sinks
   cts: H-tree of 6 levels, 57 trunk buffers, 39 taps, 1261 sinks, 4 lane taps with 773 sinks, 14 clock gates moved, 5 groups of them fed from level 1
   worst slack max 0.10
   grt: 57 leaf trees, latest register arrival 2.742 to 2.883 ns after the balance, registers 2.700 to 2.883 ns
   worst slack max 0.20
   worst slack min 0.15

The tap ``clk_core_hwsenwn`` stands at (862, 767) um beside its register
``u_lane1.store_sum_q[16]``, where R49 had it at (763, 597) um across the
bank. Against R49 at the global route the registers spread over 0.183 ns
instead of 0.195 ns and arrive 0.08 ns earlier, setup is 0.04 ns lower
(+0.20 ns) and hold 0.01 ns higher. The trial did not route, so the clock
pin transitions at typical after routing were not measured.
