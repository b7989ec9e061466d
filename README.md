# Hoodoo-CORR

`hoodoo_corr` is the range correlator of one receive channel of a code-modulated MIMO radar chip, on IHP SG13G2 at automotive grade. It correlates the receiver's complex samples (8-bit I and Q, one every two cycles of the 137.5 MHz core clock, 68.75 Msps) against the binary codes of four transmitters at every range lag, and adds the results over the code period and up to 16 repetitions in SRAM. The block is flat, one level, with nine SRAM macros: a 256x32 code memory and eight 256x32 two-port banks, a pair for each transmitter's accumulator lane. `LAGS` (range bins per transmitter) is 40. The chip carries four instances beside its stream switch.

<img src="doc/images/routed.png" alt="Routed block" width="480">

The picture is the routed block of run R51 (`make picture-routed`, `flow/image.tcl`): the correlator array in the north band, the bank block against the south edge with a lane in each channel, the 120 um channel between the bank columns, the readout fence (grey square) at its head, the code memory in the south-west corner and the data pins on the north edge.

## Status

**Main is signed off: commit 4adbd64 with run R51 gives SIGNOFF PASS, every own check passes, and sign-off power at typical on the sustained workload is 95.87 mW against the 100 mW target.** Its figures are in the tables below. Release 2.2 (e4f45e8, run R48) is the previous signed-off release.

Main mends three faults of release 2.2's RTL against the interface specification. Each is shown by a test of the project's bench that fails on the RTL of release 2.2 and passes on main:

- A register access that the core had performed when a core reset fell was performed again after the reset, so a BANK_ADD or a CODE_DATA write reached two words. The core now keeps a record of the last access performed, written at the edge at which the access takes effect, and a request raised again after the reset with the same access number is acknowledged without being performed. A register reset clears the record and the core's request synchronizer together (interface specification, Resets).
- The `clk_reg` copy of the core reset and the acknowledge synchronizer that it reset were read as data by many flops, so a core reset at a launch edge could split the launch (a hung port, or the previous access performed again). The copy now passes a second synchronizer before any decision reads it, a second acknowledge synchronizer reset by the copy feeds only `reg_ack`, and a request raised again after a withdraw reloads the access from the pins.
- The readout lost 1 to 4 result cycles at each change of slot and overran at N x R = 2 x `LAGS` with `LAGS` = 64. It now starts the next finished slot as soon as it has issued the last read of the current one.

Release 2.3's changes (spare cells, the readout fence rule, the route sizing margin, the spare supply connection, the route-stage buffer for a put-back driver, and taps on their middle register where the region center lies in a keep-out) are in the same layout.

Run R51 built commit 4adbd64 from a clean clone and an empty build folder at eight threads (`make gds`, then `make signoff SIGNOFF_ARGS=--record`; runs/r51_eco_stage_full_run.rst). Its clone was made at commit eac601c and brought to 4adbd64 while its route stage ran; the two commits differ only in the ECO stage, and the stage keys of synthesis to route are the same at both. Its databases from synthesis to the route stage are byte for byte those of run R50, the layout of the same RTL, which failed sign-off on slack alone. The new ECO stage (`flow/eco.tcl`) then mends R50's two faults on the routed block: the removal of `rst_reg_n` in shift mode into the bridge's `clk_core` record and request synchronizer (R50: -1.681 ns at slow), which it repairs with hold buffers and delay cells at the reset pins, and one lag path at slow in func that the route stage's last sizing pass left unextracted (R50: -0.045 ns). Setup at slow in func is now +0.126 ns, above release 2.3's +0.10 ns target, and removal in shift holds by 0.055 ns at fast. The ECO stage took 19 min 25 s, after 97 min 24 s of route stage. A trial of the ECO stage on a copy of R50's build folder (T51b) wrote the same database, byte for byte, and its sign-off gave the same figures. The sign-off command gives SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults and record (the record check does not apply to the run that writes the figures). `runs/signoff.csv` holds R51's figures. The own checks pass: floorplan, trunk, trunk spacing, clock report, scan shift, four-state, EM, `check-bridge-race` and `check-lags64`. `signoff/pending` is empty. Commit 66b5dc0 puts R51's figures in `runs/signoff.csv` and changes documents only. In R51's clone brought to 66b5dc0, with R51's build folder, every flow stage was up to date, and the release run (`signoff run signoff/hoodoo_corr.toml --release -j 8`) gives SIGNOFF PASS: 30 passed, the record check 18 of 18; not applicable: frozen, rebuilt, levels and faults (the configuration lists no frozen item, rebuilt view or fault; the block is one level).

