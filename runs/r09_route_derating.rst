===========================================
R09 Global route derating and lane flops
===========================================

Trial runs on commit d13a11b, eight threads, from the floorplan to global
routing. The chain now starts with the clk_reg flops, the SRAM clock pins stay
where the tree builder put them, rebuffer chains are stripped after the tree,
and the repair after global routing is enabled again. Two global routes ran on
the same tree: A with a derating of 0.15 on Metal2 and Metal4 and 0.25 on
Metal3 and Metal5, and B with 0.12 and 0.25.

.. code-block:: text

   scan: chain 0, 1000 flops, 1 lockup latches, u_bridge.access_addr\[0\]$_DFFE_PP_ to ...
   worst slack max -0.635                      (placement, before repair)
   worst slack max -0.022                      (placement, after repair)
   cts: clk_core registers: 7916 clock pins, arrival 2.461 to 2.928 ns, mean 2.660 ns
   cts: clk_core SRAMs: 17 clock pins, arrival 2.677 to 2.863 ns, mean 2.756 ns
   cts: clk_reg registers: 86 clock pins, arrival 0.931 to 0.978 ns, mean 0.944 ns
   [INFO RSZ-0032] Inserted 648 hold buffers.
   cts: 62 rebuffer cells in chains
   worst slack max -0.05
   worst slack min 0.05

With the pins left in place, the SRAMs are clocked 0.10 ns after the
registers on average, against a lead of 0.17 ns that moving them two levels
up gave at the tree in R05 and lost after routing in R08. The 62 rebuffer
cells stripped after the tree had taken the setup slack from -0.05 to
-0.64 ns.

.. list-table::
   :header-rows: 1

   * - Route
     - Derating (vertical, horizontal)
     - Overflow, 5th round
     - Overflow, 10th round
     - Wire length (um)
   * - R08
     - 0.3, 0.3
     - not recorded
     - 636
     - 5,651,539 (R07)
   * - A
     - 0.15, 0.25
     - 963 gcells
     - 3 gcells, 41 in the layer table
     - 5,502,556
   * - B
     - 0.12, 0.25
     - 444 gcells
     - 0
     - 5,495,803

The 18 nets that crossed the top bank row upright in R08 now go round it
through the center channel. In A the last overflow sat at the head of that
channel (x = 1188 um, y = 742 um); in B nothing overflows, so 0.12 is kept.

The repair after route B fixed 87 slew and 8 capacitance misses (79 buffers,
63 cells resized), then started setup repair at -1.246 ns on 296 endpoints and
stalled at -0.797 ns on ``u_lane1.store_sum_i[15]`` for 1,190 rounds, about 20
minutes, when the run was stopped. The path starts at ``u_lane3.add_read``:
synthesis had folded the four lanes' equal control flops into one each, so
that one flop drove all four lanes across the die through five buffers
(1.1 ns), with its clock 0.37 ns later than the lane 1 capture clock. The 80
lane control flops were to be kept apart in synthesis from commit 2ecbe0b
on, but that commit put the keep on their output wires, which does not stop
the merge (see R10); commit 0ac156a puts it on the flop cells.

Not done in this run: detailed routing, and any check after global routing.
