===========================================
R36 and R37 Clock gating trials to the route
===========================================

Trials of the clock gating for power, at six threads, from synthesis to
global routing, each beside another run. The power figures are estimates:
``openroad`` on the clock tree database with placement parasitics at typical,
with the sign-off activity of run R32's workload. Registers keep their
names, so their activity is the simulated one, and a register behind a new
gate toggles its clock at the gate's open rate, taken from the workload's
definition (lag groups 41%, dump 12.5%, readout 3.9%, input 12.5%, lane
stages 31%, sequencer 6%, window and bridge on register accesses only). The
renamed combinational cells get propagated activity. The same estimate on
run R32's own clock tree database gives 118.3 mW, against 118.6 mW at
sign-off.

R36, one feeder line per unit
-----------------------------

Commit 243a7c6: one gate per lag group, a gate on each group's dump
registers, gates on the readout, input, lane, sequencer and bridge banks
(30 gates), and each unit's gates fed from level 1 through a line of its
own.

::

   cts: H-tree of 6 levels, 59 trunk buffers, 51 taps, 1332 sinks, 30 clock gates moved and fed from level 1
   cts: 306 delay cells balance the clock tree
   cts: clk_core registers: 7958 clock pins, arrival 2.800 to 3.112 ns, mean 2.978 ns
   estimate: 89.2 mW (clock cells 31.9 mW), R32's tree 118.3 mW
   grt: balance over 81 leaf trees, latest register arrival 2.472 to 3.572 ns
   grt: 81 leaf trees, latest register arrival 3.521 to 3.902 ns after the balance (336 delay cells)
   worst slack max -0.14, min 0.06 after the global route repair

One leaf tree ended 0.6 ns after the others on global-route parasitics, and
the balance padded the other 80, which raised the insertion by about 0.9 ns
and left a spread of 0.38 ns, over the 0.30 ns bar. The design review (row
PG-1) showed that a lane's feeder line cannot cross its bank column from
north to south, so the lane gates were hung on the node above their region's
tap instead (commit 8d92988).

R37, unit gates in the place of a tap
-------------------------------------

::

   cts: 288 delay cells balance the clock tree
   cts: clk_core registers: 7958 clock pins, arrival 2.758 to 3.076 ns, mean 2.947 ns
   estimate: 88.5 mW (clock cells 31.2 mW)
   grt: balance over 81 leaf trees, latest register arrival 2.529 to 3.631 ns
   grt: 81 leaf trees, latest register arrival 3.586 to 4.064 ns after the balance (342 delay cells)

The late tree stayed. The registers behind each lane gate lie on both sides
of a bank macro (lane 0's in-stage registers from y 178 to 571 um, its access
registers from x 313 to 1233 um across the bank's 700 um), since the placer
spreads a lane's registers around its banks, and a gated tree has to go
round the bank.
On the tap trees the same registers hang on the tap of their own region. The
lane banks were left ungated (commit 89d4342), which gives up about 5 mW of
the estimate. Run R38 tried that form.
