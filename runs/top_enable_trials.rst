.. ============================================================================
.. top_enable_trials.rst
.. Trials on the store engine's clock-gate enable
.. ============================================================================

Trials on the Store Engine's Clock-Gate Enable
==============================================

In run ``release_d59ddad`` the top's sign-off failed ``slack`` on one
endpoint alone, ``u_store_engine.u_head_gate.u_icg/ENA`` at -1.809 ps (SS,
func). The same enable failed the runs before it. This record gives the
path, three trials and the change that was kept (commit 40d5ce9). Every
trial read run ``release_d59ddad``'s databases and the lane of that run;
none of them is a release run.

1 The Path
----------

From sign-off's report (``timing/func/SS/setup.rpt`` of run
``release_d59ddad``), with the cells' places read from its ECO database:

.. code-block:: text

   cell                              master               x (um)   y (um)   arrival (ps)
   stop_top_reg/CLK                  SDFHx4_ASAP7_75t_L    47.52    45.09    483.9
   stop_top_reg/QN                                                            563.9
   place3067   (fanout 18)           BUFx6f_ASAP7_75t_R   100.87    45.09    628.4
   _21511_     (fanout 9)            INVx2_ASAP7_75t_L    153.36    29.16    767.1
   place2810   (fanout 17)           BUFx5_ASAP7_75t_R    152.44    29.16    856.5
   _33502_     (fanout 8)            OR3x1_ASAP7_75t_L    191.21    30.24    972.7
   _33503_     (fanout 5)            INVx2_ASAP7_75t_R    181.82    30.51   1075.0
   place2198   (fanout 5)            BUFx2_ASAP7_75t_R    223.24    32.67   1189.2
   _20726_     (17.6 fF, 76 um)      AO32x2_ASAP7_75t_R   223.51    33.21   1326.9
   u_store_engine.u_head_gate.u_icg  ICGx1_ASAP7_75t_L    299.59    39.96   1341.7
   required at ENA (clock at 1429.9 ps, 33 ps uncertainty, 57.1 ps setup)     1339.8

The stop flop is clocked at 483.9 ps and the gate at 429.9 ps (a gate sits
above its registers in the tree), and the enable's cone runs from x = 47
to x = 300 um across the strip. Placed at 259.6 um, the gate was moved to
299.6 um by ``clock_tree_synthesis``, which puts each gate at the root of
its branch (a scratch run of the clock stage on the placed database gave
the same move, and a gate given the status FIRM stayed where it was). In
the ECO the path was the worst endpoint at -33.8 ps on the extraction of
the detailed route; repair took it to +30.0 ps in the session, and the
ECO's route left it at -1.8 ps.

2 Trials
--------

Trials A and B ran the top's place, clock and route stages (global route
with repair) in snapshots of the working tree, at 6 and 4 threads; run
``release_d59ddad`` ran them at 12.

=====  ==============================================  ======================================  ===================
Trial  Change                                          Clock stage                             Global route
=====  ==============================================  ======================================  ===================
base   run ``release_d59ddad``                         mean register arrival 463.7 ps,         setup +3.0 ps,
                                                       692 delay buffers, 328 hold buffers     hold -3.4 ps
A      ``stop_top_reg`` moved after global placement   mean register arrival 513.3 ps,         setup -9.2 ps,
       to the centroid of its 68 loads (from 47.5,     branch means 557.5 to 578.1 ps          hold -7.4 ps
       45.0 to 163.4, 31.8 um), and every clock gate   (500.2 to 520.5), 679 delay buffers,
       held FIRM through the tree build (78)           518 hold buffers
B      the move of trial A alone                       as base: 463.7 ps, 691 delay buffers,   setup -25.0 ps at
                                                       326 hold buffers                        the same enable,
                                                                                               hold -5.5 ps
C      one SLVT swap on the ECO's routed database      (no clock change)                       see section 3
=====  ==============================================  ======================================  ===================

In trial B the flop moved, but repair built its buffer tree as before:
``place3067`` stood again at (100.87, 45.09), so the path still ran from
the flop west to that buffer and back east, and on placement estimates it
had +51.0 ps, against -25.0 ps on the repaired global route. In trial A
the held gates lengthened the gated branches, and the whole tree was
balanced 50 ps later, with 190 more hold buffers. Both changes were
committed as f33e31a before their trials ended and reverted in 71a72e6.

3 Swap on the Routed Database
-----------------------------

A cell of another threshold voltage has the same footprint and pins, so
swapping it needs no new wire. On run ``release_d59ddad``'s ECO database
with its ECO extraction:

- ``repair_timing -setup -sequence vt_swap`` stopped with a crash in the
  global router's callback when no global route was loaded. Inside
  ``global_route -start_incremental`` it swapped one cell, but the nets of
  that cell lost their wires: the extraction of the written database had
  no parasitics for ``u_store_engine.load_head``, ``net3065``,
  ``net2198``, ``_07432_`` and ``_01039_``, and hold read +5.2 ps instead
  of +9.45 ps.
- ``flow/lib/eco_vt.tcl`` swaps with odb in a session of its own, the
  slowest stage of the worst path first, and undoes a swap that takes hold
  under its floor. It swapped one cell, ``_20726_`` from
  ``AO32x2_ASAP7_75t_R`` to ``AO32x2_ASAP7_75t_SL``: setup went from
  -1.81 to +30.06 ps (the enable left the five worst endpoints) and hold
  stayed +9.45 ps. A fresh extraction of the written database gave a SPEF
  of the same size as one of the database with only that swap made (the
  files differ in their date line), and the same setup and hold.

4 What Was Kept
---------------

Commit 40d5ce9 runs ``flow/lib/eco_vt.tcl`` at the end of the top's ECO
stage, with a 5 ps setup margin, a 5 ps hold floor and at most 50 swaps
(``flow/vpu_top/setup.tcl``). The enable's cone and the gate's place are
unchanged; the fix that shortens the cone itself (the stop flop's buffer
tree built from its new place, or the enable logic placed beside the gate)
was not tried.
