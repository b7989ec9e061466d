# Hoodoo-CORR

`hoodoo_corr` is the range correlator of one receive channel of a code-modulated MIMO radar chip, on IHP SG13G2 at automotive grade. It correlates the receiver's complex samples (8-bit I and Q, one every two cycles of the 137.5 MHz core clock, 68.75 Msps) against the binary codes of four transmitters at every range lag, and adds the results over the code period and up to 16 repetitions in SRAM. The block is flat, one level, with nine SRAM macros: a 256x32 code memory and eight 256x32 two-port banks, a pair for each transmitter's accumulator lane. `LAGS` (range bins per transmitter) is 40. The chip carries four instances beside its stream switch.

<img src="doc/images/routed.png" alt="Routed block" width="480">

The picture is the routed block of run R32 (`flow/image.tcl`): the correlator array in the north band, the bank block against the south edge with a lane in each channel, the 120 um channel between the bank columns, the readout fence (grey square) at its head, the code memory in the south-west corner and the data pins on the north edge.

## Status

**Signed off: SIGNOFF PASS, and every own check passes, the trunk check included.** Run R32 built commit 2b3cd60 from a clean clone and an empty build folder at eight threads (`make signoff SIGNOFF_ARGS=--record`, runs/r32_trunk_closed.rst). The sign-off command gives SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, faults and record (the record check does not apply to the run that writes the figures). The own checks pass: trunk (0 of 1,912 trunk nets off Metal4 and Metal5), clock report with its 0.30 ns skew bar, floorplan, scan shift, four-state and EM. `make views`, `make views-check` and `make port-figures` pass on the same database. `signoff/pending` is empty. **Release 2.0 is commit 363b31d with run R32.** That commit adds R32's figures to `runs/signoff.csv` and empties `signoff/pending`; its flow files equal 2b3cd60's, and in R32's checkout, fast-forwarded to 363b31d, every flow stage was up to date. The release run there (`signoff run signoff/hoodoo_corr.toml --release`) gives SIGNOFF PASS: 30 passed, the record check 18 of 18. Release 1.1 (commit 183aa8d, run R27) is superseded, since its trunk check fails.

The clock trunk is routed first, alone, on Metal4 and Metal5, in an openroad session of its own (`flow/trunk_route.tcl`), and copied into the route stage as FIXED wires, each segment with a patch of its own shape so that the detailed router reads it at the rule's width. The block is routed around it, and every later antenna round and sizing pass runs in a session of its own on the saved database (`flow/route_round.tcl`). Runs R28 to R31 record the steps to this form (runs/r28_trunk_first.rst to runs/r31_trunk_sessions.rst). `TRUNK_ROUTE=0` gives release 1.1's route stage, in which the trunk is routed with the block; run R33 rebuilt commit 3839634, whose flow is release 1.1's, from a clean clone and reproduced R27's figures exactly, with the trunk check failing on 332 of 1,912 nets (runs/r33_release_rebuild.rst).

