.. ============================================================================
.. eco_parasitics_probe.rst
.. Why the hold and slew ECO stopped with EST-0104, and the route's DRT-1231
.. ============================================================================

ECO Parasitics and Route Probes
===============================

The hold and slew ECO (``flow/lib/eco.tcl``) had stopped in
``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``
on the top (run ``top_final_8f0c6de``). The cause was found on the routed
lane of commit 3301761, whose database and SPEF (``flow/lib/extract.tcl``)
were loaded in scratch sessions at 2 threads, each running
``repair_design -slew_margin 20 -cap_margin 20`` and
``repair_timing -hold -hold_margin 10`` with both corners loaded.

1 Order of Parasitics
---------------------

Eight orders were tried. The results are given in the following table.

=======  =========================================================  ==============================
Variant  Order                                                      Result
=======  =========================================================  ==============================
A        ``estimate_parasitics -placement``, ``read_spef``,         EST-0104 in both repairs
         incremental global route started
B        ``read_spef``, incremental global route started            runs; new nets on wire load
                                                                    models (EST-0027)
C        as A, then ``est::set_parasitics_src placement``           EST-0104
D        as A, without the incremental global route                 EST-0104
E        incremental global route, ``estimate_parasitics            EST-0104
         -global_routing``, ``read_spef``
F        ``read_spef``, ``est::set_parasitics_src placement``,      runs; 3 slew and 21 hold
         incremental global route started                           buffers, no EST-0027
G        as B, then ``est::set_parasitics_src global_routing``      RSZ-0074 in ``repair_design``
H        incremental route, ``read_spef``,                          RSZ-0074 in ``repair_design``
         ``est::set_parasitics_src detailed_routing``
=======  =========================================================  ==============================

Any estimate made before the SPEF is read leaves the estimator in a state
that the repair commands reject. Variant F is now the ECO's order: the
extracted parasitics stand for every net, and the nets that the repair
creates or changes are estimated from their placement.

2 Pin Without Access Point
--------------------------

With variant F the whole ECO stage ran on the lane (4 threads): 3 slew
buffers, 22 hold buffers, 25 wires removed. Its detailed route counted 298
and 137 violations after its first two iterations, not the hundreds of
thousands of the earlier attempts, and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sequencer.contexts\[17\]_reg/SI does not have access point

That flop and its net ``_01266_`` were not touched by the ECO, no new cell
stands within 2 um of it, and a separate ``pin_access`` on the edited
database found an access point on every one of the lane's 64,004 pins, that
one included. The cause inside the router was not found. The ECO stage now
saves the edited database (``eco_edits.odb``), and when the route stops with
DRT-1231 it removes the wire of each net named and routes again from the
edited database, at most three times more. On the lane the second attempt
removed ``_01266_``'s wire and passed the third iteration without DRT-1231
(432, 271 and 270 violations after its first three iterations). It was
stopped there to free the cores for the top, so the lane's ECO route was
not taken to its end.

On the top (commit 8892561 with this retry, 8 threads) the ECO added 825
hold buffers and 28 slew buffers, resized 40 cells, removed 959 wires, and
routed in one attempt in 44 minutes (2,232, 346, 284, 7, 1, 1 and 0
violations). After extraction the top's own figures were setup +43.0 ps
and hold +5.1 ps.

3 Hold Across the Lane Boundary
-------------------------------

Flat timing of both levels (``scripts/flat_timing.tcl``) on that ECO's
layout still failed hold: -25.0 ps at SS and -21.8 ps at FF, every failing
path from a lane's output register into a top register (for example
``u_lane2/st_data[38]_reg`` to ``g_capture[2].st_word[38]_reg``). The top's
own session read the same endpoints at +61.9 ps (SS) and +26.0 ps (FF), and
``report_q[13]_reg/D`` at +116.0 and +48.2 ps against -5.2 and -21.8 ps
flat. The lane's Liberty, written by ``write_timing_model``, has a single
delay table per arc (``u_lane2``'s clock to ``st_data[38]``: 390 to 396 ps
at SS), which serves as the arc's minimum too, while flat timing gives
that path about 313 ps from the lane's clock pin. Hold at the top is
therefore judged on the lane's slowest clock-to-output delay, and the
top's sign-off and the ECO cannot see these misses.

The ECO stage now times the detailed route flat first (extraction, the
top's netlist, then ``flat_timing.tcl`` in both modes at SS and FF, which
writes every endpoint under 40 ps of hold slack), and ``eco.tcl`` gives the
clock pin of each top endpoint under the ECO's 10 ps margin the SDC's 8 ps
of hold uncertainty plus the amount by which its own session reads that
endpoint better than flat timing did. The hold repair then works to flat
timing's figure. Endpoints inside the lanes are left out (one, at -0.9 ps
at FF in flat timing of the detailed route).
