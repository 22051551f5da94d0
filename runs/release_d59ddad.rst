.. ============================================================================
.. release_d59ddad.rst
.. Lane route that circled, its cause, and the third release run
.. ============================================================================

Lane Route Cause and Release Run at Commit d59ddad
==================================================

The lane's detailed route in runs ``release_2919f7f`` and
``release_d9e785e`` spent hours on its last two to eleven violations. This
record locates them, gives the trials that followed and their cause, and
covers the third release run of release 2.0, a clean clone of commit
d59ddad on this machine (its own build folder, ``make signoff
NUM_THREADS=12 SIGNOFF_JOBS=3``). The build folder of run
``release_d9e785e`` was not on this machine, so every stage was built anew.

1 Where the Route Circled
-------------------------

The detailed route now writes its violations after every iteration
(commit 34c27ec). A clean clone of commit 74476d1, whose lane stages equal
those of run ``release_d9e785e``, gave the same global route (setup
+10.8 ps, hold +4.8 ps, 17,573 cells) and, at 8 threads, the same
violation counts as that run's 12 threads, so the router's result does not
depend on the thread count:

.. code-block:: text

   iteration   0     1     2    3   4   5   6   7   8   9
   violations  6123  1105  923  58  23  22  22  7   7   6

Twenty of the 23 violations of the fourth iteration, and every one from
the seventh on, lie within half a micron of bank 1's pin edge (x 27.4 to
27.9 um, y 61 to 69 um), on bank 1's write-data nets
(``bank_write_data[128]`` to ``[157]``). Two kinds remain:

.. code-block:: text

   Metal Spacing M4 inst:g_bank\[1\].u_bank.u_macro net:bank_write_data\[157\] 27.7160, 68.7200 27.7810, 68.7440
   Short M6 net:bank_write_data\[135\] net:net3270 27.6370, 65.3440 27.9230, 65.3760

An M4 wire ends 11 nm past the west edge of its 24 nm pin and breaks the
spacing to the macro's M4 obstruction, and M6 jogs over the macro's edge
short each other. The same route stopped after its 12th iteration (6
threads) ended with six violations, all of this kind.

2 Trials
--------

Each trial started from the same global route unless stated. None was
committed.

=============================  =================================================  ===========================
Trial                          Change                                             Violations, iterations 0 on
=============================  =================================================  ===========================
Bank strap moved               the M5 strap pair beside banks 1 and 2 moved from  5892, 1107, 954, 64, 14,
                               the halo's edge to the middle of the gap, so that  12, 11, 11, 4, 4, 4, 3, 3
                               its M2 to M5 via stacks no longer stand 1.1 um     (stopped after 12), all at
                               from the pins (placement and route redone)         bank 1's pins
Via in pin on M4               ``-via_in_pin_bottom_layer M4                      equal to the plain route
                               -via_in_pin_top_layer M4``                         through iteration 7
Blockage beside the pins       1 um placement blockage on each bank's pin side    placement failed twice
                                                                                  (blockage over the end
                                                                                  caps); stopped in
                                                                                  iteration 1 at the third
Route fix                      wires of the three nets left by the strap trial    145, 135, 134, 5, 4, 4, then
                               removed on its detailed database, routed again     2 for 13 iterations
                               (3 threads)                                        (stopped)
=============================  =================================================  ===========================

The route-fix stage's way (commit 0ee2842) therefore costs a pass over the
whole block, with over a hundred M1 and M2 spacing violations after its
first iteration, and did not clear the two that its nets met again at the
same pins.

3 Cause and Fix
---------------

Bank 1's write-data net ``bank_write_data[139]`` runs from its driver at
x = 13.4 um, in the channel between banks 0 and 1, under bank 1's south
edge, up M5 at x = 27.66 um over the macro's edge and into its pin from
the west. Of the 78 nets that join a bank's pin to at most four cells,
the following numbers had a cell behind the bank, away from its pins, in
the global route of commit 74476d1 (read from its DEF):

=========  ===========  ==============  ==============
Bank       Pins facing  Commit 74476d1  Commit d59ddad
=========  ===========  ==============  ==============
0          east         0               0
1          east         25              0
2          west         6               0
3          west         0               0
=========  ===========  ==============  ==============