CI (`bash .ci/run`) passes on commit 4adbd64 in a fresh clone with an empty HOME and an empty build folder, in 19 min 15 s, beside run R51's route stage and trial T51b's sign-off at eight threads each. CI runs the grade script and its fault case, the lock, design, bench, coverage and mutant checks, `check-bridge-race` with its fault case and `check-lags64`, the flow through placement, the placed-design gate, the floorplan check with the spare cells and its two fault cases, and the early sign-off run on the placed database.

Run R51 against run R50 (the same layout before the ECO stage) and release 2.2, from sign-off and the own checks:

| Figure | R48 (release 2.2, 0722b84) | R50 (f81fa4e) | R51 (4adbd64) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 29 | SIGNOFF FAIL, 28 passed; slack failed | SIGNOFF PASS, 29 |
| Setup func, slow / typical / fast | +0.030 / +1.875 / +1.909 ns | -0.045 / +1.666 / +1.837 ns | +0.126 / +1.679 / +1.837 ns |
| Setup shift | +0.867 / +3.387 / +4.797 ns | +1.636 / +3.804 / +5.009 ns | +1.636 / +3.804 / +5.009 ns |
| Hold func, slow / typical / fast | +0.235 / +0.152 / +0.068 ns | +0.245 / +0.151 / +0.072 ns | +0.245 / +0.151 / +0.072 ns |
| Hold and removal, shift | +0.235 / +0.152 / +0.068 ns | -1.681 / -1.101 / -0.771 ns | +0.245 / +0.142 / +0.055 ns |
| Power at typical, sustained workload | 89.35 mW (clock network 32.58 mW) | 95.87 mW (clock network 36.93 mW) | 95.87 mW (clock network 36.93 mW) |
| Skew among clk_core registers, slow / typical / fast (clock report) | 0.209 / 0.180 / 0.156 ns | 0.288 / 0.241 / 0.204 ns | 0.288 / 0.241 / 0.204 ns |
| Cells: logic (sign-off count), placed | 45,282, 67,442 | 44,971, 69,523 | 44,971, 69,532 |
| Router markers, DRC, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Static IR drop, worst | 0.23% | 0.23% (2.75 mV) | 0.23% (2.75 mV) |
| Coverage, mutants | 99.74% / 99.71%, 27 of 30 and 15 of 20 | 99.74% / 99.44%, 26 of 30 and 16 of 20 | 99.74% / 99.44%, 26 of 30 and 16 of 20 |

