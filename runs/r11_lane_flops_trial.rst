==================================================
R11 Separate lane flops, margins and chain removal
==================================================

Trial run on commit 0ac156a, eight threads, from synthesis to global
routing, beside the sign-off of R10. The four lanes now have their own
control flops (8,043 scan flops), the repair uses 0.1 ns of hold margin, 30%
slew margin and 20% capacitance margin, and the rebuffer chains are stripped
after the repair at global routing too.

.. code-block:: text

   synth_keep: 80 lane control flops kept
   scan: 8043 flops on 8 chains, 1 lockup latches
   worst slack max -0.340 / -0.163 / -0.010    (placement: before repair, after, after chain removal)
   cts: clk_core registers: 7958 clock pins, arrival 2.414 to 3.008 ns, mean 2.583 ns
   cts: clk_core SRAMs: 17 clock pins, arrival 2.585 to 2.946 ns, mean 2.706 ns
   [INFO RSZ-0032] Inserted 955 hold buffers.
   cts: 85 rebuffer cells in chains
   worst slack max -0.31                       worst slack min 0.10
   Total          2734544        583206           21.33%             0 /  2 /  6
   repair_timing (global route)  WNS -0.590 ns, 79 endpoints left; hold -0.221 ns left
   global_route: 79 rebuffer cells in chains
   Command terminated by signal 9   Peak memory: 35376152KB.

Against R10, the global route overflow fell from 31 to 6 and the setup at
global routing from -1.166 ns to -0.590 ns (79 endpoints). The worst path
after the tree runs from ``u_lane3.add_window`` to ``u_lane3.store_sum_i[3]``:
about 6.5 ns of ripple-carry adder at slow on placement wires, with the
capture clock 0.41 ns earlier than the launch clock. The hold margin of 0.1 ns
took 955 hold buffers at the tree (688 in R10).

The chain removal inside an incremental global route grew to 35 GB and the
kernel stopped it, so the run ended there and commit 5d21ef6 takes that step
out again. Nothing after global routing was run.
