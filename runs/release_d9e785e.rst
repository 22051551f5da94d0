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
