.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

Runs
====

Each run that decided something has a row here and a record of its own.
Setup figures are at SS and hold figures at FF, both with 5% OCV and on
placement or global-route estimates, never extracted. Hold is blank while
the clocks are ideal. Area is the standard-cell area with taps, without
macros. RTL is the commit with the uncommitted working tree copied at the
time given, because the lane and top RTL were still outside the history.

The runs are listed in the following table.

=====================  ==========  ================  ============  ========  ========  =======  ========  ====  ==========  ======
Run                    Date        RTL               Stage         WNS (ps)  TNS (ps)  Hold     Overflow  DRC   Area (um2)  Cells
=====================  ==========  ================  ============  ========  ========  =======  ========  ====  ==========  ======
lane_place_repair      2026-12-21  f6352bf + 07:26   place         +9.0      0                  .         .     2,311.7     17,481
lane_clock_tree (1)    2026-12-21  f6352bf + 07:26   clock         +0.6      0         -22.5    .         .     (stopped)   .
lane_clock_tree (2)    2026-12-21  f6352bf + 07:26   clock         +0.4      0         +8.7     .         .     2,652.1     21,217
lane_clock_tree (3)    2026-12-21  f6352bf + 07:26   clock         +0.3      0         +8.7     .         .     2,565.6     20,021
lane_global_route      2026-12-21  f6352bf + 07:26   global route  +0.2      0         +6.5     0         .     2,576.1     20,158
top_place_repair (1)   2026-12-21  f6352bf + 07:26   place         +13.4     0                  .         .     3,754.9     26,836
top_place_repair (2)   2026-12-21  f6352bf + 07:26   place         +6.5      0                  .         .     3,754.2     26,835
top_clock_tree (1)     2026-12-21  f6352bf + 07:26   clock         -282.6    .         -348.0   .         .     (stopped)   .
top_clock_tree (2)     2026-12-21  f6352bf + 07:26   clock         -10.6     -18.1     +8.1     .         .     4,205.0     31,229
top_clock_tree (3)     2026-12-21  f6352bf + 07:26   clock         +3.1      0         -47.6    .         .     (stopped)   .
top_clock_tree (4)     2026-12-21  f6352bf + 07:26   clock         +2.7      0         +7.5     .         .     4,378.5     33,617
ci_flow                2026-12-21  740c15e + 08:19   place         +3.1      0                  .         .     2,312.4     17,483
lane_detail_route (1)  2026-12-21  c4514b4           detail route  +0.4      0         +9.8     0         .     2,506.1     19,325
lane_detail_route (2)  2026-12-21  c4514b4           detail route  +0.2      0         +8.0     0         0     2,573.6     20,248
ci_clean_c4514b4       2026-12-21  c4514b4           place         +3.0      0                  .         .     .           15,930
top_place_c3934ac      2026-12-21  c3934ac           place         +4.9      0                  .         .     .           26,631
=====================  ==========  ================  ============  ========  ========  =======  ========  ====  ==========  ======

A dot marks a figure that the stage does not produce, or that a stopped run
did not reach. The detailed-route rows give timing at global route and the
router's own violation count after its last iteration. Run (1) was stopped
in its first iteration, and run (2) routed clean but stopped at fill.
