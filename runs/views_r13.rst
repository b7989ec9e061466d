=========================
Hand-off views of run R13
=========================

The hand-off views were written by ``make views`` and read back by ``make
views-check`` at commit ac6d68a, from the routed block of run R13 (commit
8bfc1e7). The inputs were ``build/flow/results/6_final.odb`` and
``6_final.gds`` in a copy of the R13 build folder and the graded Liberty in
``build/grade/lib``. No flow stage was run again. Every OpenROAD session ran
on four threads, one at a time. ``make views`` took 2 min 33 s, ``make
views-check`` 3 min 39 s and ``make views-check-fault`` under a second.

Views
-----

All files are in ``build/views``.

=======================================  ==============================================================
File                                     Content
=======================================  ==============================================================
``hoodoo_corr.gds``                      Layout, copied from the finish stage
``hoodoo_corr.lef``                      Abstract with the pins, and obstructions over the die on
                                         Metal1 to Metal5 and TopMetal1
``hoodoo_corr.v``                        Netlist of the final database, antenna diodes included
``hoodoo_corr_slow_1p08V_125C.lib``,     Timing view of each corner, written in a session of its own
``hoodoo_corr_typ_1p20V_25C.lib``,       from the func constraints without driving cells
``hoodoo_corr_fast_1p32V_m40C.lib``
``hoodoo_corr_slow_1p08V_125C.spef``,    Extraction of each corner, capacitance scaled by 1.12, 1.0
``hoodoo_corr_typ_1p20V_25C.spef``,      and 0.88
``hoodoo_corr_fast_1p32V_m40C.spef``
``hoodoo_corr_func.sdc``,                The constraints of each mode without ``set_driving_cell``
``hoodoo_corr_shift.sdc``
=======================================  ==============================================================

Changes
-------

The extraction rules are nominal, and sign-off scales the extracted
capacitance by 1.12 at slow and 0.88 at fast. The views took the nominal
extraction at every corner, so the slow view gave ``res_valid`` 0.14 ns
early. Each corner's SPEF is now scaled with ``adjust_rc`` before it
is written, and the corner's timing view is written from it. The typical SPEF
matches the flow's ``6_final.spef`` apart from its date line.

The flow's netlist leaves the 259 antenna diodes out with the fill, while
the layout and the SPEF contain them. Read against that netlist, the three
SPEF files gave more than 1,000 reader warnings on ``ANTENNA_*`` names
(STA-1648 and STA-1650, up to the message limit) and left 21 drivers
partially unannotated at each corner, because their RC trees pass through a
diode pin. ``make views``
now writes the netlist from the final database and leaves out only cells
without signal pins. Apart from the diodes it is the same as
``6_final.v``.

``write_abstract_lef -bloat_occupied_layers`` ends every obstruction at the
lowest shape, 10.71 um above the south edge, which left that strip open to
the chip's router on every layer. The integration notes keep the chip off
every layer below TopMetal2 over the block, so the obstructions are now
widened to the die.

The SDC of both modes is written the way that the func one was, and the copy
of the flow SDC (both modes in one, ``scan_en`` free) is no longer handed
off.

===========================================  ==================  ==================
Figure                                       Before              After
===========================================  ==================  ==================
Slow ``res_valid`` clock-to-out at the pin   3.767 ns            3.905 ns
Slow ``res_ready`` setup at the pin          0.995 ns            1.122 ns
Slow ``smp_data[30]`` hold at the pin        1.448 ns            1.498 ns
Fast ``res_valid`` clock-to-out at the pin   1.638 ns            1.579 ns
Fast ``res_ready`` setup at the pin          0.295 ns            0.249 ns
SPEF reader warnings, one session            over 1,000          0
Partially unannotated drivers, each corner   21                  0
Open strip along the south edge              10.71 um            none
===========================================  ==================  ==================

The before figures of the timing views come from the same scripts with a
scale of 1.0 at slow and fast. The clock-to-out figures are at the 30 fF
budget load.

Read-back
---------

