# Hoodoo-CORR

`hoodoo_corr` is the range correlator of one receive channel of a code-modulated MIMO radar chip, on IHP SG13G2 at automotive grade. It correlates the receiver's complex samples (8-bit I and Q, one every two cycles of the 137.5 MHz core clock, 68.75 Msps) against the binary codes of four transmitters at every range lag, and adds the results over the code period and up to 16 repetitions in SRAM. The block is flat, one level, with nine SRAM macros: a 256x32 code memory and eight 256x32 two-port banks, a pair for each transmitter's accumulator lane. `LAGS` (range bins per transmitter) is 40. The chip carries four instances beside its stream switch.

<img src="doc/images/routed.png" alt="Routed block" width="480">

The picture is the routed block of run R48 (`make picture-routed`, `flow/image.tcl`): the correlator array in the north band, the bank block against the south edge with a lane in each channel, the 120 um channel between the bank columns, the readout fence (grey square) at its head, the code memory in the south-west corner and the data pins on the north edge.

## Status

**Release 2.2 is the signed-off release: commit e4f45e8 with run R48, SIGNOFF PASS, every own check passes, and sign-off power at typical on the sustained workload is 89.35 mW against the 100 mW target.** Its figures are in the tables below. Release 2.1 (commit 222fc5b, run R35) is superseded.

**Release 2.3 (setup margin and spare cells) is not signed off.** Main carries its changes: spare cells for a metal-only change, a readout fence that takes only the gates whose loads all lie in it, and a route-stage sizing margin of 0.12 ns (specification, sections Floorplan and Spare cells). Run R49 built commit e859031 from a clean clone and an empty build folder at eight threads (`make signoff SIGNOFF_ARGS=--record`, runs/r49_spare_cells_full_run.rst). It meets the release's setup target: sign-off setup at slow in func is +0.133 ns against +0.10 ns (R48: +0.030 ns), every mode and corner holds setup and hold (hold at fast +0.073 ns), and the first route session ends at +0.045 ns against R48's -0.390 ns. Sign-off power at typical on the sustained workload is 90.87 mW. The sign-off command gives SIGNOFF FAIL: 25 passed; failed: grid, ir, clocks and electrical; not applicable: frozen, rebuilt, levels, faults and record. The own checks pass but one: floorplan with the spare cells, trunk width (1,023 trunk nets) and spacing, clock report (skew 0.291 / 0.186 / 0.140 ns at slow / typical / fast, 9 ps under the bar at slow, its late end the readout line registers at 2.912 ns), scan shift through the chains with their spare flops, and four-state. The EM check fails because it cannot run: it reads the currents of the sign-off IR check, which stopped. The sign-off failures come from three faults of the spare cells and the tree:

- grid and ir: the supply pins of the 611 `dont_touch` spare gates and tie cells are on no net, since `global_connect` leaves `dont_touch` cells alone. Fixed on main: the spare cell script connects them before it sets `dont_touch`, and the placed-design gate now checks the supply pins of macros and `dont_touch` cells (it fails on R49's placement with 1,222 pins and passes on trial T50's). Not yet in a full run.
- electrical: the spare flop `spare_grid14_flop1` drives its scan chain's wire across lane 1's Q bank, 1.528 ns against the 1 ns slew limit at slow. The route stage's sizing found the larger flop 7.6 um from its place, against its 5 um limit, and put it back. A buffer at the flop's output, routed in the fill step's session on R49's routed database, brought every slew under its limit with setup and hold unchanged (trial T51). On main the route stage's own passes now buffer a driver whose larger size is put back, so the buffer is routed behind the trunk's spacing obstructions and gets the stage's antenna rounds; on R49's routed database this pass picks `spare_grid14_flop1` and buffers it (trial T52, without the route). Not yet in a full run. Open: a splice rule that keeps a spare from driving a long wire (review row SS-1).
- clocks: `u_lane1.store_sum_q[16]`, the only sink of an H-tree tap that stands across lane 1's Q bank from it, sees 154 ps at its clock pin at typical against 150 ps. A first rule that moved the sinks of small regions to other taps was reviewed before any run and withdrawn (review rows TS-1 to TS-3). On main a tap whose region center lies over a macro now stands at the middle of its sinks: on R49's placement 14 taps move, the register's tap stands beside it, and the global route gives registers 2.700 to 2.883 ns after the balance (R49: 2.772 to 2.967 ns), setup +0.20 ns and hold +0.15 ns (R49: +0.24 and +0.14 ns), with no overflow (trial T53). This change of clock structure needs its review and a full run.

