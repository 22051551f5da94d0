.. ============================================================================
.. top_final_41626e8.rst
.. make top-final from an empty build folder with private stage variables
.. ============================================================================

make top-final at Commit 41626e8
================================

A clean clone of commit 41626e8 in an empty build folder, one ``make -j 2
top-final NUM_THREADS=12``, started at 15:43 UTC and ended at 17:00 UTC
with exit 0 (4,626 s). Nothing in the clone was changed while it ran. A
``.ci/run`` of the same commit ran beside it for its first 37 minutes.

Commit 41626e8 makes every target-specific variable of the Makefile
private. Before it, ``make top-final`` from an empty build folder reached
the lane's stages through ``top-gds``, whose ``STREAM_LEFS``,
``STREAM_GDS`` and ``STREAM_EMPTY`` then reached the lane's GDS stage:
``def2stream.py`` was handed the lane's own, not yet written,
``final.gds`` as a cell layout and failed on opening it. ``make
top-netlist`` reached the lane's netlist stage through ``top-eco`` with
``NETLIST_DB=eco.odb``, and that stage failed on the lane's missing
``eco.odb``.

1 The Check of Stage Variables
------------------------------

``tests/flow/check_stage_vars.py`` runs make with a stand-in stage command
that records each stage's target and the variables that any target sets.
Its results, each run from the repository's
root, are given in the following table.

=====================================  =========  ===========================================
Makefile                               Result     Findings
=====================================  =========  ===========================================
commit 4872688, goals ``top-final``    FAIL       158: 60 in each of ``top-final`` -j1 and -j2
and ``top-netlist``                               (``STREAM_*`` in every stage below
                                                  ``top-gds``, the lane's GDS among them), 19
                                                  in each of ``top-netlist`` -j1 and -j2
                                                  (``NETLIST_DB=eco.odb``, the lane's netlist
                                                  among them)
commit 41626e8, all eight goals        PASS       none; 3 s
commit 41626e8 with ``private``        FAIL       as for commit 4872688 (the case of
removed (``tests/checks/run.sh``)                 ``tests/checks/run.sh``, run on its own)
=====================================  =========  ===========================================

2 Stages
--------

The stage times are given in the following table, from the build log
and each stage's stamp.

=========================  ===========  ===================================================
Stage                      Time (UTC)   Result
=========================  ===========  ===================================================
Lane synthesis to global   15:43-15:48  14,470 cells at synthesis; mean register arrival
route                                   253.9 ps; 17,458 cells
Lane detailed route        15:48-16:23  0 violations; the route fix had nothing to do
Lane netlist, views, GDS   16:23-16:26  the GDS from the lane's DEF and the kit's three
                                        cell layouts only, the netlist from
                                        ``final.odb``
Top scan to clock tree     16:26-16:34  mean register arrival 443.2 ps at SS
Top global route           16:34-16:39  overflow 3; setup -6.3 ps, hold -8.0 ps
Top detailed route         16:39-16:49  12183, 2232, 1564, 66, 5, 0 violations
Top ECO                    16:49-17:00  route 3030, 125, 63, 0; setup +22.4 ps, hold
                                        +10.4 ps; 0 VT swaps
Top GDS and netlist        17:00        the netlist from ``eco.odb``
=========================  ===========  ===================================================

The stamps of all 22 stages equal those of run ``release_0c70636``: no
stage's inputs changed.

3 Products Compared with Run release_0c70636
--------------------------------------------

Each product was compared with that of run ``release_0c70636`` (a
``make signoff`` of commit 0c70636): text and DEF files with ``cmp``,
SPEF files with ``diff``, and GDS files with KLayout's ``strmcmp``, which
ended with status 1 and ``Layouts differ`` when given the lane's GDS
against the top's.

==========================================================  =========================
Product                                                     Result
==========================================================  =========================
Both synthesized netlists                                   equal byte for byte
Lane ``final.def``, ``final.v``                             equal byte for byte
Lane views: LEF, netlist, Liberty at SS, TT and FF (single,  equal byte for byte
early and late), insertion, SDC
Lane SPEF at SS, TT and FF                                  differ only in the date line
Lane ``final.gds``                                          ``strmcmp``: equal
Top ``final.def``, ``detail.v``, ``eco.def``, ``final.v``   equal byte for byte
Top ``final.spef``, ``eco.spef``                            differ only in the date line
Top ``eco.gds``                                             ``strmcmp``: equal
==========================================================  =========================

The databases (``.odb``) are not byte-equal (the lane's ``placed.odb``
differs in 51 bytes) and were not compared further; the lane's
placement, clock and global-route logs agree apart from run times, and
the figures of the other stages in the build log are those of run
``release_0c70636``.

So the layout of run ``release_0c70636`` is what commit 41626e8 builds,
and its sign-off stands for it. ``make signoff`` was not run at this
commit.

4 The Issue's Other Inputs
--------------------------

In the same build folder afterwards:

- With only the lane's ``netlist.stamp`` taken away, ``make top-netlist
  NUM_THREADS=12`` ran the lane's netlist stage again and found every
  other stage's inputs unchanged; exit 0, and the lane's ``final.v`` is
  again equal to run ``release_0c70636``'s.
- With only the lane's ``final.gds`` and ``gds.stamp`` taken away, plain
  ``make top-final NUM_THREADS=12`` ran the lane's GDS stage again and
  found every other stage's inputs unchanged; exit 0, and ``strmcmp``
  finds the lane's GDS equal to run ``release_0c70636``'s.

5 CI
----

``.ci/run`` in a clean clone of commit 41626e8: 10 passed, 0 failed
(``stage_vars`` among them, 2 s), 2,198 s beside the build.
