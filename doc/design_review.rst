=============
Design review
=============

The architecture plan was reviewed against the requirements before any design
work, and a second reading of the plan added two more cases. Each row gives a
case that fails on the plan as first written, how serious it is, the fix that
the specification now carries, and the testbench run or flow run that shows
the fix. Testbench runs are named by their ``+test=`` argument. No
requirement was eased. The floorplan change of run R12 (wider center channel,
routing corridor under the readout fence, SRAM capture flops at their pins and
the lane adder kept apart in synthesis) was reviewed the same way, from the
requirements and the specification alone, before the run; its rows are FR-1
to FR-5. The scripted clock tree of run R13 (H-tree with gate feeders and
balancing delay cells) was reviewed the same way before its run; its rows are
CR-1 to CR-11, and the ones marked open are not yet fixed. A placement of
the lane adders in 240 um of their channel was reviewed the same way before
its first run, in the form of a placement region; its rows are AR-1 to AR-4.
The placer rejected the region (run R18), and the same cells gathered into
the same 240 um after global placement overflowed the global route (runs R19
and R21), so the flow leaves the lane adders where the placer puts them.

The clock gating for power (one gate per lag group, a gate on each group's
dump registers, and gates on the register banks of the readout, input,
lanes, sequencer and bridge that load on events) was reviewed the same way
before its run, from the requirements, the specification and the change
itself; its row is PG-1. The review found no fault in the function. It
compared the old and the new RTL in lockstep at every port and on the dump
bus over random traffic, register accesses and resets alone and together,
ran the testbench's runs and the four-state check on the change, and worked
through scan shift and capture, the dump register after reset, the crossing
of the bridge's read data into ``clk_reg``, gate hold, and the setup of the
lag, dump and lane enables against their gates' early clocks. It did not
check the power figure or the skew of the larger group trees, which need a
built tree.

