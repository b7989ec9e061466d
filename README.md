# Hoodoo-CORR

`hoodoo_corr` is the range correlator of one receive channel of a code-modulated MIMO radar chip, on IHP SG13G2 at automotive grade. It correlates the receiver's complex samples (8-bit I and Q, one every two cycles of the 137.5 MHz core clock, 68.75 Msps) against the binary codes of four transmitters at every range lag, and adds the results over the code period and up to 16 repetitions in SRAM. The block is flat, one level, with nine SRAM macros: a 256x32 code memory and eight 256x32 two-port banks, a pair for each transmitter's accumulator lane. `LAGS` (range bins per transmitter) is 40. The chip carries four instances beside its stream switch.

<img src="doc/images/routed.png" alt="Routed block" width="480">

The picture is the routed block of run R48 (`make picture-routed`, `flow/image.tcl`): the correlator array in the north band, the bank block against the south edge with a lane in each channel, the 120 um channel between the bank columns, the readout fence (grey square) at its head, the code memory in the south-west corner and the data pins on the north edge.

## Status

**Release 2.2 is the signed-off release: commit e4f45e8 with run R48, SIGNOFF PASS, every own check passes, and sign-off power at typical on the sustained workload is 89.35 mW against the 100 mW target.** Its figures are in the tables below. The RTL of release 2.2 has three faults against the interface specification, mended on main (see below), so main is not yet signed off.

**Main carries the mends of three RTL faults and the changes of release 2.3; run R50 (commit f81fa4e) is its layout, and it is not signed off.** The faults, each shown by a test of the project's bench that fails on the RTL of release 2.2 and passes on main:

- A register access that the core had performed when a core reset fell was performed again after the reset, so a BANK_ADD or a CODE_DATA write reached two words. The core now keeps a record of the last access performed, which only a register reset clears, written at the edge at which the access takes effect; a request raised again after the reset with the same access number is acknowledged without being performed. A register reset clears the record and the core's request synchronizer together (interface specification, Resets).
- The `clk_reg` copy of the core reset and the acknowledge synchronizer that it reset were read as data by many flops, so a core reset at a launch edge could split the launch (a hung port, or the previous access performed again). The copy now passes a second synchronizer before any decision reads it, a second acknowledge synchronizer reset by the copy feeds only `reg_ack`, and a request raised again after a withdraw reloads the access from the pins.
- The readout lost 1 to 4 result cycles at each change of slot and overran at N x R = 2 x `LAGS` with `LAGS` = 64. It now starts the next finished slot as soon as it has issued the last read of the current one.

Release 2.3's changes (spare cells, the readout fence rule, the route sizing margin, the spare supply connection, the route-stage buffer for a put-back driver, and taps on their middle register where the region center lies in a keep-out) are in the same layout. Run R50 built commit f81fa4e from a clean clone and an empty build folder at eight threads (`make gds`, then `make signoff SIGNOFF_ARGS=--record`, runs/r50_bridge_readout_full_run.rst). The sign-off command gives SIGNOFF FAIL: 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults and record. Every other check passes with the spare cells in place, among them grid and IR (0.23% worst drop), clocks, electrical (the antenna diodes count as capacitance, not as fanout), antennas, routing, DRC (0), LVS, equivalence, crossings, gate simulation, coverage and mutants, so R49's four sign-off faults are gone. The slack check fails on two faults. In shift mode the register reset pin now reaches two `clk_core` flops of the bridge (the access record and the request synchronizer) through the test bypass of its `clk_core` copy, with about 1.5 ns of path against about 3 ns of `clk_core` insertion, so its removal misses by 1.681 / 1.101 / 0.771 ns at slow / typical / fast on 4 endpoints; before the mend that pin reached only `clk_reg` flops. In func mode at slow one lag path misses setup by 45 ps: `chip_out[0]` of lag 1 in group 1 drives 190 fF toward lag 2 of the same group, 500 um away, through two sg13g2_buf_2. Sign-off power at typical on the sustained workload is 95.87 mW (clock network 36.93 mW), within the 100 mW target. No release run was made, since `--release` cannot pass, and `runs/signoff.csv` keeps release 2.2's figures.