For release 2.2, run R48 built commit 0722b84 from a clean clone and an empty build folder at eight threads (`make signoff SIGNOFF_ARGS=--record`, runs/r48_route_sizing_full_run.rst). The sign-off command gives SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults and record (the record check does not apply to the run that writes the figures). The own checks pass: floorplan, trunk width and layers (0 of 977 trunk nets off Metal4 and Metal5), trunk spacing (0 shapes of other nets within 0.42 um of the trunk), clock report (skew 0.209 / 0.180 / 0.156 ns at slow / typical / fast against the 0.30 ns bar), scan shift, four-state and EM (worst ratio 0.398). `signoff/pending` is empty. Commit 096e265 puts R48's figures in `runs/signoff.csv`; its flow files equal 0722b84's. In R48's clone, brought to 096e265, with R48's build folder, every flow stage was up to date, and the release run (`signoff run signoff/hoodoo_corr.toml --release -j 8`) gives SIGNOFF PASS: 30 passed, the record check 18 of 18; not applicable: frozen, rebuilt, levels and faults (the configuration lists no frozen item, rebuilt view or fault; the block is one level). The release commit e4f45e8 follows 096e265 and changes documents only: this README, the integration notes on R48's figures, the specification's grid sizing table, the run records and the routed picture. In R48's clone brought to e4f45e8, with R48's build folder, every flow stage was again up to date, and the release run gives the same verdict: SIGNOFF PASS, 30 passed, the record check 18 of 18. The commit after e4f45e8 changes this README and the R48 run record only, to name the release commit.

Release 2.2 carries the power recovery against release 2.1: clock gates for the registers that load on events (one gate per lag group, the group dump registers, the readout lines, the input FIFO, the sequencer's next code word and the bridge's read data), one clock tap per lane for its registers and banks, a move of lane cells back to their side of the core center after global placement, a leaf pass of the global-route clock balance, the move of registers that hang on nets of tree buffers to a leaf buffer below them at the tree stage, and a route repair that buffers a driver it cannot size further and tries the sizes between when a cell cannot grow in place. The function at the ports, the outline, the pin order, the modes, the 8 scan chains, the limits, the trunk rule and the skew bar are unchanged, and the testbench is the locked one of release 2.0. The power by unit and by clock tree level of R35 and R48 is in the specification (section Power).

The clock trunk is routed first, alone, on Metal4 and Metal5, in an openroad session of its own (`flow/trunk_route.tcl`), and copied into the route stage as FIXED wires, each segment with a patch of its own shape so that the detailed router reads it at the rule's width. The router keeps other nets only at the LEF's spacing from a FIXED wire, so each trunk wire, patch and Via4 landing gets an obstruction 0.21 um wider on every side for the block's route, which the last round of the stage removes (runs R34 and R35). Every later antenna round and sizing pass runs in a session of its own on the saved database (`flow/route_round.tcl`). Runs R28 to R31 record the steps to the trunk route.

The runs on the way: R40 (c48c0f9, the gating alone) failed slack, slew and the skew bar (0.350 ns); R44 (5572122, lane taps, leaf pass, route buffering) gave SIGNOFF PASS at 89.53 mW but a skew of 0.332 ns, set by a net that a leaf pass pad turned into a trunk net, which then detoured (runs/r44_lane_taps_full_run.rst); R47 (e818467, registers moved off the tree nets) brought the routed skew to 0.209 ns but ended the route stage at -0.351 ns, since a cell that the sizing grew was put back, and its finish stage stopped on a cell put back without its orientation (runs/r47_tree_registers_full_run.rst). R48 fixes both in the route repair.