``scripts/read_views.tcl`` links the netlist in OpenROAD against the graded
cell and SRAM Liberty and the kit's LEF, reads the three SPEF files and the
SDC of each mode (a session per mode), and runs ``check_setup``.
``scripts/read_views_abstract.tcl`` reads the abstract on the kit's
technology LEF and the three timing views, and compares their pins with the
netlist's ports. ``scripts/read_views_gds.py`` reads the GDS in KLayout.

============  ==================================================================================
View          Result
============  ==================================================================================
Netlist       68,943 instances of 54 masters, 9 SRAM macros, 223 ports, linked
SPEF          68,384 nets at each corner, 958 unannotated drivers and none partially annotated.
              The 958 are output pins with no load (638 clock tree dummy loads and 320 unused
              SRAM outputs).
SDC           Both modes read with clocks ``clk_core`` and ``clk_reg``, and ``check_setup``
              reports nothing in either
Abstract      2439.360 x 1534.680 um, 223 signal pins (126 on the north edge on Metal4, 79 on the
              west and 18 on the east edge on Metal3), each a netlist port with its direction.
              ``VDD`` has 32 and ``VSS`` 33 TopMetal1 stripes. The obstructions cover the die on
              Metal1 to Metal5 and TopMetal1.
Timing views  1 cell and 225 pins at each corner, with 120 setup, 117 hold, 100 clock-to-output
              and 4 clock tree path arcs. ``scan_en``, ``test_mode``, ``VDD`` and ``VSS`` carry
              no arc.
GDS           Top cell ``hoodoo_corr``, bounding box 0 0 to 2439.360 1534.680 um, the die. 34
              layers carry shapes and none is on TopVia2 or TopMetal2. The top places 724,824
              instances of 73 cells, among them 8 two-port and 1 single-port SRAM.
============  ==================================================================================

``make views-check-fault`` builds a damaged set with
``tests/cases/views_fault.py`` (the fast view cut in half, the abstract
without ``smp_valid``) and runs the abstract read-back on it:

.. code-block:: text

   views: FAIL abstract lacks the netlist port smp_valid
   [ERROR STA-0164] build/views_fault/views/hoodoo_corr_fast_1p32V_m40C.lib line 2630, syntax error
   views: FAIL fast Liberty build/views_fault/views/hoodoo_corr_fast_1p32V_m40C.lib unreadable: STA-0164
   views: port timing not checked, because a view failed

Port timing against the budgets
-------------------------------

The read-back times each view in a test top that instantiates the block,
with propagated clocks at its pins, zero external delays and 30 fF on the
outputs. The constraints refer the external delays to the mean register clock
arrival, so each figure is referred to that arrival, taken from the netlist
and SPEF without the derates because the views carry none. A setup
requirement gains the arrival, and a hold requirement and a clock-to-out lose
it. The budget is the period less the external delay of the interface
specification (section Timing at the ports) and the clock uncertainty.

=========================  ======================  =========  ======  ========  ======
Ports                      Figure                  Budget     Slow    Typical   Fast
=========================  ======================  =========  ======  ========  ======
Sample and ``res_ready``   Setup requirement       <= 4.153   3.412   2.013     1.259
Sample and ``res_ready``   Hold requirement        <= -0.050  -0.792  -0.507    -0.352
Result outputs             Clock-to-out, longest   <= 3.753   1.615   0.943     0.569
Result outputs             Clock-to-out, shortest  >= 0.050   0.766   0.456     0.288
Register inputs            Setup requirement       <= 21.780  2.878   1.721     1.095
Register inputs            Hold requirement        <= -0.050  -0.480  -0.296    -0.198
Register outputs           Clock-to-out, longest   <= 21.780  1.093   0.656     0.406
Register outputs           Clock-to-out, shortest  >= 0.050   0.638   0.389     0.253
=========================  ======================  =========  ======  ========  ======