For release 2.2, run R48 built commit 0722b84 from a clean clone and an empty build folder at eight threads (`make signoff SIGNOFF_ARGS=--record`, runs/r48_route_sizing_full_run.rst). The sign-off command gives SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults and record (the record check does not apply to the run that writes the figures). The own checks pass: floorplan, trunk width and layers (0 of 977 trunk nets off Metal4 and Metal5), trunk spacing (0 shapes of other nets within 0.42 um of the trunk), clock report (skew 0.209 / 0.180 / 0.156 ns at slow / typical / fast against the 0.30 ns bar), scan shift, four-state and EM (worst ratio 0.398). `signoff/pending` is empty. Commit 096e265 puts R48's figures in `runs/signoff.csv`; its flow files equal 0722b84's. In R48's clone, brought to 096e265, with R48's build folder, every flow stage was up to date, and the release run (`signoff run signoff/hoodoo_corr.toml --release -j 8`) gives SIGNOFF PASS: 30 passed, the record check 18 of 18; not applicable: frozen, rebuilt, levels and faults (the configuration lists no frozen item, rebuilt view or fault; the block is one level). The release commit e4f45e8 follows 096e265 and changes documents only: this README, the integration notes on R48's figures, the specification's grid sizing table, the run records and the routed picture. In R48's clone brought to e4f45e8, with R48's build folder, every flow stage was again up to date, and the release run gives the same verdict: SIGNOFF PASS, 30 passed, the record check 18 of 18. The commit after e4f45e8 changes this README and the R48 run record only, to name the release commit.

Release 2.2 carries the power recovery against release 2.1: clock gates for the registers that load on events (one gate per lag group, the group dump registers, the readout lines, the input FIFO, the sequencer's next code word and the bridge's read data), one clock tap per lane for its registers and banks, a move of lane cells back to their side of the core center after global placement, a leaf pass of the global-route clock balance, the move of registers that hang on nets of tree buffers to a leaf buffer below them at the tree stage, and a route repair that buffers a driver it cannot size further and tries the sizes between when a cell cannot grow in place. The function at the ports, the outline, the pin order, the modes, the 8 scan chains, the limits, the trunk rule and the skew bar are unchanged, and the testbench is the locked one of release 2.0. The power by unit and by clock tree level of R35 and R48 is in the specification (section Power).

The clock trunk is routed first, alone, on Metal4 and Metal5, in an openroad session of its own (`flow/trunk_route.tcl`), and copied into the route stage as FIXED wires, each segment with a patch of its own shape so that the detailed router reads it at the rule's width. The router keeps other nets only at the LEF's spacing from a FIXED wire, so each trunk wire, patch and Via4 landing gets an obstruction 0.21 um wider on every side for the block's route, which the last round of the stage removes (runs R34 and R35). Every later antenna round and sizing pass runs in a session of its own on the saved database (`flow/route_round.tcl`). Runs R28 to R31 record the steps to the trunk route.

The runs on the way: R40 (c48c0f9, the gating alone) failed slack, slew and the skew bar (0.350 ns); R44 (5572122, lane taps, leaf pass, route buffering) gave SIGNOFF PASS at 89.53 mW but a skew of 0.332 ns, set by a net that a leaf pass pad turned into a trunk net, which then detoured (runs/r44_lane_taps_full_run.rst); R47 (e818467, registers moved off the tree nets) brought the routed skew to 0.209 ns but ended the route stage at -0.351 ns, since a cell that the sizing grew was put back, and its finish stage stopped on a cell put back without its orientation (runs/r47_tree_registers_full_run.rst). R48 fixes both in the route repair.

CI (`bash .ci/run`) passes on commit f81fa4e, R50's commit, in a fresh clone with an empty HOME and an empty build folder, in 22 min 30 s beside run R50 at eight threads (on 2e4c572, before the constraints of the bridge's new crossings, it passed in 24 min 56 s, also beside a run). CI on release 2.2's commit 096e265 took 17 min 50 s in CI's own run. CI runs the grade script and its fault case, the lock, design, bench, coverage (99.74% of lines, 99.44% of branches) and mutant checks (26 of 30, 16 of 20 in control logic), `check-bridge-race` with its fault case and `check-lags64`, the flow through placement, the placed-design gate, the floorplan check with the spare cells and its two fault cases, and the early sign-off run on the placed database.

Runs R49 (release 2.3's changes) and R50 (main: the RTL mends and release 2.3's changes), neither signed off, against release 2.2, from sign-off:

