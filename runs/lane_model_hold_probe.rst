.. ============================================================================
.. lane_model_hold_probe.rst
.. Why the top read hold out of a lane optimistic, and why flat timing read
.. it pessimistic
.. ============================================================================

Lane Model and Boundary Parasitics Probe
========================================

Run ``final_02dd76e`` and the ECO rerun ``top_eco_37d6f44`` left flat hold
at FF failing on lane outputs (-7.1 and -7.5 ps on
``u_lane0/sl_rd_valid_reg`` to ``u_scoreboard.lane_sl_rd_valid_reg``),
while the top's sign-off, which times each lane by its Liberty view,
passed the same paths with 10 ps or more. The two sides were read apart
on the routed lane and the top of run ``final_02dd76e`` (lane views
stage at 02dd76e; top detailed route and ECO of that run and of
``top_eco_37d6f44``), in scratch sessions at 4 threads, on
2026-12-23.

1 The Lane's Liberty at Hold
----------------------------

The lane's views stage writes one Liberty file per corner, each in a
session of its own, without port drivers. Each arc has one delay table.
On the routed lane, with the lane's functional SDC and its extracted
SPEF, every output was loaded with 2 fF and its shortest path from
``clk`` was reported (early derate 0.95, as the top applies to its own
cells). The Liberty table at 2 fF was read for the same output.

=======  ========  =====================  ============  ==================  ==================
Corner   Outputs   Lowest ratio           at            Shortest path (ps)  Liberty arc (ps)
=======  ========  =====================  ============  ==================  ==================
SS       144       0.812                  sl_rd_data    313.7               380.0 to 386.2
TT       144       0.828                  sl_rd_data    228.7               274.2 to 276.1
FF       144       0.841                  sl_rd_data    179.8               213.6 to 213.7
=======  ========  =====================  ============  ==================  ==================

The ratio is the shortest path over the Liberty arc; it ran from 0.81 to
0.87 over all 144 outputs and three corners. The arc follows the lane's
late path: at FF, ``sl_rd_valid`` reads 183.4 ps early and 211.9 ps late
in the lane, and 215.2 ps in the Liberty file at 1.44 fF. Removing the
lane's derates before ``write_timing_model`` left the table unchanged to
five decimals; a late derate of 0.5 moved it by 12 ps only, so the table
cannot be made a shortest-path table by derates in the writing session.

With the top's early derate of 0.95 on the lane cell, the top read each
lane's clock-to-output 14 to 19% of it too late, 28 to 55 ps at FF and SS:
hold out of a lane read optimistic by that much.

Fix: the top's SDCs (both modes) give the lane cell an early cell-delay
derate of 0.80, below the lowest ratio measured. Setup keeps the 1.05 late
derate on the late table. Sign-off's ``sdc`` and ``slack`` checks were run
with the derate on the ECO layout of run ``top_eco_37d6f44``
(``--only sdc,slack``, 4 threads): both passed, hold +9.8 ps at FF, and the
effective SDC showed
``set_timing_derate -cell_delay -early 0.800000 [get_lib_cells {vpu_lane_FF/vpu_lane}]``.
Flat timing links the lanes' netlists, where no ``vpu_lane`` cell exists,
so the derate applies there to nothing; the SDC guards it with
``get_lib_cells -quiet``.

2 Boundary Nets in Flat Timing
------------------------------

The flat timing path report of run ``top_eco_37d6f44`` showed the clock
going from ``clock_early_u_lane0/Y`` to ``u_lane0/clkbuf_0_clk/A`` with
0.0 ps of wire and unchanged slew, and ``u_lane0/output4232/Y`` driving
0.7 fF. The lane's own SPEF gives its clock net 5.4 fF and 839 ohm on its
longest segment, and 7.4 ps from the pin to the first buffer's output
beyond the buffer's own delay at FF. OpenSTA keeps one parasitic network
a net: with the lane SPEF read under each lane's path and the top's SPEF
read after it, a net that crosses a lane pin kept the top's part only
(the script's annotation report counted 1,435 such drivers as partially
annotated and accepted them).

Fix: ``scripts/merge_boundary_spef`` writes each top net that reaches a
lane pin as one network from both files: the top's part, the lane's part
under the lane's instance name, joined at the pin; coupling capacitance
on these nets is grounded at the net's own node, as OpenSTA counts it by
default. ``scripts/flat_timing.tcl`` reads that file after the others.
On the detailed route of run ``final_02dd76e`` it joined 1,628 lane pins
on 1,435 nets, and no driver stayed partially annotated.

==================================  =======================  =======================
Flat timing, func FF                Before (top SPEF last)   After (boundary merged)
==================================  =======================  =======================
Detailed route, final_02dd76e:
worst hold                          -21.9 ps                 -3.9 ps
lane 0 clock pin arrival            139.2 ps                 146.7 ps
lane 0 insertion past its pin       138.2 ps                 141.3 ps
lane 0 worst hold out of the lane   -7.2 ps                  +41.5 ps
ECO layout, top_eco_37d6f44:
worst hold                          -7.5 ps                  +3.7 ps (pass)
worst hold into a lane              .                        +3.7 ps (scan_in[3], lane 0)
==================================  =======================  =======================

The missing lane-side clock wire had made flat timing read each lane's
launch about 10 ps early: hold out of the lanes pessimistic, and hold into
them optimistic by the same amount. Both now read the whole net.

``tests/checks/run.sh`` shows the merge failing by name on a top SPEF with
one damaged line.

3 What Was Not Done
-------------------

- The top's own Liberty (hand-off views) is written the same way and has
  the same single table an arc; its ratio was not measured in this probe,
  but on the release run's database (record ``release_580ccfd.rst``,
  section 4).
- The lane's Liberty was not rewritten: the derate stands in for a
  shortest-path table, which ``write_timing_model`` does not write.
- The shift mode and the SS corner were not rerun on the ECO layout of
  ``top_eco_37d6f44`` with the merged boundary nets; the release run timed
  its own layout in both modes at SS and FF.
