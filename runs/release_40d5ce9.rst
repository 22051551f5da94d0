.. ============================================================================
.. release_40d5ce9.rst
.. The fourth release run of release 2.0
.. ============================================================================

Release Run at Commit 40d5ce9
=============================

The fourth release run of release 2.0: a clean clone of commit 40d5ce9 in
an empty build folder, ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=3``,
started at 13:37 UTC. Its lane signed off, with the release bars too. Its
top's detailed route circled on one violation from the 12th to the 41st
iteration and ended clean at 17:15; the top's ECO left 342 routing
violations after its route, and the top's sign-off had not run when the
session landed.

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
Top detailed route         14:32-17:15  2 h 42 min at 12 threads: 14407, 3162, 2545, 382,
                                        94, 25, 18, 18, 2, 2, 2, then 1 from the 12th to
                                        the 41st iteration, and 0 in the 42nd; no antenna
                                        violation
Top route fix, GDS,        17:15        the route fix had nothing to do
netlist
Top ECO                    17:15-18:08  on the extraction before any edit: setup +19.4 ps,
                                        hold +2.5 ps; lanes 1 to 3 given one delay cell
                                        each at their clock pins (lane 0 none);
                                        ``u_lane1/scan_out[2]`` (31.05 fF) buffered; setup
                                        repair to +17.2 ps in the session; 2 hold buffers;
                                        56 cells resized. Its route: attempt 1 stopped on
                                        DRT-1231 at two pins, whose nets' wires were
                                        removed; attempt 2 went 2863, 696, 647, 358, 343,
                                        then 342 to its 64th iteration. Setup +27.7 ps and
                                        hold +9.7 ps on the stage's own extraction, with
                                        342 routing violations left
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

With the release bars, in a folder of its own beside the top (15:45 to
17:51, 3 jobs):

.. code-block:: text

   signoff run signoff/vpu_lane.toml --release -j 3 --out build/signoff/vpu_lane_release
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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
iteration to the next. Both are inputs of the OA22 cell ``_19821_``
(x 158.38 to 158.92 um, y 18.36 to 18.63 um), in a cluster of the
scoreboard's five clock gates, their branch root buffers (``BUFx12f``,
whose nets carry the tree's double-spacing rule ``CTS_NDR_19``) and a
dozen branch delay buffers, within 3 um of each other. From the 12th
iteration on each iteration took about 2.6 minutes on one thread. The
top's setup gives the router no last iteration, and the router ended
clean in its 42nd, after about 1 h 17 min on the one violation. Run
``release_d59ddad``'s top, on the previous lane's views, ended clean in
its 9th iteration; its violations lay in the same part of the strip
(x 130 to 180 um, y 0 to 50 um).

A trial beside the run (not committed) gave the router a last iteration
of 12 in a snapshot of the working tree, from this run's global route at
12 threads: the same counts to the 12th iteration, ending on the one
violation at 17:50, and then the route-fix stage, which removed the wires
of its nets (``_01206_`` and the clock root net) and routed again. That
route's first iteration covered the whole die again and had 138
violations at 30% of it when the trial was stopped at 18:01 so that the
run's ECO had the cores; it did not show whether the route fix ends
clean. In a trial on the lane (record ``release_d59ddad.rst``, section
2) the same kind of route went from 145 violations to two that stayed.

4 The Top's ECO Route
---------------------

The ECO's route ended with 342 violations: 272 metal spacing, 34 shorts,
17 end-of-line keep-out, 8 cut spacing, 4 end-of-line spacing and 7
rechecks. 206 of them name VDD or VSS; they lie along the whole strip
(x 0 to 345 um, y 0 to 52 um), 251 of them at x 100 to 200 um.
``route_eco`` in ``flow/lib/eco.tcl`` counts a route that ends without
an error as finished, so the stage went on to its extraction with them; the stage
does not fail on violations left, and the top's sign-off checks
(``routing``, ``drc``) are what would catch them. Trials on this run's
databases, made in the next session, are in record ``release_868e02b.rst``,
section 2.

5 Floorplan Check on the Run's Top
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

6 Not Run
---------

The run went on after the ECO (the top's views and sign-off) when the
session landed, and was stopped with it. The SLVT swaps of
``flow/lib/eco_vt.tcl`` ran at the end of the ECO stage and made none
(setup +27.65 ps, hold +9.70 ps). Not run or not ended: the top's GDS,
views, sign-off and ``--release``; flat
timing in both modes; scan shift and four-state reset on the final
netlists; ``check_targets`` and ``check_lane_loads``;
``tests/checks/run.sh`` on this build.
