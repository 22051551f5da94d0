.. ============================================================================
.. top_final_b87b759.rst
.. Top level rebuilt and routed through four iterations, with sign-off
.. ============================================================================

Top level, second pass to GDS
=============================

The top was built again by ``make top-final`` at 12 and then 14 threads,
on the lane's views of run ``lane_final_fc74944``, for the misses of run
``top_final_787c988``. The changes in this build were:

- The store queue forms both next counts and both ready values from
  registers and lets ``read_enable`` select among them (commit e34047f),
  because ``st_ready`` reached ``push_ready_reg`` through the occupancy
  adder.
- M7 straps at 5.4 um and the M8/M9 mesh at 10 um (commit 4b38592, from
  the trial in ``top_grid_place_trials.rst``).
- Placement in the routability mode (commit 2bcb3f9, trial P5).
- The SRAMs' clock pins behind the root buffer type, for clock slew
  (commit be50969).
- ``st_valid`` and ``st_ready`` at the inner end of the store pins (commit
  dab60e9).
- The detailed route stops after its fourth iteration (commit b87b759).

1 Stages
--------

The results of each stage are given in the following table.

=====================  ======================================================
Stage                  Result
=====================  ======================================================
Synthesis              21,170 cells, 5,203.5 um2
Placement              +2.2 ps setup at SS
Clock tree             +1.1 ps setup, +10.1 ps hold on placement estimates;
                       mean flop arrival 377.3 ps at SS
Global route           137 overflow units; -58.0 ps setup, -63.6 ps hold
Setup repair           -40.9 ps left on ``scan_out[15]``
scan_en hold           3 buffers at the port
Hold repair            on the first route's parasitics, -7.0 ps left
Second global route    131 overflow units; -10.5 ps setup, -18.8 ps hold
Detailed route         four iterations, 573 violations, 85 minutes
Cells                  29,592 without taps, 4,247.8 um2 with taps
=====================  ======================================================

The detailed router's violations after each iteration are given in the
following table.

=========  =======  ======  ======  ====
Iteration  0        1       2       3
=========  =======  ======  ======  ====
Count      18,983   4,547   3,906   573
=========  =======  ======  ======  ====

Most of the 573 are end-of-line keep-outs and spacing on M2 to M4 in the
issue and slide logic around x = 150 to 180 um. No antenna violation was
found.

2 Hold ECO
----------

``make top-eco`` ran on the routed database. On the extracted layout it
found -30.7 ps setup and -15.6 ps hold, delayed six port registers toward
the mean clock arrival (402.6 ps), resized 139 cells and added 29 buffers
for slew, and added 488 hold buffers; only the 524 new cells moved (at
most 12.9 um). Its detailed route then counted violations that grew to
1,004,330 by 60% of its first iteration:

.. code-block:: text

   Completing 40% with 632614 violations.
   Completing 60% with 1004330 violations.

It was stopped, and the chain to GDS, netlist and sign-off was set back to
the detailed route's database (commit 302e6a0). Two scratch copies of the
ECO were then run on the same database at 4 threads. Copy B made the same
edits without the incremental global route and counted 680,515 violations
at 30% of its first iteration, so the incremental global route is not the
cause. Copy A made no edits; it had counted none at 20% when it was
stopped, before the point where the other two jumped. The 502 nets whose
wires were removed do not account for a million markers, and the 139
resized cells kept their wires, which the router may read as broken. The
next attempt should remove the resized cells' wires too and run each
repair step alone.

3 Sign-off
----------

The whole run (``signoff run signoff/vpu_top.toml --record -j 12``) gave
the results of the following table.

==============  ==================================================================  =======
Check           Result                                                              Verdict
==============  ==================================================================  =======
slack           setup -11.2 ps at SS (9 endpoints: seven from the completion head   fail
                into the slide engine's indices, st_ready to ``stored_q[7]`` at
                -4.7 ps, one slide word); output setup -14.4 ps on
                ``scan_out[14]`` from lane 3 in the functional mode (no pending
                row, so the run fails); hold -15.6 ps at FF (85 endpoints)