All figures are in ns, and every group is within its budget at every corner.
The mean register clock arrival without derates is 2.290, 1.466 and 1.010 ns
on ``clk_core`` and 0.582, 0.386 and 0.279 ns on ``clk_reg`` at slow, typical
and fast. The views give the clock tree path of ``clk_core`` as 1.996 to
2.493 ns at slow, 1.280 to 1.593 ns at typical and 0.885 to 1.094 ns at
fast (rising edge). The worst ports at slow:

.. code-block:: text

   views: slow  core_in  clk_core setup           res_ready         1.122    2.290    3.412    4.153  within
   views: slow  core_in  clk_core hold            smp_data[30]      1.498    2.290   -0.792   -0.050  within
   views: slow  core_out clk_core clock-to-out max res_valid         3.905    2.290    1.615    3.753  within
   views: slow  reg_out  clk_reg clock-to-out max reg_rdata[3]      1.674    0.582    1.093   21.780  within

Failed or unchecked
-------------------

Nothing failed. These limits of the views remain:

* ``write_timing_model`` sets the derates aside, so the views carry neither
  the grade's derates nor clock uncertainty. In a separate session on the
  routed database with the slow SPEF and the func SDC of these views,
  ``res_valid`` arrived at 3.906 ns without the derates, as the view gives
  it, and at 4.337 ns with them. You must apply the grade derates and the
  uncertainty at the top. Note that OpenSTA derates the views' setup and
  hold arcs only by ``-cell_check``, which the grade does not set.
* Each clock-to-output arc has one table, taken from the latest path, so the
  shortest clock-to-out rows are those of each port's latest path. Hold at the
  top on the block's outputs is optimistic by the spread between each port's
  earliest and latest path, which was not measured.
* With ideal clocks, OpenSTA takes the views' clock tree path back out of
  every arc. You must time the views with propagated clocks.
* The timing views list ``VDD`` and ``VSS`` as plain input pins, not as
  supply pins.
* ``report_lib_cell`` and ``full_name`` of an arc set end OpenROAD with
  signal 11 on these views, at the clock tree path arcs, which have no
  related pin. The read-back lists the arcs through their sets instead.
* The mode SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``
  and name inner cells and pins, so they can be read only on the flat
  netlist with the sign-off installation present.
* Only func has timing views. The scan ports' func arcs are written, but
  neither they nor the resets (setup arcs only, 7.2 ns bound) were compared
  with a budget, and shift (18 ns on every port at 40 ns) was not compared.
* The abstract carries no antenna data on its pins.
* The pin order along each edge, the GDS pin labels against the abstract,
  and the netlist against the GDS were not checked here. The GDS carries no
  metal fill.

Views of run R14
----------------

``make views``, ``make views-check`` and ``make views-check-fault`` ran
again at bdabd94 on the routed block of run R14, which is the closing
database. Every view read back (69,089 netlist instances of 54 masters,
9 macros, 223 ports; the GDS and the LEF are exactly the die). The port
timing stays within every budget. Referred to the mean register clock
arrival without derates, in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Budget
     - Slow
     - Typical
     - Fast
   * - Sample inputs and ``res_ready``
     - setup
     - at most 4.153
     - 3.399
     - 2.016
     - 1.261
   * - Sample inputs and ``res_ready``
     - hold
     - at most -0.050
     - -0.874
     - -0.559
     - -0.362
   * - Result outputs
     - clock-to-out, longest
     - at most 3.753
     - 1.569
     - 0.919
     - 0.559
   * - Result outputs
     - clock-to-out, shortest
     - at least 0.050
     - 0.771
     - 0.462
     - 0.295
   * - Register inputs
     - setup
     - at most 21.780
     - 2.773
     - 1.666
     - 1.065
   * - Register outputs
     - clock-to-out, longest
     - at most 21.780
     - 1.088
     - 0.654
     - 0.405

Views of run R27
----------------