The lane taps (one clock tap for each lane's sinks in the band of its banks)
and the move of lane cells back to their side of the center line were
reviewed the same way before their full run, from the requirements, the
specification and the change. The review recomputed the bank rows, the band
edges and the H-tree node positions from the macro placement script and
read the SRAM clock pin positions from the macro LEF. It did not run the
flow or a simulation. Its rows are LT-1 to LT-9. It found that CR-1 stays
open, since the south half of the H-tree is still the regular grid, and that
CR-4's case of one lane on several taps closes when the run shows each lane
tap with its banks and capture flops and meets the SRAM reads and the bank
input hold at sign-off.

The leaf pass of the global-route balance (delay cells in front of the early
leaf buffers and registers) went into run R44 without a review before the
run. It was reviewed the same way afterwards, from the requirements, the
specification, the change and R44's netlist, guides and reports, without
running the flow. Its rows are LB-1 to LB-7.

The move of the registers that hang on nets of tree buffers to a leaf
buffer below them, at the tree stage, was reviewed before its full run
(R47), from the requirements, the specification, the change, R44's logs and
final DEF, and the tree stage and global route log of trial T47. The flow
was not run for the review. Its rows are TR-1 to TR-8. Rows TR-1, TR-2,
TR-4 and TR-6 were answered in the change before R47 started.

The spare cell plan and the readout fence rule of release 2.3 were reviewed
before their trial and full run, from the requirements, the specification
and the change. The review read the scripts of the placement, scan, tree and
route stages and R48's records. It did not run the flow or a simulation. Its
rows are SP-1 to SP-13 and RF-1 to RF-3, and each fix went into the change
before trial T49 started, except where the row says that it stays open.

Three answers to run R49's sign-off faults (a tree rule for regions with
few sinks, a splice rule that keeps both scan hops of a spare short with the
spare's supplies connected before ``dont_touch``, and a buffer repair in the
fill step's session) were reviewed before any full run, from the
requirements, the specification, the change and the records of runs R44,
R48 and T49. The review did not run the flow. Its rows are TS-1 to TS-8,
SS-1 to SS-5 and FE-1 to FE-8. The tree rule and the repair in the fill
step were withdrawn, and the splice rule was kept back; only the supply
connection and its check went onto main.

The rule that stands a tap at the middle of its sinks when its region
center lies inside a macro keep-out was reviewed before its full run, from
the requirements, the specification, the tree script and the records of run
R49 and trial T53. The review did not run the flow. It found the rule
deterministic, since the middle is an integer mean that does not depend on
the order of the sinks, and the trunk rule's layers, width and spacing
unchanged. Its rows are TP-1 to TP-6. TP-1, TP-3 and TP-4 were answered
before run R50 by a change of the rule: such a tap now stands on the register
of its region nearest to the mean of the region's registers, spare flops and
SRAM clock pins left out, and the tree stage prints each one with its
farthest sink. TP-2 stays open until R50's trunk route and clock checks.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Alignment counted in cycles at issue. With K = 1, a legal burst of four
       beats arriving late put the flag on sample 180 instead of 192, so a
       false alignment error realigned chip 0 twelve samples off.
     - Serious
     - Samples are counted at the FIFO input. Chip 0 is ALIGN samples after
       the arrival count at the flag, and later flags must match exactly.
       The switch contract is stated in the interface specification.
     - ``align``: bursts between flags with exact results, and one burst
       next to a flag with the expected alignment error
   * - DR-2
     - A stop, a flag or an overrun between sample NR and NR + LAGS - 2 left
       the upper lags without their last dump, so the slot never finished and
       allocation stalled for good.
     - Serious
     - Each dump carries its own lag's slot tag. A slot is finished on the
       write of lag LAGS - 1's last segment. An overrun drops the new block
       and never withholds samples. A stop or realignment abandons and frees
       every unfinished slot.
     - ``sweep``: stop, realignment and overrun at every sample from NR to
       NR + LAGS - 2, then a run that checks every later slot
   * - DR-3
     - A sum restarted only after an end marker, so old samples leaked into
       lag 0's first segment after an alignment, and a stale bank word was
       read as an open slot.
     - Serious
     - A start marker on the first chip of every segment restarts the sums
       without a dump, and chip 0 after any alignment carries it.
     - ``align``: start and realignment with nonzero partial sums, then exact
       comparison from the first slot
   * - DR-4
     - The area counted plain flip-flops, so the core was at 49 to 51% before
       repair instead of 48%.
     - Serious
     - Utilization is counted with scan flip-flops in place, before the tree
       and repair, and the outline is derived again from trial synthesis.
     - Trial synthesis record in the run records, and the floorplan check
       script's utilization figure
   * - DR-5
     - The code memory in the west strip left about 54 tracks for 450 to 600
       vertical wires to lanes 0 and 1.
     - Serious
     - The code memory sits at the bottom of the west strip, below the lane
       channel entries, and the dump buses are merged per transmitter at the
       ends of the band, so only 2 x 28 dump wires descend each strip.
     - Global route congestion map and overflow of the first routed run
   * - DR-6
     - A bank test window write could meet a readout read of the same word in
       one cycle and overwrite an undelivered result.
     - Moderate
     - The window is accepted only while RUN is clear and every slot is free.
       Otherwise the access is dropped and flagged.
     - ``window``: accesses while a slot drains, and saturation reached
       through the window while idle
   * - DR-7
     - A four-beat FIFO overflowed on a legal pattern of the loosely stated
       contract (beats at cycles 0 to 3 and 5 to 8).
     - Moderate
     - The contract is at most 4 + floor(t/8) beats in any t cycles, and the
       FIFO depth and accept rule are derived from it.
     - ``fifo``: the worst legal pattern without overflow, and one beat more
       with the overflow flagged
   * - DR-8
     - A core reset just after the core raised its acknowledgement let that
       acknowledgement reach ``reg_ack`` for an access that the reset had
       undone.
     - Moderate
     - A copy of the core reset synchronized into clk_reg clears the
       acknowledge synchronizer, and the bridge issues the request again once
       the core has left reset.
     - ``resets``: core reset at each cycle of a read and a write handshake,
       and an access in the first cycle after the reset
   * - DR-9
     - At the plan's own estimate, LAGS = 40 still gives about 37,000 to
       44,000 cells, so the rule never reaches 30,000.
     - Moderate
     - No change to the rule. LAGS is set nearest 30,000 within 40 to 64, and
       the planned size is corrected to the measured count.
     - Trial synthesis record in the run records
   * - DR-10
     - The IR figure could be read as block and chip together, and 36 mV at
       83 mA is 0.43 ohm, not 0.36.
     - Moderate
     - The block's 3% is its own drop from its TopMetal1 pins at the chip
       strap crossings, as the integration notes state. Figure corrected.
     - Static IR drop of the full sign-off run with the strap crossings as
       sources
   * - DR-11
     - A trunk width of 0.42 um is not twice the 0.20 um minimum width.
     - Minor
     - The trunk rule is 0.40 um width and 0.42 um spacing on Metal4 and
       Metal5, derived from the technology LEF by the grade script.
     - Trunk check script on the routed database
   * - SR-1
     - After a stop with lag 10 holding a block's last end marker, the old
       marker survived in the chip chain. After a restart it reached lags 11
       to 47 ahead of the new chip 0, and lag 47's dump completed the reused
       slot with mixed sums.
     - Serious
     - A stop, a realignment or an overflow clears every marker in the chip
       chain before the next chip 0, so no sum from before the event is ever
       dumped. Abandoned data is never output.
     - ``sweep``: stop while lag 10 holds the last end marker, restart and
       reuse of the slot
   * - SR-2
     - A register reset during a write that the core had already captured
       cleared the bridge's address and data while the core still performed
       the write, which could clear RUN.
     - Serious
     - The bridge's address, write-enable and data holding flip-flops have no
       reset and load only for a new request, so the captured access
       completes with its own address and data.
     - ``resets``: register reset during a CONTROL write that keeps RUN set
   * - SR-3
     - The two bank columns stood one row apart, so the only vertical layer
       over the bank block was Metal4 between the banks' supply pins. The
       first global route (run R04) overflowed in about 20,000 places over
       the banks, nearly all in cells with no vertical capacity left.
     - Serious
     - An 80 um channel runs north-south between the columns, joining both
       lane channel rows to the array band.
     - Global route overflow of run R05
   * - SR-4
     - With the center channel open, the placer still spread 434 of the 506
       readout flops over the lane channels and the strips beside the banks,
       and the readout's wires to the lanes crossed the bank rows. The global
       route kept about 4,800 overflows there after 30 iterations (run R06).
     - Serious
     - The readout and its input logic are fenced at the head of the center
       channel. The overflow fell to 636 after 10 iterations (run R07), still
       at the head of the channel, where all four lanes' read data enter.
     - Global route overflow of run R07; open until it reaches zero
   * - FR-1
     - The wider center channel and the corridor under the readout fence add
       about 36,000 um2 of placeable area at 33% cell density. Left open, the
       placer fills them with array, lane and buffer cells, whose pins take
       Metal2 where the channel head overflowed.
     - Moderate
     - The corridor is a placement blockage. A partial blockage that held the
       center channel to 30% of cells stopped the global placer, which
       counted it against the readout fence (GPL-0301), so the channel
       stays open to the placer.
     - Global route overflow of run R12
   * - FR-2
     - The corridor is not sized from the wire count. About 156 of the 250
       wires at the channel head jog east or west under the fence, and the
       20 um added to the halo gives about 41 tracks per horizontal layer.
     - Minor
     - None for R12. The jogs may still route over the fenced readout, and
       the Metal3 use under the fence in the R12 global route decides.
     - Congestion report of run R12
   * - FR-3
     - A module of its own does not choose a faster adder by itself, so the
       lane's E2 to E3 path rested on an unsupported figure.
     - Moderate
     - Measured on the synthesized netlist at slow without wires, the lane
       store paths take 4.37 ns in their own module against 8.49 ns in the
       flat netlist. The netlist keeps the eight adders as modules, so their
       cells carry a hierarchical name; flattening after mapping is open.
     - Synthesis of fa4abd7, and the tree stage of the same RTL in trial T1
   * - FR-4
     - The rule for which flops move to the SRAM pins was loose, and a move
       after repair would leave the buffering of the old positions.
     - Minor
     - Every flop that an SRAM data output drives moves, 224 in all (eight
       banks with 24 used bits and the code memory with 32). The move runs
       after global placement and before repair, and leaves the flops free
       for legalization and hold repair.
     - Placement log of run R12
   * - FR-5
     - The specification and the flow gave different outlines.
     - Minor
     - The outline is stated once in the specification, fixed in the flow at
       the die of run R10, and checked against the die area goal.
     - Floorplan check and sign-off goals of run R12
   * - CR-1
     - The regular grid ignores the floorplan. About 24 taps fall on the bank
       rows and four in the readout fence, and the upright branches over the
       banks have no free layer, since the SRAMs block Metal4 and Metal5 runs
       east-west.
     - Serious
     - A node or tap inside a macro keep-out moves to its nearest free edge,
       so the upright branches take the channels and the side strips. Routed,
       the southern taps ended up to 0.34 ns after the earliest leaf tree
       (run R13). Open: a south half built from the bank layout, with one tap
       per lane channel.
     - Clock report of run R13 on the routed block
   * - CR-2
     - The padding is measured at slow on placement parasitics, while detours
       and extraction move the arrivals, and hold is checked at fast too.
     - Serious
     - The clock report gives the skew at every corner. On the R12 placement
       it read 0.264, 0.190 and 0.179 ns at slow, typical and fast after
       padding; routed, run R13 read 0.390, 0.252 and 0.179 ns. The leaf
       trees are now padded once more on global-route parasitics, before
       detailed routing, and run R14 read 0.277, 0.176 and 0.131 ns routed.
     - Clock report of the tree trial on the R12 placement, and of runs R13
       and R14
   * - CR-3
     - Delay cells need not scale from slow to fast like the buffers of the
       tree, and every unshared clock cell costs derated slack.
     - Moderate
     - Measured as the skew at typical and fast (CR-2). Open: a comparison
       with padding by buffer chains.
     - Clock report of run R13
   * - CR-4
     - The SRAM clock pins are neither padded nor bounded by the skew bar,
       and one lane's SRAMs, capture flops and registers can hang on several
       taps.
     - Serious
     - The specification states the SRAM arrival of the new tree (about
       0.15 ns before the registers at slow). The E2 read paths and the macro
       input hold are judged at sign-off. Open: one tap per lane.
     - Sign-off slack of run R13
   * - CR-5
     - The eight moved gates of a group sit together and each drives a tree
       across the whole group, from an X1 cell.
     - Moderate
     - The feeder line has a repeater at least every 400 um. The worst clock
       transition at slow is 0.388 ns, at the first buffer of one lag's tree.
       Open: a placement region for each lag.
     - Clock report of the tree trial on the R12 placement
   * - CR-6
     - Each gate enable is timed against the gate's own, earlier clock.
     - Moderate
     - None. The clock gating checks at the slgcp enable pins are judged at
       sign-off.
     - Sign-off slack of run R13
   * - CR-7
     - No clock pin slew target is stated for the tree.
     - Minor
     - The sign-off bar of 150 ps at typical holds. No register clock pin of
       the tree trial exceeds it on placement parasitics.
     - Sign-off clocks check of run R13
   * - CR-8
     - Scan hops between leaf trees see the whole skew in shift mode.
     - Moderate
     - The flow constraints leave the scan enable free, so the hold repair
       covers the shift paths. Hold in shift mode is judged at sign-off.
     - Sign-off slack of run R13
   * - CR-9
     - The trunk definition leaves nets that drive a buffer and a register
       together outside the rule, and nothing checks the double spacing.
     - Moderate
     - The group feeder nets drive clock gates only and fall under the rule.
       ``check-trunk-spacing`` measures the 0.42 um spacing on the routed
       block. It found 19 shapes of other nets too close in run R32, and
       the block's route now keeps clear of the trunk behind spacing
       obstructions.
     - Trunk check of run R13; spacing check of runs R32 (19 places) and
       R35 (none)
   * - CR-10
     - Every delay cell adds a short trunk net that must reach Metal4 from
       Metal1 pins.
     - Moderate
     - The trunk rule and the trunk check walk through the delay cells, so
       their nets carry the rule and are checked. Run R13 had 1,803 trunk
       nets, and 146 of the 410 that failed the check were delay cell nets;
       run R27 still joined abutting delay cells on Metal3 (332 of 1,912
       failing). The trunk nets are now routed first and alone on Metal4
       and Metal5, so each pin is reached by a via stack inside its cell,
       and the block is routed around them.
     - Trunk check of runs R13 and R27; trunk check of run R32 (0 of 1,912
       failing)
   * - CR-11
     - The port budgets do not show the clock insertion, which the new tree
       and the padding raise.
     - Moderate
     - None. The port budgets are read from the tree by the flow and judged
       at sign-off. Open: insertion delay per corner in the integration notes.
     - Sign-off constrained and slack checks of run R13
   * - AR-1
     - Inside a 300 um region the placer still orders the adder bits by
       their pins, so the worst path crosses from the bit 0 capture flop into
       the region, along the carry and back with the saturation select, about
       710 um against the 800 um of run R14.
     - Moderate
     - The width was cut to 240 um. The placement was then taken out of the
       flow (runs R19 and R21 overflowed the global route at the gathered
       adders), so the finding no longer applies.
     - Runs R18, R19 and R21
   * - AR-2
     - The timing budget of the lane add (4.37 ns before wires) and the skew
       section (about 1.0 ns left) disagree, so placement may not be the
       cause of the miss.
     - Moderate
     - The skew section now gives about 1.8 ns for the lane add and the
       split of the R14 path (1.81 ns of repair buffers and 0.80 ns in one
       sg13g2_nand3_1 driving 65 fF, out of 6.61 ns). Chains of up to 27
       repair buffers on other lane adder nets are a second cause. Open:
       stripping them after global routing crashed the global router (run
       R22), and a repair without buffer moves lost more setup (run R20).
     - Lane add paths of runs R14, R17, R20 and R22
   * - AR-3
     - The text said the cycle from the store registers to port B has no
       logic, but its inputs take delay cells for the macro hold, and the
       window write data had no stated entry.
     - Minor
     - The paragraph left with the placement. The window writes through the
       adder and the store registers, so port B sees only the store
       registers and the hold delay cells.
     - Hold at fast of run R20 (met)
   * - AR-4
     - The region type was not stated. A fence would push the capture flops
       of bits 5 to 18 off their pins.
     - Minor
     - Confirmed in run R18, where the gathering moved the capture flops up
       to 119 um off their pins. No region or gathering is left, and the
       capture flops are placed at their pins after global placement.
     - Runs R18 and R19
   * - PG-1
     - The lane gates cannot be fed along the feeder line planned for them.
       No Metal4 track crosses a bank from north to south, so each lane's
       line from the level-1 node must go round its bank column, about
       700 to 970 um for a line planned at 380 to 400 um with one repeater,
       over the 0.4 ns transition limit.
     - Moderate
     - Gates outside the lag groups hang on the H-tree node above the tap of
       their region, in the place of a tap. The lane banks themselves were
       left ungated after trial R37, where their registers lay on both sides
       of a bank and one gated tree ended 0.6 ns late on global-route
       parasitics.
     - Trials R36 and R37, run R38
   * - LT-1
     - The lane tree may not recover the lane 0 Q add. Each nanosecond of
       clock cell delay that launch and capture do not share costs about
       0.16 ns after the derates, and the ``store_sum_q`` registers follow
       the adder along 523 um of bank edge, so most of them part from
       ``add_window`` near the top of the lane tree.
     - Serious
     - Judged by the setup slack of the lane 0 Q add after the global route
       and at sign-off, with its clock path. In trial R42 the path parts
       just below the lane tap, 0.308 ns of common path credit against
       0.115 ns in run R40, and the global route ends at -0.036 ns against
       -0.254 ns. Trial R42's route stage left it at -0.092 ns; in run R44,
       with the same tree, one sizing pass took it from -0.150 to +0.030 ns
       at slow. A scripted line of repeaters along the channel is the next
       step if a later run leaves it short.
     - Trial R42, run R44
   * - LT-2
     - A tree buffer of lane 1 or lane 3 that joins clusters on both sides
       of the upper bank can be legalized north of the bank block, and its
       wire then goes round the bank column, as in PG-1. The balance aligns
       only the latest arrival of each leaf root, so such a detour stays as
       spread inside the lane tree.
     - Moderate
     - Open. The spread of the leaf trees after the balance on global-route
       parasitics (0.129 ns in trial R42) and the routed skew at every
       corner show whether it happened. In run R44 the routed skew (0.332 ns
       at slow) was set by a branch of lag group 1's tree, not by a lane
       tree. The tree builder's obstruction option was not tried, since it
       would change every leaf tree.
     - Trial R42, clock report of run R44
   * - LT-3
     - The nodes above the lane taps are still the regular grid, moved to
       the keep-out edges, and some of their links cross bank rows. A lane
       tree that ends last through such a detour makes the balance pad every
       other leaf tree up to it.
     - Moderate
     - Judged by the balance lines and the insertion delay per corner. In
       trial R42 the latest arrival after the balance was 2.714 to 2.843 ns
       (55 leaf trees, 196 delay cells at the tree stage, against 254 in
       trial R41). The cause is removed only by the south half of CR-1.
     - Trial R42, run R44
   * - LT-4
     - The band is the height of the lane's own banks, so lane registers in
       the center channel and the side strips above it stay on region taps,
       and a path from them into ``store_sum_q`` keeps the form of run R40.
     - Moderate
     - Judged by the setup slack of the paths into ``store_sum_i`` and
       ``store_sum_q`` at sign-off. In trial R42 every violating endpoint
       after the global route was a ``store_sum_q`` bit launched from
       ``add_window`` on the lane tap.
     - Trial R42, run R44
   * - LT-5
     - The upper nets of each lane tree are new trunk nets along the lane
       channel, where run R38 left its last two overflows.
     - Moderate
     - Judged by the global route overflow and the trunk width and spacing
       checks of the run. Trial R42 ended its global route with none.
     - Trial R42, run R44
   * - LT-6
     - The specification still put the SRAM clock pins on region taps at
       0.15 ns before the registers, said that no delay cell stands in front
       of them, and said that no macro but the lane's banks stands in the
       band, which the code memory does in lane 0's.
     - Minor
     - Corrected in Clock distribution and Timing budgets. The SRAM pins sit
       on a branch of their own below the lane tap, 0.58 ns before the
       registers on average after the tree of trial R42. Setup of the SRAM
       reads and hold of the bank inputs are judged at sign-off.
     - Trial R42, run R44
   * - LT-7
     - Every moved lane cell goes to one column one site from the center
       line, and the move is reported only before legalization. The scan
       chains are stitched before the move.
     - Minor
     - Open. The legalizer spreads the column. No count after detailed
       placement is made.
     - None
   * - LT-8
     - The new messages repeated numbers of the trunk route, and the power
       breakdown had no level for the lane taps.
     - Minor
     - New numbers, and a lane tap level in ``make power-breakdown``.
     - Power breakdown of run R44
   * - LT-9
     - The runs R39 to R42 that the change cites had no rows or records.
     - Minor
     - Rows in the runs table and records of runs R40 to R44.
     - Runs table
   * - LB-1
     - A register pad on a buffer whose registers are all early leaves the
       buffer's net without a register, so the net becomes a trunk net on
       Metal4 and Metal5 at double width. In run R44 this happened to 22
       nets (trunk nets 962 to 1,018), whose guides grew from 7,438 to
       10,382 um. One of them, in lag group 1's tree, grew from 590 to
       1,966 um and set the routed skew at 0.332 ns at slow.
     - Serious
     - The tree stage moves each register on a net of tree buffers to a
       leaf buffer below it, so the class change is made before the trunk
       rule and the tree passes see the Metal4 and Metal5 routes, and the
       leaf pass pads no register whose net would keep no sink (commit
       e818467, rows TR-1 to TR-8). Keeping one register unpadded per net
       had left 0.367 ns on trial R42's database. Trial T47: 0.194 ns on the
       global route. Routed, run R47 read 0.209, 0.180 and 0.156 ns at
       slow, typical and fast, and run R48 the same, with the trunk and
       trunk spacing checks passing.
     - Runs R44, R47 and R48
   * - LB-2
     - The tree builder's dummy loads count as tree buffers, so nine lane 3
       leaf buffers were padded register by register (38 cells for 9) and
       their nets changed class.
     - Moderate
     - Loads that drive no net are left out of the test (commit 7f4cac4).
       On trial R42's global route database the pass then adds 59 cells in
       46 chains instead of 88 in 75. Not yet in a full run.
     - Run R44
   * - LB-3
     - The pass fills deficits with sg13g2_buf_2 at a nominal 0.08 ns, which
       reads 0.09 to 0.14 ns at slow in R44's reports, so a register padded
       towards the latest can end after it (up to about 0.04 ns, estimate).
     - Moderate
     - Open. Nominal delays from the derated slow corner at the pad's load,
       or chains sized from the arrival measured after each cell.
     - Run R44
   * - LB-4
     - Nothing checks the spread after the pass. R44's global route showed
       0.332 ns, and the stage went on to a 77-minute route that ended the
       same.
     - Moderate
     - The global route stage stops when the register spread after the
       pass is over the skew bar (commit 7f4cac4). Seen to stop once, in a
       session on trial R42's database with the bar set to 0.10 ns. Not yet
       in a full run.
     - Run R44
   * - LB-5
     - The specification makes a net a leaf net once it drives a register,
       while 13 nets of R43's and R44's trees feed leaf buffers and also
       drive one or two registers. Whether such a net is a trunk is not
       stated.
     - Moderate
     - Such a net is a trunk, since it lies above the last buffer level,
       and the tree stage moves its registers to leaf buffers and counts the
       nets and registers (commit e818467). The specification states it
       (row TR-7).
     - Run R47 tree stage log
   * - LB-6
     - A pad makes its register capture later, so the paths into it lose
       hold. R44's hold repair on the global route started at -0.012 ns on
       a scan input below the detoured net and added one hold cell.
     - Minor
     - No fault. Hold at sign-off in R44 was met at fast in both modes.
     - Run R44
   * - LB-7
     - The specification gave the trial figure of 0.181 ns, which was taken
       before the trunk rule and the incremental route, and its wording of
       the test and of the chain placement did not match the code.
     - Minor
     - Corrected from run R44.
     - Run R44
   * - TR-1
     - The leaf buffer was chosen by distance alone, so 9 of the 16 moves on
       R44's tree took a full leaf net to 9 or 10 loads and made the split
       put a clone on the net above it, which the split visits only once and
       can leave at 9 loads, over the fanout limit of 8.
     - Moderate
     - The move takes the nearest leaf buffer with fewer than 8 loads (5 of
       16 moves on R44's tree still find every leaf below full), and the
       split repeats until it splits no net (commit e818467). Tried on R44's
       tree database: 5 splits, then none, and no clock net over 8 loads.
     - Run R47 tree stage log
   * - TR-2
     - A register with no leaf buffer below its net, or whose net drives
       only inverters or clock gates, stays, and that net is a trunk by the
       requirements but a leaf net by the trunk rule.
     - Moderate
     - The tree stage stops with FLW-0973 when a register is left (commit
       e818467). R44's tree and trial T47 left none.
     - Run R47 tree stage log
   * - TR-3
     - The gain is shown on the global route only. T47's registers spread
       over 0.194 ns after the balance, against 0.382 ns in trial R46, with
       18 leaf pass cells against 88 and the leaf net count unchanged.
     - Moderate
     - Closed. Routed skew 0.209 / 0.180 / 0.156 ns in runs R47 and R48,
       trunk checks PASS in R48 (977 trunk nets, 0 spacing places).
     - Runs R47 and R48
   * - TR-4
     - The distance from a moved register to its leaf buffer is unbounded
       (24 to 229 um on R44's tree) and was not logged.
     - Minor
     - Every move is logged with its distance and the leaf's load count.
       The clock slew bar of 0.4 ns at sign-off covers the longer leaf nets.
     - Run R47 tree stage log and clock report
   * - TR-5
     - A moved register captures about one buffer level later, so the
       paths into it lose hold and the paths out of it lose setup.
     - Minor
     - Met in run R48: hold +0.235 / +0.152 / +0.068 ns in both modes,
       setup at slow in func +0.030 ns.
     - Run R48
   * - TR-6
     - The leaf pass guard reported the registers that it leaves unpadded
       on one line per net only.
     - Minor
     - Each pass line now gives the count of registers left unpadded.
     - Run R47 global route log
   * - TR-7
     - The specification did not say whether a net that feeds leaf buffers
       and drives a register is a trunk (row LB-5).
     - Minor
     - The specification now says that such a net is above the last buffer
       level and so a trunk, and that the tree stage moves its registers
       down, so that every clock net drives tree cells only or sinks only.
     - Specification, Clock distribution
   * - TR-8
     - In T47 the SRAM clock pins arrive up to 0.12 ns earlier after the
       tree stage (2.149 ns against 2.270 ns at the earliest, placement
       parasitics), although none moved. The tree passes added one delay
       cell fewer, which is the likely cause; it was not checked.
     - Minor
     - The SRAM read setup and the bank input hold at sign-off.
     - Run R47
   * - SP-1
     - Lane taps take only sinks named after a lane, so every spare flop would
       hang on a region tap. Spare flops in regions over the bank block that
       had no sinks would add H-tree branches and taps there, the trunk
       detours of run R44 (0.332 ns of skew), and a lane's spares would sit on
       another tap than the lane's registers.
     - Major
     - At the tree stage a spare flop in a lane's channel joins the lane tap,
       and a spare flop in a region without other sinks joins the nearest
       region that has some (``flow/clock_tree.tcl``), so the spares add no
       tap.
     - Trial T49 and run R49 tree stage logs
   * - SP-2
     - The spare flops' scan enable was wired to the port net ahead of the
       port buffer, which repair would buffer again, and the check compared
       the net's name.
     - Major
     - Each spare flop takes the scan enable net of the flop it follows, and
       the check traces the pin back to the ``scan_en`` port.
     - Floorplan check
   * - SP-3
     - Clusters are spread by area and chains by flop count, so the southern
       chains take more spares, and the spread of chain lengths can pass the
       check's bar of 10 flops.
     - Moderate
     - The chains stay even in their working flops, which the check holds
       to 10 flops, and the spares join the chain nearest to them (3 to 35
       flops a chain in trial T49, 4% on the longest chain).
     - Floorplan check, scan shift check
   * - SP-4
     - A spare flop spliced behind the shortest chain within 300 um could add
       up to 300 um of wire to a working register's output.
     - Moderate
     - The first flop of a cluster goes behind the nearest flop that can take
       it and the second behind the first.
     - ``flow/spare_cells.tcl``
   * - SP-5
     - No sign-off logic check had been run with the spares, and the
       four-state check simulates the RTL only.
     - Moderate
     - A sign-off run of structure, equiv, rtl, crossings and gatesim on
       R48's final database with the clusters of an earlier form of the
       script added (not legalized, not routed) passed before the trial.
       The specification says that the four-state check covers the RTL only.
     - Probe before T49, run R49 sign-off
   * - SP-6
     - The spare flops are not ``dont_touch``, so a repair may size them.
     - Minor
     - The specification says so, and the check takes any size of the scan
       flop.
     - Specification, Spare cells
   * - SP-7
     - The route-stage sizing did not skip ``dont_touch`` cells, and the
       specification did not say that a change must clear ``dont_touch``.
     - Minor
     - The sizing leaves ``dont_touch`` cells out, and the specification
       says that a change clears it on what it takes.
     - ``flow/eco_sizing.tcl``, specification
   * - SP-8
     - The specification's rules and figures did not match the script.
     - Minor
     - The specification gives the grid, the margins, the splice rule and
       the counts measured on R48's netlist.
     - Specification, Spare cells
   * - SP-9
     - The check passed a spare on a gated clock, did not check tie fanout,
       and gave no count per unit.
     - Minor
     - The check now fails a spare behind a clock gate or a tie with more
       than eight loads, and prints the cells of each unit's cluster. Open:
       its fault case removes a unit cluster only.
     - Floorplan check and its fault case
   * - SP-10
     - The coverage loop had no bound.
     - Minor
     - It stops with an error after 100 added clusters.
     - ``flow/spare_cells.tcl``
   * - SP-11
     - The power of the spares was not estimated.
     - Minor
     - About 1.2 mW for 98 flops on every edge, and the measured figure in
       the run record.
     - Run R49
   * - SP-12
     - The route-stage sizing margin rose from 0.02 to 0.12 ns without a
       reason.
     - Minor
     - The configuration derives it from the 0.10 ns target and the 0.047 ns
       that sign-off read better than the route stage in run R48.
     - ``flow/config.mk``
   * - SP-13
     - The script opened with a summary and some step comments did not name
       an action, and the integration notes' chain lengths will change.
     - Minor
     - The script and the specification were reworded. The integration notes
       take the chain lengths of the release run.
     - Integration notes
   * - RF-1
     - Leaving out a shared gate repeats up the cone, and the readout's own
       unnamed gates could leave the fence.
     - Moderate
     - The regions log names every gate left out and the net that takes it
       out. On R48's netlist 14 gates leave, the three gates of lane 0's window
       enable on the worst R48 path among them, and the fence keeps 2,576
       cells.
     - Trial T49 placement log
   * - RF-2
     - A lane's read grant gate stays in the fence, since all its loads are
       there, so three or four of its input nets per lane cross the bank rows
       where one net would do.
     - Moderate
     - Open. None of those paths is among the 20 worst endpoints of R48.
     - Runs R48 and R49 worst endpoints
   * - RF-3
     - The specification did not say that the rule repeats or what it
       removes.
     - Minor
     - The specification now says both.
     - Specification, Floorplan
   * - TS-1
     - A register alone in its region moves to another region's tap, which
       can hang under another level-1 node of the H-tree than its lane's
       tap, so its paths share only the root and level 0 with their launch
       clock (the 0.29 ns of run R40).
     - Major
     - Withdrawn. The next form leaves the sinks and moves the tap of such a
       region to the middle of its sinks, clear of the keep-outs.
     - Open
   * - TS-2
     - The rule never compares the new tap with the old one, so a sink
       beside a free tap can move a region pitch away, 0.2 to 0.3 ns later
       at slow, against the 0.30 ns skew bar.
     - Major
     - Withdrawn with TS-1.
     - Open
   * - TS-3
     - The distance to a tap ignores the macros, so a sink can join a tap
       across a bank row, the cause of R49's 154 ps.
     - Major
     - Withdrawn with TS-1. A new rule must test the path from the tap to
       its sinks against the keep-outs.
     - Open
   * - TS-4
     - The code memory's clock pin could move with a small region.
     - Moderate
     - Withdrawn with TS-1. Macro clock pins keep their region's tap.
     - Open
   * - TS-5 to TS-8
     - The spare rule measures to the region center and not to the tap
       point, a region left with group gates alone still gets a branch, a
       setting without any large region leaves sinks unclocked, and the
       threshold of 4 had no reason.
     - Moderate and Minor
     - Withdrawn with TS-1. The spare rule of release 2.3 stays as it was
       run in R49.
     - Open
   * - SS-1
     - The splice rule that takes the larger of the two scan hops has no
       bound and no macro test, so a spare can still drive a wire across a
       bank row.
     - Major
     - Kept back. The splice stays as run in R49 until a rule with a bound
       and a keep-out test is written.
     - Open
   * - SS-2
     - Taking the larger hop ignores the hop that the splice replaces, so it
       can add wire to a working register's output.
     - Moderate
     - Kept back with SS-1.
     - Open
   * - SS-3
     - The placed-design gate checked only the macros' supply pins, so CI
       passed R49's 1,222 open supply pins.
     - Moderate
     - The gate now checks the supply pins of macros and ``dont_touch``
       cells, which the final ``global_connect`` cannot reach. It fails on
       R49's placement (1,222 pins) and passes on trial T50's.
     - ``flow/check_placed.tcl``, CI
   * - SS-4, SS-5
     - Short scan hops between different clock trees may need hold buffers,
       and the specification did not state the splice cost or the supply
       connection.
     - Minor
     - The specification states the supply connection. The splice text
       stays as run.
     - Specification, Spare cells
   * - FE-1
     - The repair in the fill step routes after the trunk's spacing
       obstructions are gone, so a new wire can come within 0.42 um of a
       trunk wire.
     - Major
     - Withdrawn. The buffer fallback belongs in the route stage's own
       passes, behind the obstructions.
     - Open
   * - FE-2 to FE-8
     - The repair did not read the router's DRC report, had no antenna round
       (one was added for trial T51), did not gate setup and hold, did not bound
       the buffer's move, missed clock nets that the database does not mark,
       was missing from the finish stage's key for the settings it reads,
       and was not in the specification.
     - Moderate and Minor
     - Withdrawn with FE-1. Its run on R49's database (trial T51) is recorded as
       evidence for the fallback.
     - Run R49 record
   * - TP-1
     - The middle of the sinks can itself lie in a keep-out, and the tap then
       moves to the free edge nearest that point, wherever the sinks are. The
       rule tests neither the point nor the path to the sinks against the
       macros, as row TS-3 asked of a new rule. In the fourth row of regions,
       the region just west of the center line holds lane 0's registers
       north of their band in the center channel and lane 1's registers in
       the strip above lane 1's Q bank, west of the corridor. With one of
       each, the middle falls in the Q bank's keep-out and moves to its north
       edge inside the corridor, and legalization can only take the tap west,
       since the readout fence stands north. The channel register is then
       about 240 um from its tap round the bank corner, and with three
       channel registers the tap goes into the center channel and the strip
       register is as far. R49's fault was about 260 um of such wire (154 ps
       at typical against 150 ps). The tree log counts the moved taps but
       names none, so trial T53 cannot show that no such case occurred.
     - Major
     - The tap stands on a register of its region and is not moved to a
       free edge again, also where the register lies in the margin of a
       keep-out between stacked banks (a first build of R50's tree moved
       such a tap 190 um across lane 2's bank). Registers on both sides of
       a bank still leave one side far from the tap, and the tree stage
       now prints each moved tap with its farthest sink. The detailed
       placement of the tree stage can still move a tap off a full strip:
       in R50 eleven of twelve taps stand within 80 um of their register and
       ``clk_core_heseswn`` 193 um away, across lane 2's bank.
     - ``flow/clock_tree.tcl``. The tree log and the clocks check at typical
       of run R50.
   * - TP-2
     - A moved tap can stand across a bank row from its parent node, so the
       trunk crosses the bank where the leaf wire did. In trial T53
       ``clk_core_hwsenwn`` stands north of lane 1's Q bank, while its parent
       ``clk_core_hwsenw`` stands in lane 1's channel, on the boundary between
       the third and fourth rows of regions. A trunk net runs on Metal4 and
       Metal5 only, and over a bank only Metal4 runs north-south, in the gaps
       between the bank's supply pins if at all. The net must take such a gap
       at the trunk's width and spacing or go round the bank through the
       center channel or the west strip, about 940 um instead of 280 um.
       Placement parasitics miss the detour, and a trunk detour set run R44's
       routed skew at 0.332 ns (row LB-5).
     - Moderate
     - Open
     - The trunk route, the trunk and trunk spacing checks and the clock
       report of run R50.
   * - TP-3
     - Spare flops weigh in the middle like working registers, also those
       hung on the region from a region without sinks, and the choice of
       region for such a spare still measures to the region center (row
       TS-5), which is no longer where a moved tap stands. A region with one
       register and a spare pair hung on it from a region a pitch away puts
       its tap two thirds of the way to the pair, about 200 um from the
       register. The spare flops' clock pins are in the same slew check.
     - Moderate
     - Spare flops and SRAM clock pins are left out of the mean. The choice
       of region for a lone spare still measures to the region center.
     - ``flow/clock_tree.tcl``. The clocks check at typical of run R50.
   * - TP-4
     - The specification says that the tap stands at the middle of its sinks
       so that its leaf tree crosses no bank row. It does not say that spare
       flops count in the middle or that a middle inside a keep-out moves
       again to a free edge, and the claim on bank rows holds only for sinks
       on one side (TP-1). The commit and the tree log say "over a macro"
       where the test is the keep-out, which adds the halo and 2 um. The text
       gives R49's 154 ps without the sign-off bar of 150 ps at typical that
       the rule must meet, and it carries status (on main, judged at the
       global route only), which belongs in the README and the run records.
     - Minor
     - The specification states the rule as it now stands, with the 150 ps
       limit and the tree log, and leaves the status to the README and the
       run records. The log and the comment speak of the keep-out.
     - Specification, Clock distribution
   * - TP-5
     - The tap is created at the raw middle, off the row grid, and in a
       region with one register right on top of it. The middle can fall in
       the corridor under the readout fence or in a blocked gap, and a spare
       hung from a region further north could draw it into the fence.
     - Minor
     - Detailed placement in the tree stage legalizes the tap with the rest,
       after the tree builder has built the leaf tree from the raw point. A
       middle clear of the keep-outs lies over rows except in the corridor
       and the blocked gaps, and from there the tap goes to the nearest free
       sites, never inside the fence, which takes only its members. The
       sinks of a region under the rule all lie below the fence. In trial
       T53 the lone register's tap stands beside it.
     - Trial T53, tree stage
   * - TP-6
     - The moved taps end the equal path lengths of the H-tree, since the
       wire from a level-5 node to its tap now runs anywhere in the region,
       up to a region pitch beyond the half pitch to its center.
     - Minor
     - The balance passes measure the latest register arrival of every leaf
       tree, on placement and on global-route parasitics, and pad the early
       ones, so they rest on no equal lengths. In trial T53 the registers
       spread over 0.183 ns after the balance, against 0.195 ns in R49.
     - Trial T53. The clock report of the full run (0.30 ns at slow).
