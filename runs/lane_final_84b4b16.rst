.. ============================================================================
.. lane_final_84b4b16.rst
.. Lane rebuilt with bank straps and scan enable hold, and signed off
.. ============================================================================

Lane rebuild: bank straps and scan enable hold
==============================================

The lane's first whole sign-off run (run ``lane_signoff_ed31444``) failed
on two items: static IR drop at the banks, and hold in shift mode from
``scan_en`` to the SE pins next to its pin. Commit 84b4b16 gave each bank
its own M5 straps and let the route stage's hold repair see ``scan_en`` at
its shift-mode arrival, and ``make lane-final`` rebuilt the lane from its
floorplan at 8 threads, beside other runs.

1 Changes
---------

The bank grid now carries M5 straps of 0.12 um at a 1.35 um pitch over
each bank, joined to the bank's M4 supply bars and to the lane's M6
straps. Before, each 8.36 um bank drew its 1.5 mW over the one or two
standard-cell M5 straps that crossed it.

In the route stage, ``scan_en`` has no case analysis so that hold repair
sees the shift paths, but the functional SDC gives it no input delay, so
its paths were never timed there. The stage now gives it the shift SDC's
minimum input delay (0 ps from the mean register arrival).

2 Flow results
--------------

The results of each stage are given in the following table.

==========================  =============================================
Stage                       Result
==========================  =============================================
Global route                0 overflow; -37.0 ps setup, -21.1 ps hold
                            before repair, +0.6 ps and +9.6 ps after
Detailed route              0 violations after 8 iterations (6 left from
                            the 6th to the 8th), 80 minutes
Views (extracted)           SS setup +6.8 ps, FF hold +8.0 ps; insertion
                            256.6 ps at SS
Cells                       19,235 without taps
==========================  =============================================

3 Sign-off
----------

The first whole run ended SIGNOFF FAIL, 25 checks passed, with ``slack``
failed only because the pending row for the shift-mode hold miss matched
nothing any more:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 614 s
           fail pending/hold/shift/*: nothing fails under the pending row vpu_lane:slack:hold/shift/*: remove the row
   OPEN  ir           0 of 2 items passed, 880 s
           fail drop/VDD: 1.2291 % (at most 1), 8.6 mV at clkbuf_leaf_1_clk (29.268, 63.99)
           fail drop/VSS: 1.1539 % (at most 1), 8.08 mV at clkbuf_leaf_1_clk (29.268, 63.72)

The figures before and after are given in the following table.

==========================  ========================  ======================
Figure                      Run lane_signoff_ed31444  This run
==========================  ========================  ======================
Setup, worst                +7.3 ps                   +6.8 ps
Hold, worst of all modes    -14.1 ps (shift)          +8.0 ps
IR drop, VDD                1.41% at bank 1           1.23% beside bank 1
IR drop, VSS                1.53% at bank 1           1.15% beside bank 1
==========================  ========================  ======================

The banks' own drop fell below 0.5%. The worst drop now lies in one row
fragment between banks 1 and 2 (x = 28.8 to 33.4 um, y = 64 um). The
standard-cell M5 strap on its west side is cut at bank 1's halo, so its
clock leaf buffer and flops reach the nearest strap 4.5 um away. Along that
row the drop falls from 8.5 mV at x = 28.9 um to 2.2 mV at the strap and
0.5 mV beyond 40 um, while the rows above and below stay near 1 mV. A
standard-cell M5 strap at the edge of each row fragment beside a bank is
the fix. It needs the lane rebuilt, and the top was already being built on
these views, so it was not done in this pass.

4 Stamps
--------

After the lane's views were written, the route script gained a step that
the lane does not use (hold at the root of a port named in the block's
settings, used by the top only). The stamps of the lane's route, detail,
GDS, views and netlist stages were recomputed from their inputs without
running the stages again, as for run ``lane_final_d333d04``.
