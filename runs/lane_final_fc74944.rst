.. ============================================================================
.. lane_final_fc74944.rst
.. Lane rebuild with the assertion guard and the bank straps
.. ============================================================================

Lane rebuild, assertion guard and bank straps
=============================================

The lane was built again by ``make lane-final`` at 8 threads, for two
changes that run ``lane_final_84b4b16`` and the top's run
``top_final_787c988`` called for:

- The lanes' assertions now start at the first reset, as the top's do
  (commit a31a0ef). In the top's gate-level runs the lanes are simulated as
  RTL from a random power-up state, and all 20 runs had stopped on a lane
  assertion before the first reset. With the guard, ``signoff run --only
  gatesim`` on the top's netlist of run ``top_final_787c988`` passed all 20
  runs.
- A strap pair beside each bank whose halo stands more than half a pitch
  from the next standard-cell M5 strap (commit fc74944): east of bank 1 at
  x = 28.9 um and west of bank 2 at x = 48.5 um. The worst row fragment,
  east of bank 1, had reached its nearest strap 4.3 um away.

1 Stages
--------

Synthesis gave 14,415 cells (2,855.7 um2), and the floorplan's outline
came out one row pair lower than before (77.76 x 85.86 um), because the
height is rounded to two rows from the synthesized area. The detailed
route took 83 minutes and seven iterations, with the violations given in
the following table.

=========  ======  ======  ====  ===  ===  ===  ===
Iteration  0       1       2     3    4    5    6
=========  ======  ======  ====  ===  ===  ===  ===
Count      6,037   1,062   849   76   23   23   0
=========  ======  ======  ====  ===  ===  ===  ===

The route stage ended at +0.9 ps setup and +10.0 ps hold on global-route
parasitics. The lane has 18,380 cells without taps (19,742 with), at 53.5%
utilization, and its timing model gives a mean register arrival of
245.0 ps at SS (256.6 ps before).

After the lane was built, ``flow/lib/place.tcl`` gained the top's
routability setting, which the lane does not set, so its placement
command is unchanged. The stamps of the lane's place, clock, route, detail,
GDS, views and netlist stages were recomputed from their inputs without
running the stages again, as for run ``lane_final_d333d04``.

2 Sign-off
----------

The whole run (``signoff run signoff/vpu_lane.toml --record -j 3``)
passed every check but ``ir``, whose only failing item was the pending row
of the old drop, with nothing left under it:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 996 s
           fail pending/drop/*: nothing fails under the pending row vpu_lane:ir:drop/*: remove the row

With the row removed, a second whole run (``-j 1``, 84 minutes) passed
every check:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3711 s
   SIGNOFF PASS vpu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +3.0 ps at SS and hold +4.9 ps, the workload's power 30.6 mW, and
the scan shift simulation passes through the lane's 4 chains (2,263
flops). The figures before and after are given in the following table.

==========================  ========================  ======================
Figure                      Run lane_final_84b4b16    This run
==========================  ========================  ======================
IR drop, VDD                1.23% beside bank 1       0.40%
IR drop, VSS                1.15% beside bank 1       0.37%
Cells without taps          19,235                    18,380
Mean register arrival (SS)  256.6 ps (model)          245.0 ps (model)
Setup, worst                +6.8 ps                   +3.0 ps
Hold, worst of all modes    +8.0 ps                   +4.9 ps
Whole run                   SIGNOFF OPEN (ir)         SIGNOFF PASS
==========================  ========================  ======================

The lane's hold of +4.9 ps leaves less than the 4 to 6 ps by which flat
timing has read hold inside a block worse than the block alone.
