# Hoodoo-CORR

`hoodoo_corr` is the range correlator of one receive channel of a code-modulated MIMO radar chip, on IHP SG13G2 at automotive grade. It correlates the receiver's complex samples (8-bit I and Q, one every two cycles of the 137.5 MHz core clock, 68.75 Msps) against the binary codes of four transmitters at every range lag, and adds the results over the code period and up to 16 repetitions in SRAM. The block is flat, one level, with nine SRAM macros: a 256x32 code memory and eight 256x32 two-port banks, a pair for each transmitter's accumulator lane. `LAGS` (range bins per transmitter) is 40. The chip carries four instances beside its stream switch.

<img src="doc/images/routed.png" alt="Routed block" width="480">

The picture is the routed block of run R27 (`flow/image.tcl`): the correlator array in the north band, the bank block against the south edge with a lane in each channel, the 120 um channel between the bank columns, the readout fence (grey square) at its head, the code memory in the south-west corner and the data pins on the north edge.

## Status

**SIGNOFF PASS; the own trunk check fails.** Run R27 built commit c23f673 from a clean clone and an empty build folder at eight threads (`make signoff SIGNOFF_ARGS=--record`); its sign-off ran again at 34e9847, which only takes the slack row off `signoff/pending`, with every flow stage up to date (runs/r27_clean_build.rst). The sign-off command gives SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults and record (the record check does not apply to the run that writes the figures, `--record`). The release run (`signoff run signoff/hoodoo_corr.toml --release` in the same checkout at 183aa8d, which adds the figures that R27 recorded in `runs/signoff.csv`) gives SIGNOFF PASS: 30 passed, the record check 18 of 18; `make views` and `make views-check` pass on the same database. The route stage ends with the repair on the routed wires (`flow/route_eco.tcl`, on by default): it sized five cells on the extracted wires, routed their 15 nets again and took setup at slow from -0.251 to +0.009 ns. Of the own checks, the trunk check fails (332 of 1,912 trunk nets, up to 36.15 um beyond pin access); the clock report with its 0.30 ns skew bar, the floorplan, scan shift, four-state and EM checks pass. The trunk item, with its best figure and cause, is listed under Open items. CI (`bash .ci/run`) passed on 17bf815 (local run with an empty HOME, about 20 minutes beside other runs); the commit after it changes only this file.

The flow can route the clock trunk first, in a session of its own, on Metal4 and Metal5 (`flow/trunk_route.tcl`, `make route TRUNK_ROUTE=1`). It is off by default, so the default flow of the head is R27's: the route stage's input key at the head equals R27's. It has not yet given a passing trunk check on a finished block: run R28 was stopped in the block's route, run R29 (trunk wires FIXED) stopped at the end of the route stage with unrouted clock nets, and run R30 (5d24a22, trunk wires ROUTED) built the block to GDS with 290 of 1,912 trunk nets failing, because the block's route routed the trunk again, and with 343 opens at sign-off LVS, where it left pieces of copied trunk wires unjoined (runs/r28_trunk_first.rst, runs/r29_trunk_session.rst, runs/r30_trunk_routed.rst). On a scratch route of R27's global route, with the trunk routed first and FIXED, the trunk check passes with 0 of 1,912 nets failing. R27 (flow of c23f673) stays the closing database, and the trunk row stays in `signoff/pending`.