| Figure | R48 (release 2.2, 0722b84) | R49 (e859031) | R50 (f81fa4e) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 29 | SIGNOFF FAIL, 25 passed; grid, ir, clocks, electrical failed | SIGNOFF FAIL, 28 passed; slack failed |
| Setup func, slow / typical / fast | +0.030 / +1.875 / +1.909 ns | +0.133 / +1.846 / +1.956 ns | -0.045 / +1.666 / +1.837 ns |
| Setup shift | +0.867 / +3.387 / +4.797 ns | +1.247 / +3.614 / +4.935 ns | +1.636 / +3.804 / +5.009 ns |
| Hold func, slow / typical / fast | +0.235 / +0.152 / +0.068 ns | +0.181 / +0.165 / +0.073 ns | +0.245 / +0.151 / +0.072 ns |
| Hold and removal, shift | +0.235 / +0.152 / +0.068 ns | +0.249 / +0.165 / +0.073 ns | -1.681 / -1.101 / -0.771 ns (removal of `rst_reg_n` into the bridge's record) |
| Setup after the first route session, slow (route stage) | -0.390 ns | +0.045 ns | -0.325 ns |
| Power at typical, sustained workload | 89.35 mW (clock network 32.58 mW) | 90.87 mW (clock network 33.78 mW) | 95.87 mW (clock network 36.93 mW) |
| Skew among clk_core registers, slow / typical / fast (clock report) | 0.209 / 0.180 / 0.156 ns | 0.291 / 0.186 / 0.140 ns | 0.288 / 0.241 / 0.204 ns |
| Cells: logic (sign-off count), placed | 45,282, 67,442 | 45,282, 67,577 (517 spares, 188 ties) | 44,971, 69,523 |
| Router markers, DRC, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Static IR drop, worst | 0.23% | not run | 0.23% (2.75 mV) |
| Coverage, mutants | 99.74% / 99.71%, 27 of 30 and 15 of 20 | the same | 99.74% / 99.44%, 26 of 30 and 16 of 20 |

Release 2.2 against release 2.1, both from sign-off and the clock report:

| Figure | R35 (release 2.1, 1f8fa1c) | R48 (release 2.2, 0722b84) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29; release run PASS, 30 | SIGNOFF PASS, 29; release run PASS, 30 |
| Power at typical, sustained workload | 118.59 mW (clock network 56.13 mW) | 89.35 mW (clock network 32.58 mW) |
| Setup func, slow / typical / fast | +0.027 / +1.775 / +1.926 ns | +0.030 / +1.875 / +1.909 ns |
| Setup shift | +1.333 / +3.663 / +4.973 ns | +0.867 / +3.387 / +4.797 ns |
| Hold, slow / typical / fast, both modes | +0.120 / +0.085 / +0.015 ns | +0.235 / +0.152 / +0.068 ns |
| Skew among clk_core registers, slow / typical / fast | 0.230 / 0.167 / 0.131 ns | 0.209 / 0.180 / 0.156 ns |
| clk_core register insertion, slow / typical / fast | 2.524-2.755 / 1.633-1.800 / 1.137-1.269 ns | 2.527-2.737 / 1.631-1.811 / 1.141-1.297 ns |
| Register clock pins on every edge, behind a gate | 3,220, 4,755 | 1,940, 6,035 |
| Trunk nets, balancing delay cells | 1,912, 482 | 977, 224 |
| Static IR drop, worst | 0.45% (5.41 mV) | 0.23% (2.77 mV) |
| Router markers, DRC, LVS | 0, 0, clean | 0, 0, clean |
| Coverage, mutants | 99.74% / 99.71%, 27 of 30 and 15 of 20 | the same |
| Own checks | every one passes | every one passes |

The table below gives release 2.2's figures against every target.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput | 68.75 Msps | 68.754 Msps (`FIGURE msps`, workload run) | R48, 0722b84 |
| Setup, func | 7.2727 ns period, 0.22 ns uncertainty, 1.113 late cell derate | +0.030 / +1.875 / +1.909 ns at slow / typical / fast | R48, 0722b84 |
| Setup, shift | as above | +0.867 / +3.387 / +4.797 ns | R48, 0722b84 |
| Hold, func and shift | 0.05 ns uncertainty | +0.235 / +0.152 / +0.068 ns at slow / typical / fast in both modes | R48, 0722b84 |
| Cells | about 30,000 planned | 45,282 logic cells by the sign-off count, 96,295 in the synthesized netlist with buffers and ties, 67,442 placed (planned size corrected, see R01) | R48, 0722b84 |
| Outline | about 1.6:1, long edge north; die at most 3,743,700 um2 | 2439.36 x 1534.68 um (3,743,637 um2), fixed in the flow; sign-off goals PASS | R48, 0722b84 |
| Pins | data north in the shared order, register port west | floorplan check PASS; pin table in the integration notes | R48, 0722b84 |
| Scan | 8 chains, full scan, clock gates | 8 chains, clk_reg flops first behind one lockup latch; scan shift simulation PASS on the routed netlist | R48, 0722b84 |
| Clock skew (`clock-report`) | 0.30 ns among the clk_core registers at every corner | PASS: 0.209 / 0.180 / 0.156 ns at slow / typical / fast | R48, 0722b84 |
| Clock insertion | recorded | clk_core registers 2.527 to 2.737 ns (mean 2.624) at slow, 1.631 to 1.811 ns at typical, 1.141 to 1.297 ns at fast; clk_reg 0.718 to 0.749 ns at slow | R48, 0722b84 |
| Clock transition | 0.4 ns at every corner; 150 ps at the clock pins at typical | 0.207 / 0.139 / 0.114 ns worst at slow / typical / fast (clock report); clock pins 63 ps worst at typical; sign-off clocks PASS | R48, 0722b84 |
| Trunk rule on Metal4/Metal5 | 0.40 um width, 0.42 um spacing, no exception | `check-trunk` PASS: 0 of 977 trunk nets with wires off Metal4 and Metal5 beyond the 3 um pin access, all at 0.40 um or wider; `check-trunk-spacing` PASS: 0 shapes of other nets within 0.42 um of a trunk wire, via landing or patch | R48, 0722b84 |
| Global routing | no overflow | 0 overflows, without `-allow_congestion` | R48, 0722b84 |
| Routing, DRC, LVS | clean | 0 router markers, sign-off routing PASS, DRC 0 (density not checked by the deck), LVS clean | R48, 0722b84 |
| Antennas | none over the ratio | none (sign-off antenna PASS) | R48, 0722b84 |
| Slew, capacitance, fanout | 1 ns, Liberty capacitance, fanout 8 | met (sign-off electrical PASS) | R48, 0722b84 |
| Power | at most 100 mW at typical on the sustained workload | 89.35 mW (sign-off power, typical, sustained workload): clock network 32.58, sequential 33.95, combinational 17.81, SRAMs 5.01 mW | R48, 0722b84 |
| Static IR drop | 3% per rail, fed at the chip strap crossings | 0.23% worst (2.77 mV, VSS); VDD 0.20% (2.35 mV) | R48, 0722b84 |
| Electromigration | DC limits of the technology LEF | `check-em` PASS, worst ratio 0.398 | R48, 0722b84 |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.71% of branches | R48, 0722b84 |
| Mutants | sign-off bars (26 of 30, 14 of 20) | 27 of 30 and 15 of 20 in control logic caught | R48, 0722b84 |
| Hand-off views | built and read back | `make views` and `make views-check` PASS on the R48 database (67,451 instances, 223 ports, die-sized GDS and LEF); `make views-check-fault` fails as it must on a cut Liberty and a missing pin; port timing of run R48 within every budget (`make port-figures`, integration notes) | R48, 0722b84 |

Every figure in the table comes from run R48's sign-off and own checks; the bench, coverage, mutant and gate simulation rows rest on the locked testbench of release 2.0. Setup at slow in func is thin (+30 ps, the lane 0 window path below). The block is one level, so flat timing across a hierarchy does not apply.

## Open items

Release 2.2 has no open check. These are open on main:

- Main is not signed off: run R50 is its first full run, and its sign-off state is given under Status. Its sign-off fails on slack only: the removal of `rst_reg_n` in shift mode into the bridge's `clk_core` record and request synchronizer (-1.681 ns at slow, 4 endpoints; it needs about 2 ns of delay on that path, placed by a flow step, since the flow's hold repair does not mend a removal check), and setup at slow in func on one lag path (-0.045 ns, a lag placed 500 um from the next lag of its group). The route stage ended at +0.105 ns after its third sizing pass, but did not extract again after that pass's route.
- The flow's constraints leave `test_mode` free, so the register reset pin reaches the bridge's two `clk_core` flops of the access record and the request synchronizer through the test bypass, and the flow reads that path as a removal miss at fast (-0.77 ns) and at slow (-1.68 ns). Sign-off holds `test_mode` by case analysis and has no such path. In R50 the miss kept the route stage's repair running through all its passes. The constraint that gives this path the treatment of the core reset's bypass is not yet written.
- Release 2.3's setup target (+0.10 ns at slow in func) is not met by R50's route stage (+0.067 ns after its second sizing pass) and has not been judged at sign-off.
- A spare flop's splice rule with a bound and a keep-out test is open (review SS-1). A lane's read grant gate stays in the readout fence, since all its loads are there, so three or four of its input nets per lane cross the bank rows (review RF-2). The floorplan check's fault case takes away a unit cluster only (review SP-9).
- A tap whose region center lies in a keep-out stands on its middle register, but the tree stage's detailed placement can still take it across a bank where the strip is full (R50: `clk_core_heseswn`, 193 um; review TP-1), and a moved tap's trunk from its parent can cross a bank row (review TP-2).
- The south half of the H-tree is still the regular grid (review CR-1), and a lane tree of lane 1 or 3 may go round its bank column (review LT-2). The moved lane cells are counted only before legalization (review LT-7). The leaf pass pads with a nominal buffer delay that reads longer at slow (review LB-3), and the SRAM clock pins arrive earlier after the tree stage for a cause not checked (review TR-8).
- The signoff crossing check does not judge reset-domain crossings, so the bridge's use of the core reset copy is covered by the bench and `make check-bridge-race`, not by sign-off. A core reset whose assertion falls within the setup and hold window of the `clk_core` edge that commits an access can still leave the access record and the written word in disagreement; this window is inherent to an asynchronously asserted reset and is not tested.

