.. ============================================================================
.. release_40d5ce9.rst
.. The fourth release run of release 2.0
.. ============================================================================

Release Run at Commit 40d5ce9
=============================

The fourth release run of release 2.0: a clean clone of commit 40d5ce9 in
an empty build folder, ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=3``,
started at 13:37 UTC. Its lane signed off; its top's detailed route was
still circling on one violation when the session had to land, so the top
has no sign-off from this run.

1 Stage Times
-------------

The stage times are given in the following table, from the time each
stage's log was last written.

=========================  ===========  ===================================================
Stage                      Time (UTC)   Result
=========================  ===========  ===================================================
Lane synthesis to global   13:37-13:41  14,470 cells at synthesis; 31 cells moved to their
route                                   bank's pin side; mean register arrival 253.9 ps;
                                        296 hold buffers; global route overflow 0, setup
                                        +11.4 ps, 17,458 cells
Lane detailed route        13:41-14:17  36 min (a CI run of the same commit beside it):
                                        6270, 1098, 975, 72, 24, 19, 19, 5, 5, then 0 in
                                        the 10th iteration, as in the f093784 lane of
                                        record ``release_d59ddad.rst``, section 6
Lane route fix, GDS,       14:17        the route fix had nothing to do
netlist
Lane views                 14:17-14:20  SS, TT and FF, each in its own session
Lane sign-off              14:19-15:44  SIGNOFF PASS (3 jobs, beside the top)
Top synthesis              13:37        beside the lane
Top scan to placement      14:20-14:21
Top clock tree             14:21-14:27  mean register arrival 443.2 ps at SS; 465 branch
                                        delay buffers; 785 hold buffers
Top global route           14:27-14:32  overflow 3 after the full reroute; setup -8.1 ps
                                        (two store-queue SRAM clock-gate enables), hold
                                        -9.1 ps (lane 3's capture registers
                                        ``g_capture[3].sl_word``); 206 hold buffers;
                                        28,324 cells
Top detailed route         14:32-       14407, 3162, 2545, 382, 94, 25, 18, 18, 2, 2, 2,
                                        then 1 from the 12th iteration on (16:08); not
                                        ended when the session landed
=========================  ===========  ===================================================

2 Lane Sign-Off
---------------

.. code-block:: text

   signoff run signoff/vpu_lane.toml --record -j 3
   figures: bench_lane_result_pct=100 synth_cells=14466 die_area_um2=6718.5 core_area_um2=6542.3
            cell_area_um2=2461.8 wire_length_um=1.2586e+05 power_mw=16.382 period_ns=1.111
            setup_slack_ns=0.014398 hold_slack_ns=0.004397 timed_endpoints=12898 exceptions=1
            excepted_endpoints=0
   SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Utilization 52.6%, IR drop 0.19%, 17,458 placed cells. ``runs/signoff.csv``
holds these figures. Hold, +4.4 ps, is 0.5 ps under release 1.1's lane
(+4.9 ps).

3 The Top's Detailed Route
--------------------------

From the 9th iteration on, every violation lay at one place on M2, where
the root net of one scoreboard clock gate meets a signal pin:

.. code-block:: text

   violation type: Short
     srcs: net:_01206_ net:clknet_0_u_scoreboard.g_fma_slot\[3\].slot_clk
     bbox = (158.6650, 18.5400) - (158.7110, 18.5580) on Layer M2

The signal net alternates between ``_01206_`` and ``_14738_`` from one
iteration to the next. The top's setup gives the router no last
iteration, so it runs to the router's default of 64, at about 2.6
minutes an iteration single-threaded: about two hours more, with the ECO
(about 35 minutes) and the top's sign-off (about an hour) still to come.
Run ``release_d59ddad``'s top, on the previous lane's views, ended clean
in its 9th iteration; its violations lay in the same part of the strip
(x 130 to 180 um, y 0 to 50 um).

4 Floorplan Check on the Run's Top
----------------------------------

``make signoff`` runs the floorplan check after the top's sign-off, which
this run did not reach. The same check, ``make check-floorplan
TOP_REQUIRED=1``, was run by hand on this run's placed top and lane:

.. code-block:: text

   ok   top aspect 2.47
   ok   top core-interface pins checked on the south edge, register port and scan on the west
   ok   four lanes in a row, lane 0 at the west, channels of at most 10 um
   ok   sensor in the middle third, its halo on the strip's south edge
   ok   no standard cell in the sensor's 4.0 um halo
   ok   load-queue SRAMs west and store-queue SRAMs east of the sensor, upright in the strip, pins facing in pairs
   ok   top routing layers M1 to M7
   ok   top has 20 chains holding all 5382 scan flops
   ok   top 19 clk chains hold 756 to 758 flops
   check_floorplan: all targets met

The lane's lines (utilization, pins, bank orientation, M6 reservation,
layers, chains) all read ``ok`` as well.

5 Not Run
---------

Because the top did not finish: the top's ECO (with the new SLVT swaps),
GDS, views, sign-off and ``--release``; flat timing in both modes; scan
shift and four-state reset on the final netlists; ``check_targets`` and
``check_lane_loads``; ``tests/checks/run.sh`` on this build.
