.. ============================================================================
.. lane_final_d333d04.rst
.. Lane from floorplan to GDS with the bank pins on track
.. ============================================================================

Lane from floorplan to GDS
==========================

Commit d333d04, built from a clean copy of that commit with eight threads:

.. code-block:: text

   make lane-final NUM_THREADS=8

1 Cause
-------

The earlier detailed route (run ``lane_detail_route``) stopped on bank pins
that lay 16 nm off the M4 and M5 tracks (DRT-0418, DRT-0255). Putting the
banks on the M5 tracks broke the flow's gate that kept every macro on the
0.054 um site grid, because the 54 nm site and the 48 nm track share only
6 nm and a bank mirrored about its pin edge cannot sit on both.

2 Fix
-----

The banks stay flush with the north edge. The floorplan shifts the lane's
M4 tracks onto the bank pin rows and moves each bank toward the centre line
by less than one M5 pitch until its pins sit on M5 tracks. The flow's macro
gate now checks what the router needs, namely that every macro signal pin
lies on a track of its own layer, in place of the site grid. The gate fails
on a bank moved 16 nm off its rows (``tests/checks/run.sh``,
``flow_macro_gate``):

.. code-block:: text

   FAIL macro g_bank\[2\].u_bank.u_macro has 208 signal pins off the tracks of their layer

The same commit widens each reserved M6 band by one track pitch at each
edge, because a track next to a band's edge keeps its spacing from the
blockage and was lost to the top.

3 Figures
---------

Timing below is the flow's own, on placement or global-route estimates up to
the route stage and on its own extraction for the views, setup at SS and
hold at the worse of SS and FF.

==========================  ==================  ==================
Figure                      Earlier run         This run
==========================  ==================  ==================
Bank pins off the tracks    832                 0
Setup after the tree        .                   -0.1 ps
Hold after the tree         .                   +10.0 ps
Global-route overflow       0                   0
Setup at global route       +0.2 ps             +0.7 ps
Hold at global route        +8.0 ps             +9.0 ps
Cells (with taps)           20,248              20,605
Utilization                 53.7%               54.2%
Router violations, last     0 (stopped at fill) 0
Detailed route, elapsed     83 min              58 min
Wire length                 124,381 um          125,511 um
Vias                        201,380             199,448
M6 tracks free for the top  32.4% (placed)      34.8% (routed)
==========================  ==================  ==================

The router counted 5,815, 1,174, 888, 75, 4, 4 and 0 violations after its
iterations 0 to 6. Fill placed 100,882 fillers with a clean
``check_placement``. The views, written one corner per session from the
final database and the lane's own extraction, give the following slack and
a mean register arrival (clock insertion) of 257.4 ps at SS.

======  ===========  ==========
Corner  Setup        Hold
======  ===========  ==========
SS      +7.3 ps      +28.4 ps
TT      +99.2 ps     +15.7 ps
FF      +140.6 ps    +2.1 ps
======  ===========  ==========

4 Notes
-------

Later commits changed the lane's stage inputs without changing what the
stages do for the lane: the floorplan stage's input list gained the track
script, which the stage already read; the route script gained per-block
settings whose defaults are the lane's values; the track script's pin loop
was shared between its two procedures (the bank positions and M4 tracks of
a fresh floorplan were compared and are equal); and the clock script's
early-pin procedure, which only the top calls, was replaced. The stamps of
this run were recomputed for those changes instead of routing the lane
again. The
scan shift simulation passes on the final netlist (4 chains, 2,263 flops).
