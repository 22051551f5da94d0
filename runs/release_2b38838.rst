.. ============================================================================
.. release_2b38838.rst
.. Release 1.1 build: release 1.0 rebuilt and ECO 1 on its top
.. ============================================================================

Release 1.1 Build, at Commit 2b38838
====================================

This run rebuilt release 1.0 and built ECO 1 on its top, in one build
folder of a fresh clone, in one session on 2026-12-23, at 8 threads. It was
not one ``make signoff``: it took several invocations, because the ECO
stage and the testbench patch were finished while release 1.0's stages
were being rebuilt. Make redoes a stage only when the content of its inputs
changes, so each later invocation rebuilt only what its commit changed. The
invocations are given in the following table.

=========================  =======  ============  ================================================
Invocation                 Commit   Time (UTC)    Result
=========================  =======  ============  ================================================
make lane-final top-final  7e59e5e  08:45-11:34   both levels of release 1.0 to GDS
make signoff               338e7a3  11:43-11:58   lane sign-off PASS; the ECO stage stopped with
                                                  RSZ-3006 (record ``eco1_dev.rst``); stopped
make signoff-base          5e2ecd3  12:00-12:50   release 1.0's views, lane and top sign-off and
                                                  the project's scripts: all pass
make eco1-final            03a4b03  12:05-12:44   ECO 1's patch and first round; hold -6.0 ps
make eco1-final            e7d00a3  12:46-13:31   ECO 1's hold round and GDS
make signoff-eco1          2b38838  14:54-15:55   ECO 1's views, sign-off and scripts;
                                                  sign-off FAIL (clocks, goals), scripts pass
=========================  =======  ============  ================================================

Between 13:31 and 14:54 the machine stood idle; nothing was run. The last invocation ended at 15:55.

1 Release 1.0 Rebuilt
---------------------

Release 1.0's databases came out identical to run release_580ccfd: the
lane's and the top's final netlists, the lane's DEF, the top's ECO DEF and
the synthesized netlists compare equal, and the top's SPEF differs only in
its date line. The stage times, at 8 threads beside other jobs, are given
in the following table.

=====================  ==========  ===============================================
Stage                  Time        Result
=====================  ==========  ===============================================
Lane to global route   4 min
Lane detail route      39 min      0 violations
Top to clock tree      5 min       mean register arrival 440.7 ps at SS
Top global route       16 min      setup +5.5 ps, hold +0.3 ps
Top detail route       69 min      14,651 to 0 violations in 10 iterations
Top ECO                34 min      setup +44.9 ps, hold +9.7 ps
=====================  ==========  ===============================================

.. code-block:: text

   SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS (4 chains, 2263 flops)
   SCAN SHIFT PASS (20 chains, 14418 flops)
   XPROP PASS
   FLAT TIMING PASS   (func and shift, SS and FF)
   TARGETS PASS

Both sign-off runs recorded the same figures as release 1.0, so
``runs/signoff.csv`` did not change.

2 ECO 1
-------

``scripts/eco_cones`` found the same change as in development: 51 changed
endpoints, 18 new registers and clock gates, 112 gates copied. The stage
figures are given in the following table.

=============================  ===============  ============
Figure                         First round      Hold round
=============================  ===============  ============
Cells added                    139              4
Dead cells removed             46
Resizes undone                 2 (``_22608_``,  0
                               ``place2530``)
Placed cells moved             0                0
Fill cells cleared             5,216
Nets rerouted                  247              8
Route violations               1,336, 266,      to 0
                               226, 25, 0
Antenna violations             0                0
Setup at SS, after (ps)        +42.7            +36.0
Hold at FF, after (ps)         -6.0             +8.6
Time                           39 min           45 min
=============================  ===============  ============

The first round's hold miss:

.. code-block:: text

   Startpoint: stop_top_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sensor_if.hold_count_q[0]_reg
          232.5  232.5   clock network delay (propagated)
          310.1  310.1   clock network delay (propagated)
                  -6.0   slack (VIOLATED)

The new flops behind the hold counter's clock gate are clocked about 80 ps
after their chain neighbour, and the first round repaired their scan
inputs on estimated clock wires. The hold round (``eco/eco1_hold.tcl``)
repairs hold on the routed and extracted layout: 7 endpoints, 4 buffers.

3 ECO 1's Checks
----------------

The checks of ``make signoff-eco1`` are given below.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 83.273 ps (at most 60), u_sensor_if.hold_count_q[7]_reg/CLK; 8 of 5394 pins over
   VIEWS PASS (12 sessions), LIBERTY BOUNDS PASS (vpu_lane and vpu_top at SS, TT, FF)
   SCAN SHIFT PASS (20 chains, 14434 flops)
   XPROP PASS

The clock slew fails at the eight hold-counter flops, which the new
``ICGx1`` gate drives over about 22 um; the ECO placed them by their data
connections. The fix, not yet run, is a stronger gate or a clock buffer at
the gate's output in the hold round. The worst early and late ratios of
release 1.1's views are 0.9966 and 1.0041, as measured on release 1.0's
databases (integration notes, section 7).

4 Verdict
---------

.. code-block:: text

   FAIL  goals        5 of 6 items passed
         fail nets_rerouted: 561 (at most 500)
   SIGNOFF FAIL vpu_top_eco1 (not signed off): 28 passed; failed: clocks, goals; not applicable: antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.033286 hold_slack_ns=0.008582 cell_area_um2=4562.8 power_mw=182.31
   cells_added 143, cells_removed 46, cells_resized 0, cells_moved 0, nets_rerouted 561; drc 0; IR 1.12%
   FLAT TIMING PASS (func and shift, SS and FF; setup +10.2 ps at SS, hold +2.4 ps at FF)
   TARGETS PASS (sensor pin IR 0.05%)

DRC, power, IR, gate-level simulation, mutants and the other checks pass.
The router rewired more nets than the stage destroyed (561 against 255),
so the goal of 500 set before the first run is missed; it stays as set.
With two failing checks, ``vpu_top_eco1`` is not signed off,
``signoff run --release`` was not run on it, and release 1.1 is not
declared. The sign-off run recorded its figures in ``runs/signoff.csv``.