The table below gives run R51's figures against every target.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput | 68.75 Msps | 68.771 Msps (`FIGURE msps`, workload run) | R51, 4adbd64 |
| Setup, func | 7.2727 ns period, 0.22 ns uncertainty, 1.113 late cell derate | +0.126 / +1.679 / +1.837 ns at slow / typical / fast | R51, 4adbd64 |
| Setup, shift | as above | +1.636 / +3.804 / +5.009 ns | R51, 4adbd64 |
| Hold, func and shift | 0.05 ns uncertainty | func +0.245 / +0.151 / +0.072 ns, shift (with reset removal) +0.245 / +0.142 / +0.055 ns at slow / typical / fast | R51, 4adbd64 |
| Cells | about 30,000 planned | 44,971 logic cells by the sign-off count, 95,689 in the synthesized netlist with buffers and ties, 69,532 placed with 539 spare cells (planned size corrected, see R01) | R51, 4adbd64 |
| Outline | about 1.6:1, long edge north; die at most 3,743,700 um2 | 2439.36 x 1534.68 um (3,743,637 um2), fixed in the flow; sign-off goals PASS | R51, 4adbd64 |
| Pins | data north in the shared order, register port west | floorplan check PASS; pin table in the integration notes, unchanged since R14 | R51, 4adbd64 |
| Scan | 8 chains, full scan, clock gates | 8 chains of 1,008 to 1,041 flops with the spare flops, clk_reg flops first behind one lockup latch; scan shift simulation PASS on the routed netlist | R51, 4adbd64 |
| Clock skew (`clock-report`) | 0.30 ns among the clk_core registers at every corner | PASS: 0.288 / 0.241 / 0.204 ns at slow / typical / fast | R51, 4adbd64 |
| Clock insertion | recorded | clk_core registers 2.890 to 3.178 ns (mean 3.054) at slow, 1.866 to 2.107 ns at typical, 1.306 to 1.511 ns at fast; clk_reg 0.712 to 0.737 ns at slow | R51, 4adbd64 |
| Clock transition | 0.4 ns at every corner; 150 ps at the clock pins at typical | 0.238 / 0.165 / 0.157 ns worst at slow / typical / fast (clock report); clock pins 72 ps worst at typical; sign-off clocks PASS | R51, 4adbd64 |
| Trunk rule on Metal4/Metal5 | 0.40 um width, 0.42 um spacing, no exception | `check-trunk` PASS: 0 of 2,352 trunk nets with wires off Metal4 and Metal5 beyond the 3 um pin access, all at 0.40 um or wider; `check-trunk-spacing` PASS: 0 shapes of other nets within 0.42 um of a trunk wire, via landing or patch | R51, 4adbd64 |
| Global routing | no overflow | 0 overflows, without `-allow_congestion` | R51, 4adbd64 |
| Routing, DRC, LVS | clean | 0 router markers, sign-off routing PASS, DRC 0 (density not checked by the deck), LVS clean | R51, 4adbd64 |
| Antennas | none over the ratio | none (sign-off antenna PASS) | R51, 4adbd64 |
| Slew, capacitance, fanout | 1 ns, Liberty capacitance, fanout 8 | met (sign-off electrical PASS) | R51, 4adbd64 |
| Power | at most 100 mW at typical on the sustained workload | 95.87 mW (sign-off power, typical, sustained workload): clock network 36.93, sequential 35.17, combinational 18.47, SRAMs 5.29 mW | R51, 4adbd64 |
| Static IR drop | 3% per rail, fed at the chip strap crossings | 0.23% worst (2.75 mV, VDD); VSS 0.21% (2.55 mV) | R51, 4adbd64 |
| Electromigration | DC limits of the technology LEF | `check-em` PASS, worst ratio 0.203 | R51, 4adbd64 |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.44% of branches | R51, 4adbd64 |
| Mutants | sign-off bars (26 of 30, 14 of 20) | 26 of 30 and 16 of 20 in control logic caught | R51, 4adbd64 |
| Hand-off views | built and read back | `make views` and `make views-check` PASS on the R51 database (69,541 netlist instances, 223 ports, die-sized GDS and LEF); `make views-check-fault` fails as it must on a cut Liberty and a missing pin; port timing of run R51 within every budget (`make port-figures`, integration notes) | R51, 4adbd64 |

Every figure in the table comes from run R51's sign-off and own checks, at commit 4adbd64. The block is one level, so flat timing across a hierarchy does not apply.

## Open items

Main has no open check. These items of the design review and the flow stay open:

- The flow's own constraints (`constraints/flow.sdc`) still time `rst_reg_n` into `clk_core` at the functional periods. Only the ECO stage's sessions bound that path to five core periods, so the route stage reads the removal in shift as a hold miss that it cannot mend and runs all three of its sizing passes (route stage of 106 min in run R50 and 97 min in R51). Moving the bound into the flow's constraints changes the inputs of every stage and needs a new full run.
- A spare flop's splice rule with a bound and a keep-out test is open (review SS-1). A lane's read grant gate stays in the readout fence, since all its loads are there, so three or four of its input nets per lane cross the bank rows (review RF-2). The floorplan check's fault case takes away a unit cluster only (review SP-9).
- A tap whose region center lies in a keep-out stands on its middle register, but the tree stage's detailed placement can still take it across a bank where the strip is full (R51: `clk_core_heseswn`, 193 um; review TP-1), and a moved tap's trunk from its parent can cross a bank row (review TP-2).
- The south half of the H-tree is still the regular grid (review CR-1), and a lane tree of lane 1 or 3 may go round its bank column (review LT-2). The moved lane cells are counted only before legalization (review LT-7). The leaf pass pads with a nominal buffer delay that reads longer at slow (review LB-3), and the SRAM clock pins arrive earlier after the tree stage for a cause not checked (review TR-8). In runs R50 and R51 the global-route balance's leaf pass added 1,233 delay cells after its first pass made a leaf late; the cause was not looked into.
- The signoff crossing check does not judge reset-domain crossings, so the bridge's use of the core reset copy is covered by the bench and `make check-bridge-race`, not by sign-off. A core reset whose assertion falls within the setup and hold window of the `clk_core` edge that commits an access can still leave the access record and the written word in disagreement; this window is inherent to an asynchronously asserted reset and is not tested.

Known weaknesses:

