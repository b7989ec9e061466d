=================================
ECO trial on the R12 routed block
=================================

The ECO stage (``make eco``, ``flow/eco.tcl``) repairs the routed block
between detailed routing and finishing. It reads the route stage's
``5_2_route.odb`` with ``5_1_grt.sdc``, extracts the wires with OpenRCX at
each corner, repairs slew, capacitance, fanout, setup and hold, legalizes the
new and resized cells with every other cell locked, routes again, repairs
antennas, fills the rows and writes ``5_4_eco.odb`` and ``5_4_eco.sdc``. The
finish stage takes these as ORFS's ``5_route`` result and runs the density
fill step, the final report and the GDS from them, so no stage writes a file
that another stage reads as its input.

The trial ran on copies of ``5_2_route.odb`` and ``5_1_grt.sdc`` of run R12
(build folder ``/var/cache/hoodoo/r12``), with the graded Liberty of that
run, in the build folder ``/var/cache/hoodoo/eco``, at commit f90d1f8 with
the stage added, on four threads (``NUM_CORES=4 flow/stage.sh eco``, then
``flow/stage.sh finish``).

Parasitics
----------

The platform's extraction rules are nominal. The sign-off command takes them
at 1.12 times their capacitance for the slow corner and 0.88 times for the
fast one, and one nominal extraction read for both corners, as the stock final
report does, showed setup +0.158 ns at slow where sign-off reads -0.301 ns.
The stage therefore scales the extracted capacitance for each corner
(``ECO_CAP_SCALE``) and reads one SPEF per corner with ``read_spef -corner``.
On the R12 database its figures before the repair match those of the
sign-off run on the R12 final database (``/var/cache/hoodoo/r12/so/full``):

.. code-block:: text

   eco: before slow setup WNS -0.301 ns, TNS -1.248 ns, hold WNS -0.012 ns
   eco: before fast setup WNS 1.844 ns, TNS 0.000 ns, hold WNS -0.040 ns
   eco: before slew 1, capacitance 0, fanout 12 violations
   eco: before 2 antenna violations
   sign-off: setup slow -0.30077 ns (13 endpoints, -1.244 ns), hold slow -0.01231 ns,
             hold fast -0.039532 ns (5 endpoints), slew 1 pin at slow, 2 antenna nets

Cause of the earlier failure
----------------------------

The first ECO attempt ended with 721,160 router markers. It was repeated here
on the route stage's own database of R12, with only the nets of the changed
cells unrouted, and the router stopped early in its first pass with DRT-1010
on 61 nets that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1913.585, 612.49) end=(1913.76, 611.94), layer Metal2 on net net1851

The router reads its own wiring back from the database with a turn into a
point with a wire extension as one diagonal segment. Within one session, as in
the antenna rounds of the route stage, it keeps its own copy and does not read
the database again, so the route stage never met this. The 61 nets are all
among the 4,405 nets of R12 whose wires carry extended points (many of them to
off-grid SRAM pins), and the pass stopped before it had read the whole block.
With every net that still carried an extended point unrouted as well (2,955
more, 3,464 in all), the first pass found 747,840 markers, in the same pattern
as the first attempt:

.. code-block:: text

   Viol/Layer      Metal1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0  27643      0   3483      0   1930      0    492
   Min Area             0 164684      0  22179      0   6716      0    199
   Short                0  41942      4 448990      5   9494      6  19066

Its total wire length was 4,295,556 um against 4,286,393 um at the end of the
route stage, so the markers lie in wiring that was read back rather than in
doubled wiring. Which part of the read-back breaks the checks (patch
rectangles, non-default rule wires or others) was not isolated. The older
database, the parasitics and the overwritten ``5_2_route.odb`` of the first
attempt were faults of their own (the stale copy read setup -2.62 ns before
the repair), but they did not cause the markers.

The stage therefore unroutes every signal net once the new cells are placed,
keeps the global route guides, gives new guides to the changed nets only
(``global_route -end_incremental``) and routes the whole block again. Antenna
rounds after that run in the same session and are incremental.

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 181 slew violations.
   [INFO RSZ-0035] Found 11 fanout violations.
   [INFO RSZ-0039] Resized 113 instances.
   [INFO RSZ-0038] Inserted 63 buffers in 79 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   setup WNS -0.347 -> +0.002 ns, 7 cells sized up, pins swapped on 3
   [INFO RSZ-0046] Found 66 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 62 hold buffers.
   eco: 245 new or resized cells, 69333 cells locked
   max displacement          150.8 u