Known weaknesses:

- The route-stage repair sizes cells, buffers for hold and puts a buffer at the output of a driver over its slew or capacitance limit that has no larger size. A driver whose larger size would move more than 5 um is put back and stays over its limit (R49). It cannot split a load or buffer for setup; such a buffer would have to be decided without parasitics on the new nets, which made the block worse in runs R15 and R25.
- The flow's corners are slow and fast; typical is judged by sign-off only.
- The detailed router behaves differently in its second and later runs of one session: after a trunk route it ran 23 times slower, and with FIXED wires in the block it left nets unrouted after the antenna repair (runs R28 and R29). It also reads a saved wire at its layer's default width, whatever rule the wire has (run R31). The causes inside the router were not looked into further; the route stage works around them with sessions of their own and the width patches.
- The EM limits of the technology LEF are stated for 105 C, and the slow corner is at 125 C (integration notes, Electromigration).
- The Liberty views carry no derates or uncertainty, and each clock-to-output arc has one table from the latest path, so output hold at the top is optimistic (runs/views_r13.rst).
- The bench relays `rst_core_n`, `rst_reg_n` and `test_mode` through module-level processes, because the gate simulator never evaluated again a netlist gate driven only from class tasks.

## Hand-off

| View | Make target | Written to |
|---|---|---|
| GDS | `make gds`, then `make views` | build/views/hoodoo_corr.gds |
| Abstract LEF, blocked over the die on Metal1 to TopMetal1 | `make views` | build/views/hoodoo_corr.lef |
| Liberty at slow, typical and fast, each written in a session of its own | `make views` | build/views/hoodoo_corr_CORNER.lib |
| Final netlist, with the antenna diodes | `make views` | build/views/hoodoo_corr.v |
| SPEF per corner, capacitance scaled as sign-off scales it | `make views` | build/views/hoodoo_corr_CORNER.spef |
| SDC of the func and shift modes, without driving cells | `make views` | build/views/hoodoo_corr_MODE.sdc |
| Read-back of every view | `make views-check`, `make views-check-fault` | build/views_check |
| Port, reset and scan slacks, port registers and clock pin loads of the integration notes | `make port-figures`, `make port-figures-fault` | build/port_figures |
| Graded Liberty and grade SDC block | `make grade` | build/grade |
| North-edge pin order, supplies, clocks, resets, EM | | `doc/integration.rst` |
| Run records and sign-off figures | | `runs/`, `runs/signoff.csv` |