``make views`` and ``make views-check`` ran in run R27's checkout (commit
183aa8d, flow files of c23f673) on its routed block, which passes sign-off.
Every view read back: 69,388 netlist instances of 54 masters, 9 macros and
223 ports; the abstract is 2439.360 x 1534.680 um with 126 north, 79 west
and 18 east signal pins; the GDS places 726,640 instances of 73 cells. The
port timing stays within every budget. Referred to the mean register clock
arrival without derates (2.392, 1.530 and 1.054 ns on ``clk_core`` and
0.582, 0.386 and 0.279 ns on ``clk_reg`` at slow, typical and fast), in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Budget
     - Slow
     - Typical
     - Fast
   * - Sample inputs and ``res_ready``
     - setup
     - at most 4.153
     - 3.175
     - 1.903
     - 1.204
   * - Sample inputs and ``res_ready``
     - hold
     - at most -0.050
     - -0.927
     - -0.557
     - -0.362
   * - Result outputs
     - clock-to-out, longest
     - at most 3.753
     - 1.552
     - 0.910
     - 0.553
   * - Result outputs
     - clock-to-out, shortest
     - at least 0.050
     - 0.746
     - 0.449
     - 0.288
   * - Register inputs
     - setup
     - at most 21.780
     - 2.819
     - 1.688
     - 1.077
   * - Register inputs
     - hold
     - at most -0.050
     - -0.557
     - -0.333
     - -0.218
   * - Register outputs
     - clock-to-out, longest
     - at most 21.780
     - 1.089
     - 0.655
     - 0.405
   * - Register outputs
     - clock-to-out, shortest
     - at least 0.050
     - 0.622
     - 0.379
     - 0.248

The worst port of each group is ``res_ready`` for the sample inputs at every
corner, ``res_valid`` (longest) and ``res_lag[4]`` (shortest) for the
results, ``reg_req`` and ``reg_addr[3]`` (``reg_addr[6]`` at fast) for the
register inputs, and ``reg_rdata[12]`` and ``reg_rdata[30]`` for the register
outputs. The limits of the views listed above for R13 still hold.

Views of run R32
----------------

``make views`` and ``make views-check`` ran in run R32's checkout (commit
2b3cd60) on its routed block, which passes sign-off and the trunk check.
Every view read back: 69,354 netlist instances of 54 masters, 9 macros and
223 ports; the abstract is 2439.360 x 1534.680 um with 126 north, 79 west
and 18 east signal pins; the GDS places 723,595 instances of 73 cells. The
port timing stays within every budget. Referred to the mean register clock
arrival without derates (2.383, 1.525 and 1.052 ns on ``clk_core`` and
0.579, 0.384 and 0.277 ns on ``clk_reg`` at slow, typical and fast), in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Budget
     - Slow
     - Typical
     - Fast
   * - Sample inputs and ``res_ready``
     - setup
     - at most 4.153
     - 3.143
     - 1.909
     - 1.212
   * - Sample inputs and ``res_ready``
     - hold
     - at most -0.050
     - -0.922
     - -0.559
     - -0.367
   * - Result outputs
     - clock-to-out, longest
     - at most 3.753
     - 1.588
     - 0.927
     - 0.560
   * - Result outputs
     - clock-to-out, shortest
     - at least 0.050
     - 0.742
     - 0.443
     - 0.282
   * - Register inputs
     - setup
     - at most 21.780
     - 2.768
     - 1.662
     - 1.062
   * - Register inputs
     - hold
     - at most -0.050
     - -0.561
     - -0.340
     - -0.220
   * - Register outputs
     - clock-to-out, longest
     - at most 21.780
     - 1.094
     - 0.658
     - 0.407
   * - Register outputs
     - clock-to-out, shortest
     - at least 0.050
     - 0.658
     - 0.402
     - 0.261

The worst port of each group is ``res_ready`` for the sample inputs at every
corner, ``res_valid`` (longest) and ``res_lag[4]`` (shortest) for the
results, ``reg_req`` and ``reg_addr[6]`` for the register inputs, and
``reg_rdata[12]`` and ``reg_rdata[30]`` (``reg_rdata[24]`` at fast) for the
register outputs.