- The route repair, in the route stage and in the ECO stage, sizes cells, buffers for hold and puts a buffer at the output of a driver over its slew or capacitance limit that has no larger size. A driver whose larger size would move more than 5 um is put back and stays over its limit (R49). It cannot split a load or buffer for setup; such a buffer would have to be decided without parasitics on the new nets, which made the block worse in runs R15 and R25.
- The ECO stage's hold buffers and removal pads are decided without parasitics on their short new nets, so a pin can read under its margin once routed (in R51 the record's removal fell to +0.011 ns after the first pass); the next pass extracts again and pads once more, and the last pass is followed by an extraction only.
- The flow's corners are slow and fast; typical is judged by sign-off only.
- The detailed router behaves differently in its second and later runs of one session: after a trunk route it ran 23 times slower, and with FIXED wires in the block it left nets unrouted after the antenna repair (runs R28 and R29). It also reads a saved wire at its layer's default width, whatever rule the wire has (run R31). The causes inside the router were not looked into further; the route and ECO stages work around them with sessions of their own and the width patches.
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
| `make grade` | graded Liberty copies, the grade SDC block and the trunk rule in build/grade | R51 |
| `make synth`, `make floorplan`, `make place` | the flow stages in build/flow, with the spare cells of `flow/spare_cells.tcl` after global placement; a stage runs again only when its inputs' content changes | R51 |
| `make cts`, `make global_route` | clock tree with the lane taps and the register move of `flow/tree_registers.tcl`, then global route with the balance, its leaf pass and the repair of `flow/grt_repair.tcl` | R51 |
| `make route` | detailed route: the trunk routed first (`flow/trunk_route.tcl`), the block routed around it behind spacing obstructions, then antenna rounds, sizing and buffering passes and the removal of the obstructions, each in a session of its own (`flow/route_round.tcl`) | R51 |
| `make eco` | the ECO stage on a copy of the routed block (`flow/eco.tcl`): up to three passes of extraction, sizing, hold buffers and removal pads at the reset pins, each routed beside the trunk's spacing obstructions and followed by antenna rounds, then a last extraction; each round in a session of its own | R51 |
| `make gds` | fill on the ECO's block (`flow/fill_cells.tcl`), final reports and GDS | R51 |
| `make signoff` | GDS, then `signoff run signoff/hoodoo_corr.toml` and every own check (`scripts/signoff.sh`) | R51 (SIGNOFF PASS) |
| `make views`, `make views-check` | the hand-off views and their read-back | R51 |
| `make port-figures` | the port timing figures of the integration notes, one mode and corner a session, from the routed block and the views | R51 |
| `make picture-routed` | the routed picture | R51 |
| `make power-breakdown` | sign-off power by unit and by clock tree level (`scripts/power_breakdown.py`), in build/power | R51 |
| `make worst-endpoints` | the 20 worst clk_core register endpoints at slow at the global route and after the first route session (`scripts/worst_endpoints.tcl`), in build/endpoints | R51 |
| `make ci` | the CI sequence | CI on main |

The flow runs at eight threads (`NUM_CORES`); the thread count is part of each stage's inputs. `build/` may be a link to a cache folder. The flow has no other options: release 1.1's route stage and the route stage without its sizing passes were removed, since no run of this flow used them (an earlier release is rebuilt from its own commit, as run R33 showed). The ECO stage is part of every build.

## Own checks

Each is seen to fail on a damaged input by its `-fault` target, and the grade script by `make grade-fault`.