electrical      310 pins over the slew limit at SS (worst 515 ps)                   open
clocks          port skew passes; clock slew 115.5 ps at TT on 23 pins               open
ir              1.03% VDD, 1.12% VSS: passes, but the pending row of the old        fail
                2.30% was still in place
lvs             49 shorts                                                           open
routing         22 of 26 items                                                      open
drc             32 markers in 7 rules, all on the route's leftovers in the          open
                strip (M4 spacing 18, M4 bends 4, M5 spacing 4, V3 and V4
                spacing 6)
levels          the lane's run passes                                               pass
others          lock, size, placement, structure, design, crossings, grid, equiv,   pass
                parasitics, corners, bench, coverage, gatesim (20 of 20),
                macros, power, exceptions, constrained, sdc, mutants
==============  ==================================================================  =======

The run took 30 minutes at 12 jobs and ended as follows:

.. code-block:: text

   SIGNOFF FAIL vpu_top (not signed off): 22 passed; failed: ir, slack; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

With the pending rows corrected, a second whole run on the same layout
(``-j 8``, 40 minutes) listed every miss:

.. code-block:: text

   SIGNOFF OPEN vpu_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The figures before and after are given in the following table.

==========================  ========================  ===============================
Figure                      Run top_final_787c988     This run
==========================  ========================  ===============================
Router violations           21,487 (one iteration)    573 (four iterations)
Setup, worst at SS          -47.5 ps (st_ready)       -11.2 ps (st_ready -4.7 ps)
Hold, worst at FF           -30.2 ps (291 endpoints)  -15.6 ps (85)
Slew over limit at SS       411 pins                  310 pins
Port skew at SS             71.2 ps                   within 55.6 ps
Clock slew at TT            90.4 ps (22 pins)         115.5 ps (23 pins)
IR drop, VDD / VSS          2.30% / 2.20%             1.03% / 1.12%
LVS shorts                  801                       49
DRC markers                 2,061 in 15 rules         32 in 7 rules
Power (workload)            182.2 mW                  181.9 mW
Gate-level simulation       0 of 20                   20 of 20
==========================  ========================  ===============================

4 Project scripts
-----------------

The project's own scripts gave the results of the following table, on the
final netlists of both levels and the sign-off runs' parasitics.

====================================  ===========================================  =======
Script                                Result                                       Verdict
====================================  ===========================================  =======
Flat timing, func, SS                 setup -11.1 ps, hold -5.7 ps                 fail
Flat timing, func, FF                 setup +219.1 ps, hold -15.6 ps               fail
Flat timing, shift, SS                setup +925.6 ps, hold -5.7 ps                fail
Flat timing, shift, FF                setup +4,212.1 ps, hold -15.6 ps             fail
Scan shift simulation, top and lanes  20 chains, 14,418 flops                      pass
Scan shift simulation, lane           4 chains, 2,263 flops                        pass
Targets                               sensor pins 0.05%, M6 reservation 35.0%,     fail
                                      SLVT 0.5% of 103,112 cells, lane
                                      insertion 269.9 ps (plan 250 ps)
====================================  ===========================================  =======

5 Stamps
--------

Two settings of the top changed while this build ran: the detailed route's
and the ECO's iteration limits, and a comment in the floorplan script. The
stamps of the top's synthesis to detailed-route stages were recomputed from
their inputs without running the stages again, as for the lane in run
``lane_final_d333d04``; none of those stages reads the changed settings.
The same was done for the lane's GDS and netlist stages after
``flow/lib/stream.sh`` and ``flow/lib/netlist.tcl`` were set back.

6 Not checked
-------------

The hold ECO did not finish, so hold, slew and the port registers' clock
delays were not repaired on the extracted layout. The IR figures use ideal
supplies over the M9 pins.
