====
Runs
====

Setup slack (WNS, TNS) is at the slow corner and hold at the worse of the
slow and fast corners, both with placement parasitics and ideal clocks until
a clock tree exists, and with placement parasitics and the built tree after
it. Overflow is the global router's total at its last iteration. Area is the placed standard-cell and macro area. Runs
R01 and R02 used the RTL of the commit given with the flow scripts as they
stood before their first commit (c440b7a).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LAGS
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - d65c2e2
     - 48
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 858,033 cells without buffers
     - r01_trial_synthesis.rst
   * - R02
     - d65c2e2
     - 48
     - placement
     - -3.835
     - -57.568
     - +0.001
     - not routed
     - not routed
     - 1,946,447
     - r02_place_lags48.rst
   * - R03
     - c440b7a
     - 40
     - placement
     - +0.005
     - 0.000
     - -0.617 (not repaired before the tree)
     - not routed
     - not routed
     - 1,800,530
     - r03_place_lags40.rst
   * - R04
     - b3394c7
     - 40
     - global route (stopped)
     - -1.542 after the tree, +0.03 with the corrected flow SDC
     - n/a
     - +0.04
     - about 20,000 at iteration 25
     - not routed
     - 1,976,574
     - r04_first_tree_and_route.rst
   * - R05
     - e5221ae
     - 40
     - global route (stopped)
     - +0.02
     - n/a
     - +0.04
     - 6,062 and 4,790 at iteration 25
     - not routed
     - 1,814,150 placed
     - r05_center_channel.rst
   * - R06
     - e5221ae and working tree
     - 40
     - global route (stopped)
     - +0.02
     - n/a
     - +0.04
     - about 4,800 at iteration 30
     - not routed
     - as R05
     - r06_readout_region.rst
   * - R07
     - see its record
     - 40
     - see its record
     - -0.48
     - see its record
     - +0.05
     - 636
     - see its record
     - see its record
     - r07_readout_fence.rst
   * - R08
     - c5428d2
     - 40
     - GDS
     - -2.62 (flow SDC, extracted)
     - -212.56
     - not measured
     - 636 (R07)
     - 810 router markers
     - 1,992,769
     - r08_first_gds.rst
   * - R09
     - d13a11b
     - 40
     - global route (stopped in repair)
     - -0.05 after the tree, -0.797 at global route
     - -9.8 at global route
     - +0.05
     - 0 with 0.12 vertical derating (41 with 0.15)
     - not routed
     - 1,986,446 after the tree
     - r09_route_derating.rst
   * - R10
     - 31499a9
     - 40
     - GDS and full sign-off (clean checkout)
     - -1.203 (sign-off, func slow)
     - -61.48
     - -0.028 (fast)
     - 31 (27 gcells)
     - 0 router markers, 0 DRC
     - 2,012,539
     - r10_clean_signoff.rst
   * - R11
     - 0ac156a
     - 40
     - global route (stopped, out of memory)
     - -0.31 after the tree, -0.590 at global route
     - -6.3 at global route
     - +0.10 after the tree
     - 6
     - not routed
     - 2,004,833 at global route
     - r11_lane_flops_trial.rst
   * - R12
     - 001a887
     - 40
     - GDS, sign-off stopped before DRC (antenna, electrical, slack and clocks open)
     - +0.013 at global route, +0.16 in the flow's final report, -0.301 at sign-off
     - 0.000
     - +0.100 at global route, -0.08 in the flow's final report, -0.040 at sign-off (fast)
     - 0
     - 0 router markers
     - 2,023,013 at global route
     - r12_adder_channel.rst
   * - R13
     - 8bfc1e7
     - 40
     - GDS and sign-off (antenna, electrical and slack open; the clocks row failed, nothing under it)
     - -0.00 after the tree, +0.001 at global route, -0.124 at sign-off
     - -0.241 at sign-off
     - +0.10 after the tree, met at sign-off
     - 0
     - 0 router markers, DRC clean
     - see record
     - r13_htree.rst
   * - R13F
     - 7e6dfa3
     - 40
     - R13 route, ECO stage with rebalance, GDS and sign-off (routing and DRC failed; antenna, electrical and slack open)
     - -0.513 in the ECO's own extraction, -0.123 at sign-off
     - -9.611 in the ECO's own extraction
     - met at sign-off
     - 0
     - 0 router markers, 9,767 routing rule violations at sign-off
     - see record
     - r13_htree.rst
   * - R14
     - fc05625
     - 40
     - GDS and sign-off (slack open; antenna, electrical and the clock report pass)
     - +0.01 at global route, -0.167 at sign-off
     - -0.444 at sign-off
     - +0.10 at global route, -0.015 at sign-off (fast, one SRAM address)
     - 0
     - 0 router markers, DRC clean
     - cells 1,193,536, macros 819,622 at sign-off
     - r14_grt_balance.rst
   * - R15
     - fc05625 with the route-stage repair
     - 40
     - R14 global route, route with the repair in its session, sign-off timing, antenna and routing (routing failed; slack and electrical open)
     - -1.056 in its own extraction, -0.634 at sign-off
     - -19.534 in its own extraction
     - met at sign-off
     - 0
     - 0 router markers, 7 spacing violations at sign-off
     - see record
     - r15_route_repair.rst
   * - R16
     - fd9e425
     - 40
     - GDS and sign-off (antenna failed; slack open)
     - -0.05 at global route, -0.086 at sign-off
     - -0.160 at sign-off
     - +0.15 at global route, met at sign-off
     - 0
     - 0 router markers
     - see record
     - r16_wider_margins.rst
   * - R17
     - fa368ef
     - 40
     - R14's tree, global route and route with the route stage repair (stopped before sign-off)
     - -0.33 at global route; -0.509 before and -0.440 after the route stage repair, on its own extraction
     - -0.33 at global route; -0.509 before and -7.323 after the repair
     - +0.15 at global route, +0.033 (fast) before the repair
     - 0
     - 0 router markers
     - see record
     - r17_route_repair_default.rst
   * - R18
     - 2dce46c without fa368ef's changes, seven threads
     - 40
     - global route (failed, 29 overflows)
     - n/a
     - n/a
     - n/a
     - 29
     - n/a
     - n/a
     - r18_lane_adders_trial.rst
   * - R19
     - 8719ed1
     - 40
     - global route (failed, 27 overflows)
     - +0.006 after placement, -0.28 after the tree
     - n/a
     - +0.10 after the tree
     - 27
     - n/a
     - n/a
     - r19_lane_adders.rst
   * - R20
     - 27ccf83, 0780f8c from the detailed route
     - 40
     - GDS and sign-off from an empty build folder (electrical failed; slack open)
     - -0.16 at global route, -0.314 at sign-off
     - -1.38 at global route, -3.839 at sign-off
     - met at every corner (+0.010 at fast)
     - 0
     - 0 router markers, DRC clean
     - see record
     - r20_no_buffer_moves.rst
   * - R21
     - 7422bd1
     - 40
     - global route (failed, 4 overflows)
     - -1.39 after the tree
     - n/a
     - +0.10 after the tree
     - 4
     - n/a
     - n/a
     - r21_gather_in_place.rst
   * - R22
     - feef787, then 04006a5
     - 40
     - global route (stopped by signal 11 in the chain removal, twice)
     - -0.01 after the tree
     - n/a
     - n/a
     - 0 before the repair
     - n/a
     - n/a
     - r22_chain_removal.rst
   * - R23
     - beb7cb8 (release 1.0)
     - 40
     - GDS and sign-off from an empty build folder; databases identical to R14's
     - -0.167 at sign-off
     - -0.444 at sign-off
     - -0.015 at sign-off (fast, one SRAM address)
     - 0
     - 0 router markers, DRC clean
     - as R14
     - r23_release_rebuild.rst
   * - R24
     - 1237217 (side branch), on R22's build folder
     - 40
     - GDS and sign-off (antenna and electrical failed; slack open)
     - +0.04 at global route, -0.073 at sign-off (one register read path)
     - 0.00 at global route, -0.073 at sign-off
     - +0.15 at global route, +0.005 at sign-off (fast)
     - 0
     - 0 router markers
     - see record
     - r24_chains_by_hand.rst
   * - R25
     - 8f51e7d (side branch), on R24's global route
     - 40
     - route with five antenna rounds and the route stage repair (sign-off stopped)
     - -0.073 before and -0.881 after the route stage repair, on its own extraction
     - -0.073 before and -15.886 after the repair
     - +0.012 (fast) before the repair
     - 0
     - 0 router markers
     - see record
     - r25_antenna_rounds_route_repair.rst
   * - R26
     - 4eda315 (side branch ``runE``), stages to the tree from R22's folder
     - 40
     - GDS and sign-off (routing, DRC and record failed; slack open)
     - -0.02 at global route; -0.251 before and -0.035 after the route-stage sizing (own extraction); -0.018 at sign-off (4 endpoints, lane 0 Q add)
     - -0.02 at global route, -0.042 at sign-off
     - +0.15 at global route, +0.013 at sign-off (fast)
     - 0
     - 0 router markers; 9,771 minimum area markers at sign-off (patches stripped by the extraction)
     - see record
     - r26_route_sizing.rst
   * - R27
     - c23f673 from an empty folder; sign-off at 34e9847
     - 40
     - GDS and sign-off (SIGNOFF PASS; trunk check failed)
     - -0.02 at global route; -0.251 before and +0.009 after the route-stage sizing (own extraction); +0.009 at sign-off
     - -0.02 at global route, 0 at sign-off
     - +0.15 at global route, +0.013 at sign-off (fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,199,050 cells, 819,622 macros
     - r27_clean_build.rst
   * - R28
     - 68c3528 from an empty folder
     - 40
     - detailed route, stopped in its first iteration
     - -0.02 at global route (as R27)
     - -0.02 at global route
     - +0.15 at global route
     - 0
     - trunk route 0 markers; block route stopped
     - as R27
     - r28_trunk_first.rst
   * - R29
     - 4724ec2 from an empty folder
     - 40
     - detailed route, stopped at its end with unrouted nets
     - -0.02 at global route; -0.148 before and +0.027 after the route-stage sizing
     - -0.02 at global route, 0 after the sizing
     - +0.15 at global route, +0.015 after the sizing (fast)
     - 0
     - 0 router markers; no database written
     - as R27
     - r29_trunk_session.rst
   * - R30
     - 5d24a22 in R29's folder (route stage onward)
     - 40
     - GDS; trunk check failed (290 of 1,912), sign-off LVS 343 opens
     - -0.02 at global route; -0.107 before and +0.104 after the route-stage sizing
     - -0.02 at global route, 0 after the sizing
     - +0.15 at global route, +0.027 after the sizing (fast)
     - 0
     - 0 router markers
     - as R27, with 103 more diodes
     - r30_trunk_routed.rst
   * - R31
     - 7dbd495 from an empty folder
     - 40
     - GDS; sign-off stopped in DRC after routing failed (11 spacing markers)
     - -0.02 at global route; -0.145 before the route-stage sizing, sign-off slack PASS
     - -0.02 at global route, sign-off slack PASS
     - +0.15 at global route, +0.016 before the sizing (fast)
     - 0
     - 0 router markers; 11 spacing markers at sign-off
     - as R27 with other diodes (32 from the trunk route, 94 from the antenna rounds)
     - r31_trunk_sessions.rst
   * - R33
     - 3839634 from an empty folder (release 1.1's flow)
     - 40
     - release run; SIGNOFF PASS (30), trunk check failed (332 of 1,912)
     - +0.009 (as R27)
     - 0
     - +0.013 (fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - as R27
     - r33_release_rebuild.rst
   * - R32
     - 2b3cd60 from an empty folder
     - 40
     - GDS, SIGNOFF PASS (29) and every own check, trunk check 0 of 1,912
     - +0.003 (sign-off, slow, func)
     - 0
     - +0.018 (fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,198,861 cells, 819,622 macros
     - r32_trunk_closed.rst
   * - R34
     - 2846196 with the first spacing obstructions, route stage from R32's global route
     - 40
     - route stage (trial)
     - +0.004 before the route (flow's own figure after sizing)
     - 0
     - +0.015 (fast)
     - 0
     - 0 router markers; trunk spacing 2 places (19 in R32)
     - as R32
     - r34_trunk_spacing_trial.rst
   * - R35
     - 1f8fa1c from an empty folder
     - 40
     - GDS, SIGNOFF PASS (29) and every own check, trunk spacing 0 places
     - +0.027 (sign-off, slow, func)
     - 0
     - +0.015 (fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,198,834 cells, 819,622 macros
     - r35_trunk_spacing_closed.rst
   * - R36
     - 243a7c6 (clock gating, a feeder line per unit), six threads
     - 40
     - global route (trial); estimate after the tree 89.2 mW
     - -0.14 at global route
     - n/a
     - +0.06
     - 0
     - not routed; leaf tree spread 0.38 ns after the balance
     - n/a
     - r36_clock_gating_trials.rst
   * - R37
     - 8d92988 (unit gates in the place of a tap), six threads
     - 40
     - global route (trial); estimate after the tree 88.5 mW
     - n/a
     - n/a
     - n/a
     - 0
     - not routed; leaf tree spread 0.48 ns after the balance
     - n/a
     - r36_clock_gating_trials.rst
   * - R38
     - 89d4342 from an empty folder (lane banks ungated)
     - 40
     - global route, stopped on 2 overflows; repeated with 30 iterations
     - -0.254 at global route (repeat)
     - -3.45
     - +0.11
     - 2, then 0 with 30 iterations
     - not routed
     - n/a
     - r38_gated_grt_stop.rst
   * - R39
     - 0d509e1 from an empty folder
     - 40
     - detailed route, cut off when the machine shut down; no figures kept
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - none (run R40 repeats it)
   * - R40
     - c48c0f9 from an empty folder (flow files of 0d509e1)
     - 40
     - GDS; SIGNOFF FAIL (27 passed; slack, electrical), clock report fails (skew 0.350 ns at slow); 90.45 mW
     - -0.132 (sign-off, slow, func)
     - -0.25 (4 endpoints)
     - +0.071
     - 0
     - 0 router markers, DRC 0, LVS clean; 4 pins over the slew limit
     - 1,144,672 cells, 819,622 macros
     - r40_gated_full_run.rst
   * - R41
     - b36f658 (lane cells back to their side), from R40's floorplan
     - 40
     - global route (trial)
     - -0.273 at global route
     - -3.0
     - +0.11
     - 0
     - not routed
     - n/a
     - r41_lane_taps_trials.rst
   * - R42
     - e524a46 (one tap per lane), from R41's placement; route stage with a9aee1d's route repair
     - 40
     - route stage (trial); register spread 0.318 ns at global route
     - -0.036 at global route, -0.092 after the route stage
     - -0.10
     - +0.11
     - 0
     - not routed
     - n/a
     - r41_lane_taps_trials.rst
   * - R43
     - 9c8454a from an empty folder
     - 40
     - detailed route, stopped: its global route equalled R42's (-0.036 ns, register spread 0.318 ns, over the skew bar)
     - -0.036 at global route
     - -0.10
     - +0.11
     - 0
     - not routed
     - n/a
     - r41_lane_taps_trials.rst
   * - R44
     - 5572122 from an empty folder
     - 40
     - GDS; SIGNOFF PASS (29); clock report fails (skew 0.332 ns at slow); 89.53 mW
     - +0.030 (sign-off, slow, func)
     - 0
     - +0.047 (fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,138,474 cells, 819,622 macros
     - r44_lane_taps_full_run.rst
   * - R45
     - 0180a93 (a tree pass after the leaf pass), from R44's placement
     - 40
     - global route (trial), crashed (signal 11) in its later-clock pass
     - n/a
     - n/a
     - n/a
     - 0
     - not routed; registers spread 0.337 ns after the extra tree pass
     - n/a
     - r44_lane_taps_full_run.rst
   * - R46
     - 0e49a36, from R44's placement
     - 40
     - global route (trial), stopped by its own skew check (FLW-0972)
     - n/a
     - n/a
     - n/a
     - 0
     - not routed; registers spread 0.382 ns after the balance
     - n/a
     - r44_lane_taps_full_run.rst
   * - T47
     - e818467's first form (registers to the nearest leaf buffer), from R44's placement
     - 40
     - detailed route (trial)
     - +0.027 (route stage, slow, before its last reroute)
     - 0
     - +0.070 (fast)
     - 0
     - not finished; routed skew 0.222 ns at slow (clock report, slow only)
     - n/a
     - r47_tree_registers_full_run.rst
   * - R47
     - e818467 from an empty folder
     - 40
     - finish, stopped on PSM-0069 (a cell put back without its orientation); clock report PASS (0.209 / 0.180 / 0.156 ns)
     - -0.351 (route stage, slow)
     - -2.656
     - +0.069 (fast)
     - 0
     - 0 router markers; no sign-off
     - n/a
     - r47_tree_registers_full_run.rst
   * - R48
     - 0722b84 from an empty folder
     - 40
     - GDS; SIGNOFF PASS (29); every own check passes; 89.35 mW; release run
       SIGNOFF PASS (30), release 2.2
     - +0.030 (sign-off, slow, func)
     - 0
     - +0.068 (fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,137,930 cells, 819,622 macros
     - r48_route_sizing_full_run.rst
   * - T49
     - e859031's flow, from R48's synthesis and floorplan
     - 40
     - global route (trial); floorplan check PASS with 517 spare cells
     - +0.24 (global route, slow, flow)
     - 0
     - +0.14
     - 0
     - not routed
     - n/a
     - t49_spare_cells_trial.rst
   * - R49
     - e859031 from an empty folder
     - 40
     - GDS; SIGNOFF FAIL (25 passed; grid, ir, clocks, electrical failed)
     - +0.133 (sign-off, slow, func); +0.045 after the first route session
     - 0
     - +0.073 (fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,142,056 cells, 819,622 macros
     - r49_spare_cells_full_run.rst
   * - T50
     - R49's floorplan with the supply connection, a splice rule and a tree rule
     - 40
     - placement (trial), stopped; placed-design gate PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - r49_spare_cells_full_run.rst
   * - T51
     - R49's routed database with a buffer repair before fill
     - 40
     - GDS (trial); sign-off electrical, slack, routing, antenna PASS, clocks FAIL
     - +0.133 (sign-off, slow, func)
     - 0
     - +0.073 (fast)
     - 0
     - not checked by DRC or LVS
     - n/a
     - r49_spare_cells_full_run.rst
   * - T52
     - main's route sizing pass on R49's routed database
     - 40
     - route stage sizing pass only (trial): the put-back spare flop buffered
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - r49_spare_cells_full_run.rst
   * - T53
     - R49's placement with taps at the middle of their sinks over macros
     - 40
     - global route (trial)
     - +0.20 (global route, slow, flow)
     - 0
     - +0.15
     - 0
     - not routed; registers 2.700 to 2.883 ns after the balance
     - n/a
     - r49_spare_cells_full_run.rst
   * - R50
     - f81fa4e from an empty folder
     - 40
     - GDS; SIGNOFF FAIL (28 passed; slack failed: shift removal of rst_reg_n into the bridge's record, one lag path)
     - -0.045 (sign-off, slow, func); -0.325 after the first route session
     - -0.045
     - +0.072 (func, fast); removal -1.681 (shift, slow)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,166,044 cells, 819,622 macros
     - r50_bridge_readout_full_run.rst
   * - T51a
     - eac601c, ECO stage on R50's build folder
     - 40
     - GDS; sign-off 29 passed, record failed (against R48's figures)
     - +0.080 (sign-off, slow, func)
     - 0
     - +0.0095 (removal, shift, fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,166,138 cells, 819,622 macros
     - r51_eco_stage_full_run.rst
   * - T51b
     - 4adbd64, ECO stage with removal pads on R50's build folder
     - 40
     - GDS; sign-off 29 passed, record failed (against R48's figures)
     - +0.126 (sign-off, slow, func)
     - 0
     - +0.055 (removal, shift, fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,166,218 cells, 819,622 macros
     - r51_eco_stage_full_run.rst
   * - R51
     - 4adbd64 from an empty folder
     - 40
     - GDS; SIGNOFF PASS (29 passed)
     - +0.126 (sign-off, slow, func); -0.325 after the first route session
     - 0
     - +0.055 (removal, shift, fast)
     - 0
     - 0 router markers, DRC 0, LVS clean
     - 1,166,218 cells, 819,622 macros
     - r51_eco_stage_full_run.rst