## Tools

`signoff` (installed at /opt/signoff) is the project's sign-off and is required; only its SIGNOFF PASS counts as signed off. The flow needs OpenROAD-flow-scripts ($FLOW_HOME) with OpenROAD and Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3, tclsh and the IHP SG13G2 kit in $PDK_ROOT.

## Test command

```
bash .ci/run
```

It runs `make ci`: the grade script and its fault case (`make grade-fault`), `signoff run signoff/hoodoo_corr.toml --only lock,design,bench,coverage,mutants`, `make check-bridge-race check-bridge-race-fault check-lags64`, the flow through placement, the placed-design gate (`flow/check_placed.tcl`, which also checks the supply pins of macros and `dont_touch` cells), the floorplan, scan and spare cell check (`scripts/check_floorplan.tcl`) with its two fault cases, and `signoff run --early` on the placed database.

## Building

| Command | Result | Last run |
|---|---|---|
| `make grade` | graded Liberty copies, the grade SDC block and the trunk rule in build/grade | R49 |
| `make synth`, `make floorplan`, `make place` | the flow stages in build/flow, with the spare cells of `flow/spare_cells.tcl` after global placement; a stage runs again only when its inputs' content changes | R49 (spare supply connection of 222ace3: trial T50 and CI) |
| `make cts`, `make global_route` | clock tree with the lane taps and the register move of `flow/tree_registers.tcl`, then global route with the balance, its leaf pass and the repair of `flow/grt_repair.tcl` | R49 |
| `make route` | detailed route: the trunk routed first (`flow/trunk_route.tcl`), the block routed around it behind spacing obstructions, then antenna rounds, sizing and buffering passes and the removal of the obstructions, each in a session of its own (`flow/route_round.tcl`) | R49 |
| `make gds` | fill, final reports and GDS | R49 |
| `make signoff` | GDS, then `signoff run signoff/hoodoo_corr.toml` and every own check (`scripts/signoff.sh`) | R48 (closed); R49 (SIGNOFF FAIL) |
| `make views`, `make views-check` | the hand-off views and their read-back | R48 |
| `make port-figures` | the port timing figures of the integration notes, one mode and corner a session, from the routed block and the views | R48 |
| `make picture-routed` | the routed picture | R48 |
| `make power-breakdown` | sign-off power by unit and by clock tree level (`scripts/power_breakdown.py`), in build/power | R48 |
| `make worst-endpoints` | the 20 worst clk_core register endpoints at slow at the global route and after the first route session (`scripts/worst_endpoints.tcl`), in build/endpoints | R48, R49 |
| `make ci` | the CI sequence | CI on main |