Figures
-------

The full route of the trial converged like the route stage's first pass:

.. code-block:: text

   detailed_route (whole block):  30,249 markers at iteration 0, 10,016 at 1, 8,907 at 2,
                                  117 at 3, 0 at 4, in 54 min 13 s, peak 4,542 MB
   route stage of R12 (8 threads): 29,996 at 0, 9,847 at 1, 8,610 at 2, 177 at 3, 0 at 6, in 33 min

The trial stopped right after that pass, before the antenna rounds, with
STA-0341 (incomplete command at end of file), after 1 h 01 min and with a
peak resident size of 4.65 GB. ``flow/eco.tcl`` had been edited (one comment
line) while it ran, and OpenROAD reads a sourced script as it goes, so a
script must never be edited while a stage runs. No ``5_4_eco.odb`` was
written, so the figures after the ECO, the antenna rounds and the finish
stage are still missing. The stage was started again unchanged in the same
build folder, and its log is ``flow/logs/5_4_eco.log`` there.

==============================  =====================  ===================
Figure                          Before (R12 route)     After the ECO
==============================  =====================  ===================
Setup WNS / TNS at slow         -0.301 / -1.248 ns     -0.743 / -23.734 ns
Setup WNS / TNS at fast         +1.844 / 0 ns          +1.846 / 0 ns
Hold WNS at slow                -0.012 ns              +0.260 ns
Hold WNS at fast                -0.040 ns              +0.077 ns
Setup and hold at typical       not reported           not reported
Slew / capacitance / fanout     1 / 0 / 12             49 / 0 / 3
Antenna violations              2                      0
Router markers                  0                      0 after the first pass
==============================  =====================  ===================

The figures before and after are the ECO's own, from its extraction with the
capacitance of each corner scaled, before the repair and after the full
route. The repair had reached +0.002 ns of setup before routing, but by the
same extraction the block came out of the full route 0.44 ns worse than it
went in, with 49 slew misses at slow. On the R13 block the same extraction
after the route read 0.39 ns worse than sign-off did on the result (run R13F
in the R13 record), so this loss is not confirmed, while sign-off's routing
check found minimum-area and spacing violations in the ECO's route. Hold and antennas were closed. The same loss appeared on the
R13 block (runs R13E and R13F in the R13 record). The cause is not found: the
ECO's route differs from the route stage's (its guides are those of the
global route, kept for every unchanged net, and it routes every net at once),
and the paths that it slowed run through the whole block rather than through
the changed cells.

Open
----

The ECO now costs a full detailed route, 54 minutes on four threads for the
first pass, because the router cannot take the stored wiring back. An incremental route needs either a router that
reads its own wiring back, or the repair in the session of the route stage
(``POST_DETAIL_ROUTE_TCL``), where the router keeps its wiring in memory.

The clock nets are routed again as well, the trunk nets under their rule, so
``check-trunk`` and ``clock-report`` must be run on the ECO's output. Neither
was run in this trial, and neither was the sign-off command. The typical
corner is not among the flow's corners, so the ECO neither reports nor
repairs it. Sign-off's clock pin slew at typical (230.5 ps on 3 pins of R12
against 150) lies on clock nets, which the repair leaves alone. The finish
stage's own report still reads one nominal SPEF for both corners, so its
slack differs from the ECO's and from sign-off's. The repair sees new and
split nets without wire load (EST-0027), and legalization moved one new cell
by 150.8 um.

Erratum (run R26)
-----------------

Two faults of the flow's own extraction, found in run R26 (its record), bear
on the figures after the ECO (0.44 ns worse than before it) and the minimum area and spacing failures of its route. ``adjust_rc`` scales from the factor that it applied last, and that
factor outlives a new extraction, so the second extraction of a session read
every capacitance 1/0.88 times too high at both corners. And the extractor
drops the detailed router's minimum area patches from every wire that it
reads, so a database written after an extraction in the same session breaks
the minimum area rule wherever the router had patched it. The figures after
the repair here are therefore not what the routed block would have given;
they were not measured again.