CI (`bash .ci/run`) passes on commit 222ace3 (the spare supply connection and its check on top of R49's flow) in a fresh clone with an empty HOME and an empty build folder, in 27 min 25 s beside run R49's last own checks and a sign-off trial at eight threads (global placement alone took 9 min 58 s, against 6 min 55 s in R49). The placed-design gate passes there with every supply pin of the spare cells connected. CI on release 2.2's commit 096e265 took 17 min 50 s in CI's own run. CI runs the grade script and its fault case, the lock, design, bench, coverage (99.74% of lines, 99.71% of branches) and mutant checks (27 of 30, 15 of 20 in control logic), the flow through placement, the placed-design gate, the floorplan check with the spare cells and its two fault cases, and the early sign-off run on the placed database.

Run R49 (release 2.3's changes, not signed off) against release 2.2, from sign-off:

| Figure | R48 (release 2.2, 0722b84) | R49 (e859031) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 | SIGNOFF FAIL, 25 passed; grid, ir, clocks, electrical failed |
| Setup func, slow / typical / fast | +0.030 / +1.875 / +1.909 ns | +0.133 / +1.846 / +1.956 ns |
| Setup shift | +0.867 / +3.387 / +4.797 ns | +1.247 / +3.614 / +4.935 ns |
| Hold func, slow / typical / fast | +0.235 / +0.152 / +0.068 ns | +0.181 / +0.165 / +0.073 ns |
| Hold shift | +0.235 / +0.152 / +0.068 ns | +0.249 / +0.165 / +0.073 ns |
| Setup after the first route session, slow (route stage) | -0.390 ns | +0.045 ns |
| Power at typical, sustained workload | 89.35 mW (clock network 32.58 mW) | 90.87 mW (clock network 33.78 mW) |
| Skew among clk_core registers, slow / typical / fast (clock report) | 0.209 / 0.180 / 0.156 ns | 0.291 / 0.186 / 0.140 ns |
| Cells: logic (sign-off count), spare, placed | 45,282, none, 67,442 | 45,282, 517 with 188 tie cells, 67,577 |
| Router markers, DRC, LVS | 0, 0, clean | 0, 0, clean |
| Coverage, mutants | 99.74% / 99.71%, 27 of 30 and 15 of 20 | the same |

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

Release 2.2 has no open check. These are open:

- Release 2.3 is not signed off. Run R49's three faults have fixes on main, none yet in a full run (see Status): the supply connection of the spare cells with its check in the placed-design gate (grid and ir), the route stage's buffer for a driver whose larger size is put back (electrical), and taps at the middle of their sinks where the region center lies over a macro (clocks; judged at the global route in trial T53, its review still to come). A splice rule that keeps a spare flop from driving a long wire is open (review SS-1).
- Release 2.2's own margin: setup at slow in func is +0.030 ns there, resting on the route stage's sizing passes (lane 0's window enable, -0.390 ns after R48's first route session). Run R49 removes the cause (+0.045 ns after its first route session, +0.133 ns at sign-off).
- A lane's read grant gate stays in the readout fence, since all its loads are there, so three or four of its input nets per lane cross the bank rows (review RF-2). The floorplan check's fault case takes away a unit cluster only (review SP-9).
- The south half of the H-tree is still the regular grid (review CR-1), and a lane tree of lane 1 or 3 may go round its bank column (review LT-2). The moved lane cells are counted only before legalization (review LT-7). The leaf pass pads with a nominal buffer delay that reads longer at slow (review LB-3), and the SRAM clock pins arrive earlier after the tree stage for a cause not checked (review TR-8).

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

It runs `make ci`: the grade script and its fault case (`make grade-fault`), `signoff run signoff/hoodoo_corr.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the placed-design gate (`flow/check_placed.tcl`, which also checks the supply pins of macros and `dont_touch` cells), the floorplan, scan and spare cell check (`scripts/check_floorplan.tcl`) with its two fault cases, and `signoff run --early` on the placed database.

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
| `check-floorplan` | outline, utilization, macros, keep-outs, pins, supply layer, routing layers, scan flops and chains (even in their working flops), the chain order at the clock change and behind each synchronizer's first stage, and the spare cells (mix, ties, clocks, one cluster per unit, spread); its fault cases are a damaged floorplan and the placed block without lane 2's cluster | PASS, 47 clusters, 517 spare cells, every row point within 223.6 um (R49) |
| `check-scan` | a PRBS and an alternating pattern through every chain of the routed netlist in Icarus | PASS (R49, chains of 1009 to 1041 flops with the spares) |
| `check-xprop` | four-state RTL simulation through both resets and traffic | PASS (R49) |
| `check-trunk` | every trunk net's wires on Metal4 and Metal5 at the rule width | PASS, 0 of 1,023 trunk nets (R49) |
| `check-trunk-spacing` | no Metal4 or Metal5 shape of another net (wire, via landing, patch, pin, macro pin, obstruction, grid) within the rule's 0.42 um of a trunk wire, via landing or patch, the trunk's own pin access within 3 um of its cells left out | PASS, 0 places (R49; R32's database: 19) |
| `clock-report` | insertion delay, clock transition (0.4 ns) and clk_core register skew (0.30 ns) per corner | PASS, 0.291 / 0.186 / 0.140 ns (R49; R48: 0.209 / 0.180 / 0.156 ns) |
| `check-em` | grid currents of the sign-off IR check against the technology LEF's DC limits | PASS, worst ratio 0.398 (R48); R49: FAIL, not run, since the sign-off IR check stopped on the spare cells' open supply pins |
| `views-check` | every hand-off view read back by the tool that consumes it | PASS (R48) |

## Verification

The testbench (`tb/`) is written from the interface specification against an untimed reference model. Its eleven runs cover the sustained workload, each reset alone and together at the minimum length, register resets at every edge of a bank or code write, resets in test mode, alignment with bursts, the stop, realignment and overflow sweep over a block's closing samples, the bank window, the FIFO contract, result-port stalls, code and repetition limits, the registers and two random runs. The bench also times the first acknowledge after every core reset against the interface specification's earliest edge; on a copy of the RTL whose bridge reset copy is one flop deep (`tests/cases/ack_delay_fault.patch`) it fails, as it must. All runs pass in RTL simulation and in gate simulation of the synthesized and final netlists (R48, and R49 with the spare cells).

Coverage: 99.74% of lines and 99.71% of branches. The default of two state machines whose codes are all named is excluded with its reason.

Mutants: 27 of 30 drawn mutants and 15 of 20 in control logic are caught (bars 26 and 14). Eight survive, and no legal input shows them. The lost resets of `u_sequencer.readout_start` and `u_regs.u_sample_counter.event_seen` clear at the first `clk_core` edge of the minimum 200 ns reset, since their inputs are held at 0 by registers that the reset clears. `u_readout.line_full` bit 0 stuck shows only with an odd `LAGS`, and the block is built with 40. The lane input and address loads in idle cycles (`u_lane0.in_dump_i`, `u_lane2.access_addr`, `u_lane2.access_dump_i`, `u_lane1.store_addr`) land before they are used, because lane operations are at least two cycles apart. `u_lane0.rd_grant` inverted for window writes matters only while the readout reads a slot, and a window operation reaches a lane only while RUN is clear and every slot is free.

RTL freeze: the RTL was frozen at commit 6eb147d. Commit fa4abd7 moves the lane's saturating add into a module of its own without a change of function (runs/r12_adder_channel.rst).

## Documents

- `doc/specification.rst`: the design, sizes and margins, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/integration.rst`: pin order, supplies and the IR figures, clocks and port timing, resets and test, electromigration, and the grade script
- `doc/design_review.rst`: review cases and the tests or runs that cover them
- `runs/runs.rst`: the run table and a record of each run
- `runs/signoff.csv`: the sign-off figures of run R48, written by `signoff run --record`