| Target | What it checks | Last result |
|---|---|---|
| `check-floorplan` | outline, utilization, macros, keep-outs, pins, supply layer, routing layers, scan flops and chains (even in their working flops), the chain order at the clock change and behind each synchronizer's first stage, and the spare cells (mix, ties, clocks, one cluster per unit, spread); its fault cases are a damaged floorplan and the placed block without lane 2's cluster | PASS, 49 clusters, 539 spare cells, every row point within 226.2 um (R51) |
| `check-scan` | a PRBS and an alternating pattern through every chain of the routed netlist in Icarus | PASS (R51, chains of 1008 to 1041 flops with the spares) |
| `check-xprop` | four-state RTL simulation through both resets and traffic | PASS (R51) |
| `check-trunk` | every trunk net's wires on Metal4 and Metal5 at the rule width | PASS, 0 of 2,352 trunk nets (R51) |
| `check-trunk-spacing` | no Metal4 or Metal5 shape of another net (wire, via landing, patch, pin, macro pin, obstruction, grid) within the rule's 0.42 um of a trunk wire, via landing or patch, the trunk's own pin access within 3 um of its cells left out | PASS, 0 places (R51; R32's database: 19) |
| `clock-report` | insertion delay, clock transition (0.4 ns) and clk_core register skew (0.30 ns) per corner | PASS, 0.288 / 0.241 / 0.204 ns (R51; R48: 0.209 / 0.180 / 0.156 ns) |
| `check-em` | grid currents of the sign-off IR check against the technology LEF's DC limits | PASS, worst ratio 0.203 (R51; R48: 0.398) |
| `views-check` | every hand-off view read back by the tool that consumes it | PASS (R51) |
| `check-bridge-race` | two bridges in lockstep with the core reset on both sides of the launch edge, every mix of the flops that differ, and a sweep of the reset over a handshake; fault case `check-bridge-race-fault` | PASS (R51, CI) |
| `check-lags64` | the bench on a copy of the RTL with `LAGS` = 64, 200 blocks at N x R = 2 x `LAGS` without an overrun or a lost cycle | PASS (R51, CI) |

## Verification

The testbench (`tb/`) is written from the interface specification against an untimed reference model. Its twelve runs cover the sustained workload, each reset alone and together at the minimum length, register resets at every edge of a bank or code write, resets in test mode, alignment with bursts, the stop, realignment and overflow sweep over a block's closing samples, the bank window, the FIFO contract, result-port stalls, code and repetition limits, the registers, two random runs and a run of 200 blocks with `res_ready` held high. The resets run checks that a register access is performed exactly once whatever the edge of a core reset: a BANK_ADD and a CODE_DATA write that the core has performed when the reset falls, the same in test mode, a sweep of the reset over every edge of a handshake, and a register reset just after a core reset's release. The ready run checks one result per cycle across a change of slot after a stall. The bench also times the first acknowledge after every core reset against the interface specification's earliest edge; on a copy of the RTL whose bridge reset copy is one flop deep (`tests/cases/ack_delay_fault.patch`) it fails, as it must.

Two own benches go further (`make check-bridge-race`, `make check-lags64`, in CI and in `make signoff`). The first runs two bridges in lockstep with the core reset just before and just after the launch edge, runs on from every mix of the `clk_reg` flops that differ, and sweeps the reset over a handshake; its fault case (`make check-bridge-race-fault`, `tests/cases/bridge_race_fault.patch`, the launch reading the reset copy) fails as it must. The second builds the bench on a copy of the RTL with `LAGS` = 64 and runs 200 blocks at N x R = 2 x `LAGS` without an overrun or a lost cycle. On the RTL before the mends (705cde9) the new tests fail: accesses performed twice, a hung port and a repeated access in 10 of 16 launch mixes, 2 and 4 lost cycles at slot changes, and 4 overruns at `LAGS` = 64.

Coverage: 99.74% of lines and 99.44% of branches (R51 and CI on 4adbd64). The default arms of the two bridge state machines and of the slot states, whose codes cannot occur, are excluded with their reasons.

Mutants: 26 of 30 drawn mutants and 16 of 20 in control logic are caught (bars 26 and 14; R51 and CI on 4adbd64). Eight survive. The lost resets of `u_sequencer.readout_start` and `u_regs.u_sample_counter.event_seen` clear at the first `clk_core` edge of the minimum 200 ns reset, since their inputs are held at 0 by registers that the reset clears. `u_readout.line_full` bit 0 stuck shows only with an odd `LAGS`, and the block is built with 40. The lane input and address loads in idle cycles (`u_lane0.in_dump_i`, `u_lane2.access_addr`, `u_lane1.store_addr`) land before they are used, because lane operations are at least two cycles apart. `u_lane0.rd_grant` inverted for window writes matters only while the readout reads a slot, and a window operation reaches a lane only while RUN is clear and every slot is free. The lost reset of `u_bridge.u_reg_reset_copy.stage2` delays the clearing of the bridge's access record and request synchronizer by one `clk_core` edge at a register reset; no bench test shows it, and whether a legal input can was not settled.

RTL freeze: the RTL was frozen at commit 6eb147d. Commit fa4abd7 moves the lane's saturating add into a module of its own without a change of function (runs/r12_adder_channel.rst). Commits 984ed5f to 16ac3f4 change the register bridge, the register file's access port, the readout and the sequencer for three faults that the bench shows against the interface specification (run R50's record).

## Documents

- `doc/specification.rst`: the design, sizes and margins, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/integration.rst`: pin order, supplies and the IR figures, clocks and port timing, resets and test, electromigration, and the grade script
- `doc/design_review.rst`: review cases and the tests or runs that cover them
- `runs/runs.rst`: the run table and a record of each run
- `runs/signoff.csv`: the sign-off figures of run R51, written by `signoff run --record`
