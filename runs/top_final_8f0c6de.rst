.. ============================================================================
.. top_final_8f0c6de.rst
.. Both levels rebuilt at commit 8f0c6de; top routed to convergence
.. ============================================================================

Both Levels Rebuilt, Top Routed to Convergence
==============================================

Both levels were rebuilt from an empty build folder on commit 8f0c6de by
``make signoff`` at 8 threads. The lane reproduced run
``lane_final_fc74944`` cell for cell (18,380 cells without taps). The top's
chain stopped at the hold ECO, so its GDS was streamed from the detailed
route (``flow/lib/stream.sh build/vpu_top vpu_top final``) and the top was
judged with ``-D stage=final``.

1 Stages
--------

The stage times at 8 threads are given in the following table.

==================  ==========  ====================================================
Stage               Time        Result
==================  ==========  ====================================================
Lane, to routing    4 min       setup -40.6 ps at global route, +0.9 ps after repair
Lane detail route   30 min      0 violations after 7 iterations
Top, to clock tree  4 min       mean register arrival 440.7 ps at SS
Top global route    14 min      overflow 1 unit; setup +4.7 ps, hold +5.9 ps
Top detail route    57 min      0 violations after 10 iterations
Top hold ECO        1 min       stopped: ``[ERROR EST-0104] inconsistent parasitics state``
==================  ==========  ====================================================

The top's router counted 13,659, 2,489, 2,146, 239, 46, 14, 10, 8, 8 and 0
violations after its iterations 0 to 9, with no iteration limit. No antenna
violation was found.

2 Sign-off
----------

The lane's run (``-j 6``, own output folder) ended:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run on the detailed route (``-D stage=final -j 8``, then
``--only drc,lvs`` once the GDS was streamed) passed slack (setup +31.3 ps
at SS, hold +2.3 ps), clocks, routing, DRC and LVS. Those checks failed
only because their pending rows were still listed, and the rows are now
removed. Electrical is open on 8 pins over the slew limit at SS (worst
369 ps). Levels failed because the lane's run was written to its own
folder, and record failed on figures that differ from the last recorded
run. Both are judged again by the next whole ``make signoff``.

3 Not Run
---------

The hold ECO stops in ``repair_design`` after reading the extracted SPEF,
and also with the incremental global route started ahead of the
parasitics (scratch test). Flat timing, the scan shift simulation and the
targets script were not run on this layout, and the views were not built.