The flow runs at eight threads (`NUM_CORES`); the thread count is part of each stage's inputs. `build/` may be a link to a cache folder. The flow has no other options: the separate ECO stage, release 1.1's route stage and the route stage without its sizing passes were removed, since no run of this flow used them (an earlier release is rebuilt from its own commit, as run R33 showed).

## Own checks

Each is seen to fail on a damaged input by its `-fault` target, and the grade script by `make grade-fault`.

| Target | What it checks | Last result |
|---|---|---|
| `check-floorplan` | outline, utilization, macros, keep-outs, pins, supply layer, routing layers, scan flops and chains (even in their working flops), the chain order at the clock change and behind each synchronizer's first stage, and the spare cells (mix, ties, clocks, one cluster per unit, spread); its fault cases are a damaged floorplan and the placed block without lane 2's cluster | PASS, 49 clusters, 539 spare cells, every row point within 226.2 um (R50) |
| `check-scan` | a PRBS and an alternating pattern through every chain of the routed netlist in Icarus | PASS (R50, chains of 1008 to 1041 flops with the spares) |
| `check-xprop` | four-state RTL simulation through both resets and traffic | PASS (R50) |
| `check-trunk` | every trunk net's wires on Metal4 and Metal5 at the rule width | PASS, 0 of 2,352 trunk nets (R50) |
| `check-trunk-spacing` | no Metal4 or Metal5 shape of another net (wire, via landing, patch, pin, macro pin, obstruction, grid) within the rule's 0.42 um of a trunk wire, via landing or patch, the trunk's own pin access within 3 um of its cells left out | PASS, 0 places (R50; R32's database: 19) |
| `clock-report` | insertion delay, clock transition (0.4 ns) and clk_core register skew (0.30 ns) per corner | PASS, 0.288 / 0.241 / 0.204 ns (R50; R48: 0.209 / 0.180 / 0.156 ns) |
| `check-em` | grid currents of the sign-off IR check against the technology LEF's DC limits | PASS, worst ratio 0.203 (R50; R48: 0.398) |
| `views-check` | every hand-off view read back by the tool that consumes it | PASS (R48, R50) |
| `check-bridge-race` | two bridges in lockstep with the core reset on both sides of the launch edge, every mix of the flops that differ, and a sweep of the reset over a handshake; fault case `check-bridge-race-fault` | PASS (R50, CI) |
| `check-lags64` | the bench on a copy of the RTL with `LAGS` = 64, 200 blocks at N x R = 2 x `LAGS` without an overrun or a lost cycle | PASS (R50, CI) |

## Verification

The testbench (`tb/`) is written from the interface specification against an untimed reference model. Its twelve runs cover the sustained workload, each reset alone and together at the minimum length, register resets at every edge of a bank or code write, resets in test mode, alignment with bursts, the stop, realignment and overflow sweep over a block's closing samples, the bank window, the FIFO contract, result-port stalls, code and repetition limits, the registers, two random runs and a run of 200 blocks with `res_ready` held high. The resets run checks that a register access is performed exactly once whatever the edge of a core reset: a BANK_ADD and a CODE_DATA write that the core has performed when the reset falls, the same in test mode, a sweep of the reset over every edge of a handshake, and a register reset just after a core reset's release. The ready run checks one result per cycle across a change of slot after a stall. The bench also times the first acknowledge after every core reset against the interface specification's earliest edge; on a copy of the RTL whose bridge reset copy is one flop deep (`tests/cases/ack_delay_fault.patch`) it fails, as it must.

Two own benches go further (`make check-bridge-race`, `make check-lags64`, in CI and in `make signoff`). The first runs two bridges in lockstep with the core reset just before and just after the launch edge, runs on from every mix of the `clk_reg` flops that differ, and sweeps the reset over a handshake; its fault case (`make check-bridge-race-fault`, `tests/cases/bridge_race_fault.patch`, the launch reading the reset copy) fails as it must. The second builds the bench on a copy of the RTL with `LAGS` = 64 and runs 200 blocks at N x R = 2 x `LAGS` without an overrun or a lost cycle. On the RTL before the mends (705cde9) the new tests fail: accesses performed twice, a hung port and a repeated access in 10 of 16 launch mixes, 2 and 4 lost cycles at slot changes, and 4 overruns at `LAGS` = 64.

Coverage: 99.74% of lines and 99.44% of branches (CI on f81fa4e). The default arms of the two bridge state machines and of the slot states, whose codes cannot occur, are excluded with their reasons.

Mutants: 26 of 30 drawn mutants and 16 of 20 in control logic are caught (bars 26 and 14; CI on f81fa4e). Eight survive. The lost resets of `u_sequencer.readout_start` and `u_regs.u_sample_counter.event_seen` clear at the first `clk_core` edge of the minimum 200 ns reset, since their inputs are held at 0 by registers that the reset clears. `u_readout.line_full` bit 0 stuck shows only with an odd `LAGS`, and the block is built with 40. The lane input and address loads in idle cycles (`u_lane0.in_dump_i`, `u_lane2.access_addr`, `u_lane1.store_addr`) land before they are used, because lane operations are at least two cycles apart. `u_lane0.rd_grant` inverted for window writes matters only while the readout reads a slot, and a window operation reaches a lane only while RUN is clear and every slot is free. The lost reset of `u_bridge.u_reg_reset_copy.stage2` delays the clearing of the bridge's access record and request synchronizer by one `clk_core` edge at a register reset; no bench test shows it, and whether a legal input can was not settled.

RTL freeze: the RTL was frozen at commit 6eb147d. Commit fa4abd7 moves the lane's saturating add into a module of its own without a change of function (runs/r12_adder_channel.rst). Commits 984ed5f to 16ac3f4 change the register bridge, the register file's access port, the readout and the sequencer for three faults that the bench shows against the interface specification (run R50's record).

## Documents

- `doc/specification.rst`: the design, sizes and margins, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/integration.rst`: pin order, supplies and the IR figures, clocks and port timing, resets and test, electromigration, and the grade script
- `doc/design_review.rst`: review cases and the tests or runs that cover them
- `runs/runs.rst`: the run table and a record of each run
- `runs/signoff.csv`: the sign-off figures of run R48, written by `signoff run --record`