Release 1.1 is commit 183aa8d with run R27 (flow files of c23f673). The commits after it change documents and run records, add `make port-figures` (e0024fc) and the trunk route, which is off by default; the default flow's files and settings are R27's, and the route stage's input key was checked equal to R27's. Release 1.0 (commit beb7cb8, run R14, SIGNOFF OPEN with slack open) is superseded.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput | 68.75 Msps | 68.754 Msps (`FIGURE msps`, workload run) | R27, c23f673 |
| Setup, func | 7.2727 ns period, 0.22 ns uncertainty, 1.113 late cell derate | +0.009 / +1.801 / +1.935 ns at slow / typical / fast | R27, c23f673 |
| Setup, shift | as above | +1.391 / +3.699 / +4.991 ns | R27, c23f673 |
| Hold, func and shift | 0.05 ns uncertainty | +0.115 / +0.068 / +0.013 ns at slow / typical / fast in both modes | R27, c23f673 |
| Cells | about 30,000 planned | 45,532 logic cells by the sign-off count, 96,754 in the synthesized netlist with buffers and ties, 69,379 placed (planned size corrected, see R01) | R27, c23f673 |
| Outline | about 1.6:1, long edge north; die at most 3,743,700 um2 | 2439.36 x 1534.68 um (3,743,637 um2), fixed in the flow; sign-off goals PASS | R27, c23f673 |
| Pins | data north in the shared order, register port west | floorplan check PASS; pin table in the integration notes | R27, c23f673 |
| Scan | 8 chains, full scan, clock gates | 8 chains, clk_reg flops first behind one lockup latch; scan shift simulation PASS on the routed netlist | R27, c23f673 |
| Clock skew (`clock-report`) | 0.30 ns among the clk_core registers at every corner | PASS: 0.263 / 0.197 / 0.156 ns at slow / typical / fast | R27, c23f673 |
| Clock insertion | recorded | clk_core registers 2.525 to 2.788 ns (mean 2.633) at slow, 1.626 to 1.822 ns at typical, 1.129 to 1.284 ns at fast; clk_reg 0.714 to 0.740 ns at slow | R27, c23f673 |
| Clock transition | 0.4 ns at every corner; 150 ps at the clock pins at typical | 0.341 / 0.225 / 0.150 ns worst at slow / typical / fast; clock pins 141 ps worst at typical; sign-off clocks PASS | R27, c23f673 |
| Trunk rule on Metal4/Metal5 | 0.40 um width, 0.42 um spacing, no exception | `check-trunk` FAIL: 332 of 1,912 trunk nets have Metal2 or Metal3 pieces beyond the 3 um pin access, up to 36.15 um | R27, c23f673 |
| Global routing | no overflow | 0 overflows, without `-allow_congestion` | R27, c23f673 |
| Routing, DRC, LVS | clean | 0 router markers, sign-off routing PASS, DRC 0 (density not checked by the deck), LVS clean | R27, c23f673 |
| Antennas | none over the ratio | none (sign-off antenna PASS) | R27, c23f673 |
| Slew, capacitance, fanout | 1 ns, Liberty capacitance, fanout 8 | met (sign-off electrical PASS) | R27, c23f673 |
| Power | about 100 mW at typical | 118.7 mW (sign-off power, typical, sustained workload; 56.2 mW of it in the clock) | R27, c23f673 |
| Static IR drop | 3% per rail, fed at the chip strap crossings | 0.45% worst (5.42 mV) | R27, c23f673 |
| Electromigration | DC limits of the technology LEF | `check-em` PASS, worst ratio 0.381 | R27, c23f673 |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.71% of branches | R27, c23f673 |
| Mutants | sign-off bars (26 of 30, 14 of 20) | 27 of 30 and 15 of 20 in control logic caught | R27, c23f673 |
| Hand-off views | built and read back | `make views` and `make views-check` PASS on the R27 database (69,388 instances, 223 ports, die-sized GDS and LEF); `make views-check-fault` fails as it must on a cut Liberty and a missing pin; port timing of run R27 within every budget (runs/views_r13.rst) | R27, 183aa8d |

Every figure in the table comes from run R27's sign-off and own checks at 34e9847, whose flow files equal c23f673's; the bench, coverage, mutant and gate simulation rows rest on the testbench of f99b240. Setup at slow in func and hold at fast are thin (+9 ps and +13 ps). The block is one level, so flat timing across a hierarchy does not apply.

## Open items

- Trunk check: 332 of 1,912 trunk nets fail in R27, as in R26 (R14: 428 of 1,858), with pieces up to 36.15 um beyond pin access. The failures are short Metal2 and Metal3 runs where the detailed router joins a trunk net's pins without reaching Metal4: the clock layer range (`set_routing_layers -clock Metal4-Metal5`) binds only the global route, and the detailed router takes one layer range for every net. Of the 332, 157 reach at most 4 um beyond a cell; abutting delay cells of a balancing chain are joined on Metal3. The trunk route (`flow/trunk_route.tcl`, `TRUNK_ROUTE=1`) routes the trunk nets first and alone with the range set to Metal4-Metal5, so that each pin is reached by a via stack inside its cell. That route is clean (0 markers, 32 diodes for 22 antenna violations), and on a scratch route of R27's global route the trunk check then passes. In the route stage, a second `detailed_route` in the session of the trunk route ran 23 times slower (R28), and with the trunk wires FIXED the route after the antenna repair left 11 clock nets without wires (R29). The trunk is now routed in a session of its own and copied in with ROUTED wires; built to GDS in R30, that flow left 290 trunk nets failing, with pieces up to 249 um, because the block's route ripped the trunk up and routed it again, and sign-off LVS found 343 opens on such nets. The trunk route is therefore off by default (`TRUNK_ROUTE=1` turns it on). Keeping the trunk FIXED and running each later `detailed_route` of the route stage in a session of its own has not been tried.
- The south half of the H-tree is still the regular grid. The balance on global-route parasitics meets the skew bar, but with more delay cells and trunk nets than a tree built from the bank layout would need (review CR-1).
- The lane 0 Q add still leaves the detailed route at -0.251 ns at slow (TNS -3.447 ns) where global routing read -0.02 ns, and only the route-stage sizing closes it; its adder cells (exclusive-or, nand3) have a single size in the library, so little sizing room is left on that path.

Known weaknesses:

- The trunk check measures the width and the layers, not the 0.42 um spacing of the rule.
- The route-stage repair sizes cells only. It cannot buffer a long net or split a load, and it routes its changed nets in the route stage's session; a repair that needs new buffers for setup or slew would have to decide without parasitics on the new nets, which made the block worse in runs R15 and R25.
- The flow's corners are slow and fast; typical is judged by sign-off only.
- The detailed router behaves differently in its second and later runs of one session: after a trunk route it ran 23 times slower, and with FIXED wires in the block it left nets unrouted after the antenna repair (runs R28 and R29). The causes inside the router were not found; the trunk route now runs in a session of its own.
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

