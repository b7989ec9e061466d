==================================================
R33 Release run of release 1.1's flow from a clone
==================================================

Commit 3839634 (the head of main at the time, release 1.1's flow, trunk
route off) from a clean clone and an empty build folder, eight threads:
``make signoff``, ``make views``, ``make views-check``,
``make port-figures``, then
``signoff run signoff/hoodoo_corr.toml --release -j 8 --out build/signoff_release``.
The run started before R31 and ran beside R31 and R32.

Stages
------

::

   synth 0:45, floorplan 0:59, global_place 4:39, place 3:50, cts 3:02,
   global_route 12:43, detail_route 57:30, finish 3:39

Results
-------

The route stage printed R27's figures line for line (``eco: before slow
setup WNS -0.251 ns, TNS -3.447 ns``, ``eco: after_1 slow setup WNS 0.009
ns``). Sign-off in ``make signoff`` gave SIGNOFF PASS with 30 passed and the
record check 18 of 18 against R27's ``runs/signoff.csv``; DRC took 42 min.
The own checks gave the same results as R27: clock report PASS (skew 0.263 /
0.197 / 0.156 ns), scan shift, four-state and EM PASS, and the trunk check
FAIL with 332 of 1,912 trunk nets, so ``make signoff`` ended with an error.

::

   figures: ... cell_area_um2=1.199e+06 wire_length_um=4.2781e+06 power_mw=118.67 period_ns=7.2727 setup_slack_ns=0.009168 hold_slack_ns=0.01283 ...
   SIGNOFF PASS hoodoo_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` and ``make views-check`` passed, and the port figures
(``build/port_figures/figures.txt``) equal R27's file line for line. The
release run gave the same verdict and figures. Release 1.1's figures are
therefore reproduced from a clean checkout of a commit with its flow, with
the trunk check still failing.
