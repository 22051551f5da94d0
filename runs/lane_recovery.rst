.. ============================================================================
.. lane_recovery.rst
.. Lane rebuild trials of release 2.0 to global route
.. ============================================================================

Lane Recovery Trials
====================

The lane was rebuilt from synthesis to global route with each fix of the
Bakewell-VPU Specification, section 13, in turn, judged at the clock tree
and the global route before any detailed route. Each trial ran in a
snapshot of the working tree (``make lane-route NUM_THREADS=4``, or the
clock stage alone on an earlier trial's placed database), on 2026-12-24.
Release 1.1's lane, rebuilt from commit b3a3407 in run ``power_b3a3407``,
is the reference.

1 Trials
--------

The trials are given in the following table. Hold buffers are counted by
name (``hold`` from ``repair_timing -hold``), at the clock stage and in all
after global route. Setup and hold are the flow's own figures after the
global route's repair, on its parasitics, with the flow's 10 ps hold
margin.

=============  ===========================================  =========  =========  ======  ========  =====  ============
Trial          Change                                       Hold,      Hold,      Delay   Mean      Util.  Setup / hold
                                                            clock      routed     bufs.   arrival   (%)    (ps)
=============  ===========================================  =========  =========  ======  ========  =====  ============
release 1.1    none                                         1,402      1,478      90      268.5     53.4   +0.9 / +10.0
lane1          P3 (25 ps on inputs), P7 (chain ends,        959        1,116      128     286.0     53.4   +0.6 / +8.7
               30 fF)
lane2          and P1 with two gates a macro placed by      966        .          51      256.2     53.1   +0.1 / +9.8
               their logic, P4 (hold cells)                                                                (clock)
cts2           lane2's placement, gates at their macros     247        490        53      265.1     52.4   -0.3 / +9.0
               as ICGx3
lane3          one gate a macro (Y1), spares (P8)           274        516        48      253.4     52.5   +0.9 / +10.0
cts3           lane3's placement, pins 70 ps early          347        .          48      291.0     52.2   -1.7 / +10.0
                                                                                                           (clock)
=============  ===========================================  =========  =========  ======  ========  =====  ============

2 Findings
----------

- The 25 ps minimum on the lane's inputs took the input-path hold buffers
  from 837 to 345 (lane1).
- Gates placed by their logic drove the banks' clock pins 115 ps after the
  mean register arrival (lane2: ``g_bank[3]`` at 368.5 ps, mean 256.2 ps),
  so every bank input missed hold: 400 of the 584 endpoints under hold at
  0 ps were bank pins. Placed at their macros as ``ICGx3`` they gave 247
  hold buffers at the clock stage (cts2).
- ``ICGx3`` takes 87 ps at SS from ``CLK`` to ``GCLK`` on the bank's two
  clock pins (lane3: 157.0 to 244.6 ps at ``g_bank[0]``). Hanging the
  gates so that the pins led the mean by 70 ps put them on the clock
  port's net, which loaded the root and moved the mean arrival from 253.4
  to 291.0 ps, for more hold buffers and a setup miss (cts3). The lane's
  banks are therefore reached at the mean (248 to 250 ps against 253.4 ps
  in lane3), and ``bank_clock_early`` is 0.
- The kit's hold cells (``HB4xp67``) take one cell an endpoint in nearly
  every case, so the count follows the number of endpoints under the
  margin rather than the delay that they need.
- With all fixes the routed hold buffers are 516 against release 1.1's
  1,478 (35%), the delay chains 48 against 90, and the utilization 52.5%
  with 192 spare cells, within a point of 53%.

3 Lane3 Routed and Signed Off
-----------------------------

Trial lane3 ran on to GDS and views (``make lane-final NUM_THREADS=4``,
detailed route 0 violations), and ``signoff run signoff/vpu_lane.toml
-j 6`` ran on it in its snapshot. The routed lane keeps the 516 hold
buffers and 192 spare cells of its global route, and its insertion in the
lane's Liberty is 228.5 ps against release 1.1's 245.0 ps. The sign-off's
results at the time of this record:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1474 s
   FAIL  electrical   11 of 13 items passed, 1473 s
           fail slew/func/SS: 2 pins over; worst _13808_/A1 0.3202 ns (at most 0.32), _13805_/A1 0.32 ns (at most 0.32)

A second check failed later in the run:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 3034 s
           fail slew/func/TT: 80.993 ps (at most 60), load_entries[98]_reg/CLK; 9 of 2263 pins over

Equivalence, structure, crossings, LVS, routing, placement, the grid,
parasitics, corners, the SDC, exceptions and constraints passed as well.
The clock-slew miss was not diagnosed in this session; the lane's clock
stage repairs its clock nets with the default wire length, where the top
limits them to 40 um.

The power check passed (``PASS  power  3 of 3 items passed, 4345 s``).
Its instance table sums to 10.37 mW, of which the four banks take 5.91 mW
(19.95 mW in release 1.1), their four gates 0.08 mW and the hold buffers
0.01 mW; with the fixed 4 x 1.5 mW of bank power the lane's power is
16.37 mW against release 1.1's 30.60 mW and the goal of 27.5 mW. The sum
was taken from the table, since the run had not written its report when
this was recorded. The two slew misses are 0.2 ps
over Liberty's limit on one net, after the lane's design repair ran with
no slew margin; the lane's repair then needs a margin as the top's has
(``-slew_margin 20``), which has not been tried yet.

4 Lane3's Two Misses
--------------------

Both misses of lane3's sign-off were read on its routed database with
sign-off's TT parasitics (2026-12-24, session 12):

- The nine clock pins over 60 ps are the nine loads of one leaf net,
  ``clknet_3_3__leaf_u_load_buffer.g_entry[0].clk_entry``, behind the
  clock gate of load-buffer entry 0. Its ``BUFx12f`` stands at
  (30, 69) um and its flops at x = 10 to 11 um, 21.9 um from their
  centroid; with 14.3 fF of wire on the lower metals the leaf reaches
  74.7 ps at ``load_entries[98]_reg/CLK``. The tree builder places a
  leaf buffer on its H-tree branch point, and on lane3's clock database
  15 leaves lay more than 10 um from their registers (farthest
  27.8 um). ``center_clock_leaves`` (flow/lib/clock.tcl) now moves such a
  buffer onto its registers' centroid after the tree and again after
  branch balancing. On lane3's placement (trial lane4, clock stage only,
  4 threads) it moved 15 buffers, after balancing none lay farther than
  9.9 um, the mean register arrival was 253.9 ps (253.4 ps in lane3),
  the bank pins 247.9 to 250.3 ps, 301 hold buffers at the clock stage
  (274), and setup -0.6 ps before the global route's repair.
- The lane's design repair now keeps a margin of 20% on slew and load
  (``-slew_margin 20 -cap_margin 20``), as the top's does.

Neither change was routed in a trial; the release run is their first
full build.

5 Not Checked
-------------

The global-route figures are not extracted. Power was not estimated on
each trial; the fixes that change it are ranked by section 13.1's figures,
and on lane3's global route the project's estimate put the banks at
5.9 mW against 19.9 mW in release 1.1.