It runs `make ci`: the grade script and its fault case (`make grade-fault`), `signoff run signoff/hoodoo_corr.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the placed-design gate (`flow/check_placed.tcl`), the floorplan and scan check (`scripts/check_floorplan.tcl`) with its fault case, and `signoff run --early` on the placed database.

## Building

| Command | Result |
|---|---|
| `make grade` | graded Liberty copies, the grade SDC block and the trunk rule in build/grade |
| `make synth`, `make floorplan`, `make place` | the flow stages in build/flow; a stage runs again only when its inputs' content changes |
| `make cts`, `make global_route`, `make route`, `make gds` | clock tree, global route with the balance and repair of `flow/grt_repair.tcl`, detailed route with the repair on the routed wires (`flow/route_eco.tcl`), fill, final reports and GDS |
| `make route ROUTE_REPAIR=0` | the route stage without its repair |
| `make route TRUNK_ROUTE=1` | the route stage with the trunk routed first (`flow/trunk_route.tcl`; open, see Open items) |
| `make eco`, `make gds USE_ECO=1` | the older separate ECO stage, which routes every net again (off by default; not run since run R13F) |
| `make signoff` | GDS, then `signoff run signoff/hoodoo_corr.toml` and every own check (`scripts/signoff.sh`) |
| `make views`, `make views-check` | the hand-off views and their read-back |
| `make port-figures` | the port timing figures of the integration notes, one mode and corner a session, from the routed block and the views |
| `make picture-routed` | the routed picture |
| `make ci` | the CI sequence |

The flow runs at eight threads (`NUM_CORES`); the thread count is part of each stage's inputs. `build/` may be a link to a cache folder.

## Own checks

Each is seen to fail on a damaged input by its `-fault` target, and the grade script by `make grade-fault`.

| Target | What it checks | Last result |
|---|---|---|
| `check-floorplan` | outline, utilization, macros, keep-outs, pins, supply layer, routing layers, scan flops and chains, and the chain order at the clock change | PASS (R27) |
| `check-scan` | a PRBS and an alternating pattern through every chain of the routed netlist in Icarus | PASS (R27) |
| `check-xprop` | four-state RTL simulation through both resets and traffic | PASS (R27) |
| `check-trunk` | every trunk net's wires on Metal4 and Metal5 at the rule width | FAIL, 332 of 1,912 trunk nets have Metal2 or Metal3 pieces beyond the 3 um pin access (R27) |
| `clock-report` | insertion delay, clock transition (0.4 ns) and clk_core register skew (0.30 ns) per corner | PASS, 0.263 / 0.197 / 0.156 ns (R27) |
| `check-em` | grid currents of the sign-off IR check against the technology LEF's DC limits | PASS, worst ratio 0.381 (R27) |
| `views-check` | every hand-off view read back by the tool that consumes it | PASS (R27) |

## Verification

The testbench (`tb/`) is written from the interface specification against an untimed reference model. Its eleven runs cover the sustained workload, each reset alone and together at the minimum length, register resets at every edge of a bank or code write, resets in test mode, alignment with bursts, the stop, realignment and overflow sweep over a block's closing samples, the bank window, the FIFO contract, result-port stalls, code and repetition limits, the registers and two random runs. The bench also times the first acknowledge after every core reset against the interface specification's earliest edge; on a copy of the RTL whose bridge reset copy is one flop deep (`tests/cases/ack_delay_fault.patch`) it fails, as it must. All runs pass in RTL simulation and in gate simulation of the synthesized and final netlists (R27).

Coverage: 99.74% of lines and 99.71% of branches. The default of two state machines whose codes are all named is excluded with its reason.

Mutants: 27 of 30 drawn mutants and 15 of 20 in control logic are caught (bars 26 and 14). Eight survive, and no legal input shows them. The lost resets of `u_sequencer.readout_start` and `u_regs.u_sample_counter.event_seen` clear at the first `clk_core` edge of the minimum 200 ns reset, since their inputs are held at 0 by registers that the reset clears. `u_readout.line_full` bit 0 stuck shows only with an odd `LAGS`, and the block is built with 40. The lane input and address loads in idle cycles (`u_lane0.in_dump_i`, `u_lane2.access_addr`, `u_lane2.access_dump_i`, `u_lane1.store_addr`) land before they are used, because lane operations are at least two cycles apart. `u_lane0.rd_grant` inverted for window writes matters only while the readout reads a slot, and a window operation reaches a lane only while RUN is clear and every slot is free.

RTL freeze: the RTL was frozen at commit 6eb147d. Commit fa4abd7 moves the lane's saturating add into a module of its own without a change of function (runs/r12_adder_channel.rst).

## Documents

- `doc/specification.rst`: the design, sizes and margins, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/integration.rst`: pin order, supplies and the IR figures, clocks and port timing, resets and test, electromigration, and the grade script
- `doc/design_review.rst`: review cases and the tests or runs that cover them
- `runs/runs.rst`: the run table and a record of each run
- `runs/signoff.csv`: the sign-off figures of run R27, written by `signoff run --record`