Bank 1's back faces bank 0's pins and bank 0's logic, from which the same
write data come, so global placement put 25 of bank 1's write-data
drivers there. Their nets all reached bank 1's pins around its south
corner and along its pin edge, where the router circled. Commit d59ddad
moves each such cell, after global placement, to the bank's pin side,
1.5 um from the bank's edge at its pin's height, and legalizes it with
the rest (31 cells in this run).

4 Stage Times
-------------

The stage times are given in the following table, from the time each
stage's stamp was written.

=========================  ===========  ===================================================
Stage                      Time (UTC)   Result
=========================  ===========  ===================================================
Lane synthesis to floor-   08:39-08:40  14,470 cells at synthesis
plan
Lane placement             08:40-08:41  31 cells moved to their bank's pin side; setup
                                        +14.3 ps
Lane clock tree            08:41-08:42  mean register arrival 253.9 ps; 296 hold buffers
Lane global route          08:42-08:43  overflow 0; setup +11.4 ps, hold +10.1 ps,
                                        17,446 cells
Lane detailed route        08:43-09:07  24 min: 6101, 1111, 960, 110, 25, 7, 5, 5, then 0
                                        in the 9th iteration; no antenna violation
Lane route fix, GDS,       09:07        the route fix had nothing to do
netlist
Lane views                 09:07-09:10  SS, TT and FF side by side, each in its own session
Top synthesis              08:39        beside the lane
Top scan to placement      09:10-09:13
Lane sign-off              09:10-10:31  SIGNOFF FAIL (slack, electrical), beside the top
Top clock tree             09:13-09:18  mean register arrival 463.7 ps at SS
Top global route           09:18-09:24  overflow 3 after the full reroute; setup +3.0 ps,
                                        hold -3.4 ps; 516 hold buffers; 28,518 cells
Top detailed route         09:24-10:31  67 min at 12 threads: 13957, 3010, 2401, 334, 115,
                                        31, 6, 6, then 0 in the 9th iteration; the route
                                        fix had nothing to do
Top ECO                    10:31-11:05  34 min: setup -33.8 ps before repair and +30.0 ps
                                        after it in the session; lane outputs over 27 fF
                                        buffered (three); lanes 0 to 2 given one delay cell
                                        each at their clock pins; 75 hold buffers; its
                                        route 2252, 273, 14, then 0 violations; setup -1.8
                                        ps, hold +9.5 ps on the stage's own extraction
Top views                  11:05-11:07
=========================  ===========  ===================================================

The top's violations after its second iteration lay mostly in the middle
of the strip (x 130 to 180 um, y 0 to 50 um), where 12,000 of the strip's
cells stand between x = 120 and 200 um; the lane's move of cells to the
bank pins does not touch the top.

After the ECO's route one endpoint failed setup, on the stage's own
extraction at SS:

.. code-block:: text

   u_store_engine.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1339.85 1341.66   -1.81 (VIOLATED)
   u_dispatch.entry[157]_reg/D (SDFHx1_ASAP7_75t_L)          1473.15 1443.09   30.06 (MET)

It is the clock gate's enable that failed in run ``release_2919f7f``
(-20.8 ps at sign-off) and in trial ``top_eco_trial`` (-12.6 ps). Every
other endpoint kept at least the 30 ps margin through the route, so the
ECO's route costs this one path about 32 ps: a further margin would not
address it. The gate is clocked about 178 ps before the top's registers
(run ``release_2919f7f``, section 6), so its enable has the shortest
setup window in the block; that path needs a fix of its own.

5 Lane Sign-Off
---------------

.. code-block:: text

   signoff run signoff/vpu_lane.toml --record -j 3
   FAIL  electrical   11 of 13 items passed, 2822 s
     fail slew/func/SS: 2 pins over; worst load_entries[94]_reg/SI 0.3268 ns (at most 0.32),
          slide_write_entries[30]_reg/SI 0.3231 ns (at most 0.32)
     fail slew/shift/SS: 2 pins over; (the same two pins)
   FAIL  slack        36 of 38 items passed, 2824 s
     fail pending/setup/func/SS: nothing fails under the pending row vpu_lane:slack:setup/func/SS: remove the row
     fail pending/output_setup/func/SS: nothing fails under the pending row vpu_lane:slack:output_setup/func/SS: remove the row
   SIGNOFF FAIL vpu_lane (not signed off): 26 passed; failed: slack, electrical

