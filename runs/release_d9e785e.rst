.. ============================================================================
.. release_d9e785e.rst
.. Second release run of release 2.0: make signoff of commit d9e785e
.. ============================================================================

Release 2.0 Run at Commit d9e785e
=================================

This record covers the second release run of release 2.0, in a clean
clone of the main branch on this machine (its own build folder, the
thread count pinned at 12 for every OpenROAD stage). The clone was made
at commit f709df8 on 2026-12-24 at 15:58 UTC, at the session's start, and
``make lane-final NUM_THREADS=12`` started the lane at once. The commits
that landed while the lane was in its detailed route (0e74f93 to
d9e785e) change the top's ECO and settings, the Makefile (the lane's
views side by side, and a route-fix stage after each detailed route), a
check, tests and records, and none of the lane's stage inputs up to its
detailed route, so the lane's stages are those of commit d9e785e. The
clone was brought to d9e785e before the lane's detailed route ended and
before any top stage ran. Once the lane's detailed route ends, ``make
signoff NUM_THREADS=12 SIGNOFF_JOBS=3`` takes the run on from the lane's
route-fix stage.

Beside it ran, at times: the ECO session of commit 0e74f93 on release run
2919f7f's routed top (3 threads, snapshot ``ecoprobe``, in full with its
route), the probe of commit 10970e6 (2 threads, stopped before the route),
sign-off's power check on run 2919f7f's top (one job), the bad inputs of
``tests/checks/run.sh`` (one thread) and the continuous-integration run of
commit 348cbc0 (4 threads, 18:03 to about 19:15: 9 passed, 0 failed)
and of commit 4de54a4 (4 threads, from 20:01), and a one-lane trial of the
route-fix stage (2 threads, from 19:02).

1 Stage Times
-------------

The stage times are given in the following table, from the time each
stage's stamp was written.

=========================  ===========  ===================================================
Stage                      Time (UTC)   Result
=========================  ===========  ===================================================
Lane synthesis to floor-   15:58-15:59
plan
Lane placement             15:59-16:01
Lane clock tree            16:01-16:04
Lane global route          16:04-16:08  setup +10.8 ps, hold +4.8 ps, 13 hold buffers after
                                        the reroute, 17,573 cells: equal to trial lane6
Lane detailed route        16:08-       6,123 violations after the first iteration, 1,105,
                                        then 58, 23, 22; 3 from about 17:50, 2 from
                                        about 19:25, still 2 in the 53rd iteration at
                                        20:01 (that stubborn-tile pass alone over 18 min)
=========================  ===========  ===================================================

2 Route-Fix Trial
-----------------

The route-fix stage (commit 0ee2842) was tried on release run 2919f7f's
routed lane (snapshot ``routefix``, 2 threads) with a route report that
named one net, ``_01679_``, in one short. With the report empty, the
stage ended at once and changed nothing. With the named net, it removed
that net's wire and routed again: the router's pin access took 9.5 min,
its first iteration 38.5 min and ended with 139 metal-spacing violations
on M1 and M2 (none on M6), and its second iteration, 43 min, left them at
139. The third iteration was running at the time of this record. A
detailed route of a routed database has found such violations before
(release 1.1's ECO, and this run's top ECO, whose route went from 2,064
violations after its first iteration to none), so the stage may cost
several iterations of the whole block; it is not shown to end clean.

3 State at the Session's End
----------------------------

At 21:05, the time of this record, the lane's detailed route was in its
60th iteration, a stubborn-tile pass that had run for over 40 minutes,
with 2 violations (M6 shorts, as in run ``release_2919f7f``), and the
router stops at its 64th iteration. No top stage had started. The
session's end stops the run, and the detailed route, which writes nothing
until it ends, is lost; the lane's stages up to its global route keep
their stamps in the run's build. **Nothing of this run is signed off.**

The violations that the lane's route circles on are not located: the
router writes its report only when it ends. The next step is a lane route
that ends early (``detail_end_iteration``), so that its report names the
nets and places of the M6 shorts, and a cure for their cause; the
route-fix stage stands behind that, and is not shown to end clean.