CI (`bash .ci/run`) passed on 9711e99 (local run with an empty HOME, 20 minutes); the commits after it change documents only.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput | 68.75 Msps | 68.754 Msps (`FIGURE msps`, workload run) | R32, 2b3cd60 |
| Setup, func | 7.2727 ns period, 0.22 ns uncertainty, 1.113 late cell derate | +0.003 / +1.797 / +1.929 ns at slow / typical / fast | R32, 2b3cd60 |
| Setup, shift | as above | +1.269 / +3.629 / +4.953 ns | R32, 2b3cd60 |
| Hold, func and shift | 0.05 ns uncertainty | +0.114 / +0.078 / +0.018 ns at slow / typical / fast in both modes | R32, 2b3cd60 |
| Cells | about 30,000 planned | 45,532 logic cells by the sign-off count, 96,754 in the synthesized netlist with buffers and ties, 69,345 placed (planned size corrected, see R01) | R32, 2b3cd60 |
| Outline | about 1.6:1, long edge north; die at most 3,743,700 um2 | 2439.36 x 1534.68 um (3,743,637 um2), fixed in the flow; sign-off goals PASS | R32, 2b3cd60 |
| Pins | data north in the shared order, register port west | floorplan check PASS; pin table in the integration notes | R32, 2b3cd60 |
| Scan | 8 chains, full scan, clock gates | 8 chains, clk_reg flops first behind one lockup latch; scan shift simulation PASS on the routed netlist | R32, 2b3cd60 |
| Clock skew (`clock-report`) | 0.30 ns among the clk_core registers at every corner | PASS: 0.240 / 0.174 / 0.137 ns at slow / typical / fast | R32, 2b3cd60 |
| Clock insertion | recorded | clk_core registers 2.526 to 2.766 ns (mean 2.623) at slow, 1.634 to 1.808 ns at typical, 1.138 to 1.275 ns at fast; clk_reg 0.712 to 0.741 ns at slow | R32, 2b3cd60 |
| Clock transition | 0.4 ns at every corner; 150 ps at the clock pins at typical | 0.341 / 0.225 / 0.150 ns worst at slow / typical / fast; clock pins 129 ps worst at typical; sign-off clocks PASS | R32, 2b3cd60 |
| Trunk rule on Metal4/Metal5 | 0.40 um width, 0.42 um spacing, no exception | `check-trunk` PASS: 0 of 1,912 trunk nets with wires off Metal4 and Metal5 beyond the 3 um pin access, all at 0.40 um or wider | R32, 2b3cd60 |
| Global routing | no overflow | 0 overflows, without `-allow_congestion` | R32, 2b3cd60 |
| Routing, DRC, LVS | clean | 0 router markers, sign-off routing PASS, DRC 0 (density not checked by the deck), LVS clean | R32, 2b3cd60 |
| Antennas | none over the ratio | none (sign-off antenna PASS) | R32, 2b3cd60 |
| Slew, capacitance, fanout | 1 ns, Liberty capacitance, fanout 8 | met (sign-off electrical PASS) | R32, 2b3cd60 |
| Power | about 100 mW at typical | 118.6 mW (sign-off power, typical, sustained workload; 56.2 mW of it in the clock) | R32, 2b3cd60 |
| Static IR drop | 3% per rail, fed at the chip strap crossings | 0.45% worst (5.40 mV) | R32, 2b3cd60 |
| Electromigration | DC limits of the technology LEF | `check-em` PASS, worst ratio 0.380 | R32, 2b3cd60 |
| Coverage | 90% of lines and branches | 99.74% of lines, 99.71% of branches | R32, 2b3cd60 |
| Mutants | sign-off bars (26 of 30, 14 of 20) | 27 of 30 and 15 of 20 in control logic caught | R32, 2b3cd60 |
| Hand-off views | built and read back | `make views` and `make views-check` PASS on the R32 database (69,354 instances, 223 ports, die-sized GDS and LEF); `make views-check-fault` fails as it must on a cut Liberty and a missing pin; port timing of run R32 within every budget (runs/views_r13.rst) | R32, 2b3cd60 |

Every figure in the table comes from run R32's sign-off and own checks; the bench, coverage, mutant and gate simulation rows rest on the testbench of f99b240. Setup at slow in func and hold at fast are thin (+3 ps and +18 ps). The block is one level, so flat timing across a hierarchy does not apply.

## Open items

No check is open. These points are known and left as they are:

- The south half of the H-tree is still the regular grid. The balance on global-route parasitics meets the skew bar, but with more delay cells and trunk nets than a tree built from the bank layout would need (review CR-1).
- The lane 0 Q add leaves the detailed route at -0.145 ns at slow (TNS -1.359 ns) in R32 where global routing read -0.02 ns, and only the route-stage sizing closes it, to +0.003 ns at sign-off; its adder cells (exclusive-or, nand3) have a single size in the library, so little sizing room is left on that path.

Known weaknesses:

- The trunk check measures the width and the layers, not the 0.42 um spacing of the rule. Sign-off holds the trunk nets to the LEF's spacing, not to the rule's.
- The route-stage repair sizes cells only. It cannot buffer a long net or split a load; a repair that needs new buffers for setup or slew would have to decide without parasitics on the new nets, which made the block worse in runs R15 and R25.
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