Every timing item passed: setup +15.3 ps at SS, hold +6.8 ps (shift, FF),
power 16.38 mW, utilization 52.5%, IR drop 0.19%, 17,446 placed cells.
``slack`` failed only because its two pending rows had nothing under them,
and they were removed (commit f093784). The two slew misses are scan
links: ``load_entries[94]_reg/SI`` is driven by ``load_entries[100]_reg``
at x = 9.5 um, behind bank 1, which also drives four write-data gates
beside it, and the link reaches the pin at x = 30.0 um round the bank.
Repair ran on placement estimates only, with a 20% margin, and the routed
wire exceeded it. Commit f093784 runs design repair again on the lane's
global route, as the top's flow does; on that commit's global route it
found six slew violations and inserted 12 buffers.

6 Lane at Commit f093784
------------------------

The lane was built again at commit f093784 in a clean clone (6 threads,
``make lane-final``), beside this run's top.

=========================  ===========  ===================================================
Stage                      Time (UTC)   Result
=========================  ===========  ===================================================
Lane synthesis to global   10:06-10:12  6 slew repairs (12 buffers) on the global route;
route                                   setup +11.4 ps, hold +10.1 ps, 17,458 cells
Lane detailed route        10:11-11:20  69 min at 6 threads beside the top's detailed route
                                        and ECO: 6270, 1098, 975, 72, 24, 19, 19, 5, 5,
                                        then 0 in the 10th iteration; no antenna violation
Lane route fix, GDS,       11:20        the route fix had nothing to do
netlist
Lane views                 11:20-11:24
=========================  ===========  ===================================================

From the 6th iteration to the 9th, the violations left again lay at bank
1's pin edge (M4 within spacing of the macro's obstruction, and M6 jogs
over its edge), on nets other than the write data whose drivers were
moved, so that edge stays the lane route's weak place even with no cell
behind the bank; this route cleared it in the 10th iteration, run
``release_d59ddad``'s lane in the 9th.

Sign-off's two failed checks alone were run on this lane (its own output
folder, 4 jobs); the full sign-off was not run in this session:

.. code-block:: text

   signoff run signoff/vpu_lane.toml --only electrical,slack -j 4
   PASS  electrical   13 of 13 items passed, 85 s
   PASS  slack        36 of 36 items passed, 85 s
   figures: period_ns=1.111 setup_slack_ns=0.014398 hold_slack_ns=0.004397
   SIGNOFF PARTIAL vpu_lane (not signed off): 2 passed

Setup is +14.4 ps at SS and hold +4.4 ps, 0.5 ps under release 1.1's
+4.9 ps, which release 2.0 is to keep.

7 Top Sign-Off, Partial
-----------------------

The run's ``make signoff`` went on with the top's views and sign-off on the
d59ddad lane. By 11:45 the top's sign-off had given:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 116 s
   PASS  corners      11 of 11 items passed, 117 s
   FAIL  slack        35 of 36 items passed, 118 s
     fail setup/func/SS: -0.001809 ns (at least 0), stop_top_reg/QN to
          u_store_engine.u_head_gate.u_icg/ENA; 1 of 12539 endpoints miss, by 0.001809 ns in all
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  clocks       16 of 16 items passed, 1004 s
   PASS  constrained  19 of 19 items passed, 1004 s
   PASS  exceptions   3 of 3 items passed, 1004 s
   PASS  sdc          21 of 21 items passed, 1005 s

The checks before these (lock, size, structure, placement, equiv, grid,
crossings, design, parasitics) passed as well: 16 checks passed and one
failed by 11:45. Sign-off agrees with the ECO stage's own extraction on the one miss. The
session's end stops the run before the rest of the top's checks, flat
timing and the project's own checks; this top is built on the d59ddad
lane and is to be built again.