It runs `make ci`: the grade script and its fault case (`make grade-fault`), `signoff run signoff/hoodoo_corr.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the placed-design gate (`flow/check_placed.tcl`), the floorplan and scan check (`scripts/check_floorplan.tcl`) with its fault case, and `signoff run --early` on the placed database.

## Building

| Command | Result |
|---|---|
| `make grade` | graded Liberty copies, the grade SDC block and the trunk rule in build/grade |
| `make synth`, `make floorplan`, `make place` | the flow stages in build/flow; a stage runs again only when its inputs' content changes |
| `make cts`, `make global_route`, `make route`, `make gds` | clock tree, global route with the balance and repair of `flow/grt_repair.tcl`, detailed route with the trunk routed first (`flow/trunk_route.tcl`), antenna rounds and the repair on the routed wires in sessions of their own (`flow/route_round.tcl`), fill, final reports and GDS |
| `make route ROUTE_REPAIR=0` | the route stage without its repair on the routed wires |
| `make route TRUNK_ROUTE=0` | release 1.1's route stage: the trunk routed with the block, the antenna rounds and the repair (`flow/route_eco.tcl`) in the route session |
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
| `check-floorplan` | outline, utilization, macros, keep-outs, pins, supply layer, routing layers, scan flops and chains, and the chain order at the clock change | PASS (R32) |
| `check-scan` | a PRBS and an alternating pattern through every chain of the routed netlist in Icarus | PASS (R32) |
| `check-xprop` | four-state RTL simulation through both resets and traffic | PASS (R32) |
| `check-trunk` | every trunk net's wires on Metal4 and Metal5 at the rule width | PASS, 0 of 1,912 trunk nets (R32) |
| `clock-report` | insertion delay, clock transition (0.4 ns) and clk_core register skew (0.30 ns) per corner | PASS, 0.240 / 0.174 / 0.137 ns (R32) |
| `check-em` | grid currents of the sign-off IR check against the technology LEF's DC limits | PASS, worst ratio 0.380 (R32) |
| `views-check` | every hand-off view read back by the tool that consumes it | PASS (R32) |

## Verification

The testbench (`tb/`) is written from the interface specification against an untimed reference model. Its eleven runs cover the sustained workload, each reset alone and together at the minimum length, register resets at every edge of a bank or code write, resets in test mode, alignment with bursts, the stop, realignment and overflow sweep over a block's closing samples, the bank window, the FIFO contract, result-port stalls, code and repetition limits, the registers and two random runs. The bench also times the first acknowledge after every core reset against the interface specification's earliest edge; on a copy of the RTL whose bridge reset copy is one flop deep (`tests/cases/ack_delay_fault.patch`) it fails, as it must. All runs pass in RTL simulation and in gate simulation of the synthesized and final netlists (R32).

Coverage: 99.74% of lines and 99.71% of branches. The default of two state machines whose codes are all named is excluded with its reason.

Mutants: 27 of 30 drawn mutants and 15 of 20 in control logic are caught (bars 26 and 14). Eight survive, and no legal input shows them. The lost resets of `u_sequencer.readout_start` and `u_regs.u_sample_counter.event_seen` clear at the first `clk_core` edge of the minimum 200 ns reset, since their inputs are held at 0 by registers that the reset clears. `u_readout.line_full` bit 0 stuck shows only with an odd `LAGS`, and the block is built with 40. The lane input and address loads in idle cycles (`u_lane0.in_dump_i`, `u_lane2.access_addr`, `u_lane2.access_dump_i`, `u_lane1.store_addr`) land before they are used, because lane operations are at least two cycles apart. `u_lane0.rd_grant` inverted for window writes matters only while the readout reads a slot, and a window operation reaches a lane only while RUN is clear and every slot is free.

RTL freeze: the RTL was frozen at commit 6eb147d. Commit fa4abd7 moves the lane's saturating add into a module of its own without a change of function (runs/r12_adder_channel.rst).

## Documents

- `doc/specification.rst`: the design, sizes and margins, floorplan, clocking and power
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/integration.rst`: pin order, supplies and the IR figures, clocks and port timing, resets and test, electromigration, and the grade script
- `doc/design_review.rst`: review cases and the tests or runs that cover them
- `runs/runs.rst`: the run table and a record of each run
- `runs/signoff.csv`: the sign-off figures of run R32, written by `signoff run --record`
