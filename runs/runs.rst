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
lane_final_d333d04     2026-12-21  d333d04           GDS           +7.3      0         +2.1     0         0     2,566.7     19,236
lane_signoff_ed31444   2026-12-21  ed31444           sign-off      +7.3      0         -14.1    0         0     2,566.7     19,236
top_gr_srams (1)       2026-12-21  64ff7b0           global route  +1.9      0         +8.3     101,000   .     4,271.9     29,791
top_gr_srams (2)       2026-12-21  13cac1f           global route  +2.1      0         +9.8     8,579     .     3,864.6     24,425
top_gr_srams (3)       2026-12-21  ed31444           global route  +2.2      0         +9.6     33,269    .     4,031.6     26,663
top_gr_srams (4)       2026-12-21  ed31444 + strip   global route  -60.8     .         -64.8    3,234     .     .           27,796
top_gr_srams (5)       2026-12-21  b75247d           detail route  -60.8     -113.3    -64.8    3,234     .     (stopped)   .
top_strip_layout (1)   2026-12-21  84a0d08 + 17:35   global route  -69.1     .         -72.1    8,182     .     4,090.0     26,853
top_strip_layout (2)   2026-12-21  84a0d08 + 18:10   global route  -13.6     .         -44.0    257       .     .           .
lane_final_84b4b16     2026-12-21  84b4b16           sign-off      +6.8      0         +8.0     0         0     2,566.4     19,235
top_final_787c988      2026-12-21  787c988           sign-off      -47.5     -139.3    -30.2    174       .     4,176.1     28,637
lane_final_fc74944     2026-12-21  a31a0ef           sign-off      +3.0      0         +4.9     0         0     2,500.3     18,380
top_final_b87b759      2026-12-22  e34047f           sign-off      -14.4     -75.4     -15.6    131       32    4,159.8     29,592
top_final_8f0c6de      2026-12-22  e34047f           sign-off      +31.3     0         +2.3     1         0     4,485.7     32,956
eco_parasitics_probe   2026-12-22  e34047f           ECO (lane)    +3.1      .         +6.8     .         .     .           .
final_02dd76e          2026-12-22  e34047f           sign-off      +26.2     0         +9.9     1         0     4,624.6     34,838
top_eco_37d6f44        2026-12-22  e34047f           ECO           +35.3     .         +3.3     .         .     .           .
lane_model_hold_probe  2026-12-23  e34047f           flat timing   .         .         +3.7     .         .     .           .
release_580ccfd        2026-12-23  e34047f           sign-off      +33.6     0         +9.7     0         0     4,549.1     33,823
eco1_dev               2026-12-23  eco/ patches      detail route  .         .         .        0         0     .           .
release_2b38838 (1)    2026-12-23  e34047f           sign-off      +33.6     0         +9.7     0         0     4,549.1     33,823
release_2b38838 (2)    2026-12-23  e34047f + ECO 1   ECO 1 route   +36.0     0         +8.6     0         0     .           .
eco1_dev (2)           2026-12-23  e34047f + ECO 1   ECO 1 route   +35.9     0         +10.6    0         0     .           .
release_cb744c9 (1)    2026-12-23  e34047f           top ECO       +44.9     0         +9.7     0         0     .           .
release_cb744c9 (2)    2026-12-23  e34047f + ECO 1   sign-off      +33.0     0         +2.7     0         0     4,567.4     .
top_place_trials (P0)  2026-12-21  e34047f           global route  +1.1      0                  114       .     .           .
top_place_trials (P5)  2026-12-21  e34047f           global route  +14.1     0                  60        .     .           .
power_b3a3407          2026-12-24  b3a3407           sign-off      .         .         .        .         .     .           .
lane_recovery lane1    2026-12-24  fe4cf9a-          global route  +0.6      0         +8.7     0         .     2,534.6     19,578
lane_recovery cts2     2026-12-24  fe4cf9a-          global route  -0.3      -0.3      +9.0     0         .     2,467.6     18,466
lane_recovery lane3    2026-12-24  fe4cf9a-          global route  +0.9      0         +10.0    0         .     2,499.6     18,817
top_recovery top2      2026-12-24  fe4cf9a           global route  -6.7      .         +5.7     2         .     4,609.9     33,539
top_recovery top2c     2026-12-24  fe4cf9a + margin  global route  -11.7     .         -7.0     .         .     .           30,573
top_recovery top2d     2026-12-24  fe4cf9a + margin  global route  +0.3      .         +1.6     .         .     4,390.4     31,388
top_recovery top3      2026-12-24  f2bc81d           global route  +8.0      .         +7.3     .         .     4,385.8     31,219
release_2919f7f lane   2026-12-24  2919f7f           sign-off      -1.8      -7.2      +5.6     0         0     2,459.1     17,444
release_2919f7f top    2026-12-24  2919f7f           global route  -2.3      -5.9      -2.1     0         .     4,366.7     31,023
release_2919f7f top2   2026-12-24  2919f7f           sign-off (1)  -20.8     -132.7    +3.2     .         .     .           .
top_eco_probe          2026-12-24  0e74f93 on run    ECO (2)       +15.3     .         +10.1    .         .     .           .
top_eco_trial          2026-12-24  0e74f93 on run    ECO (3)       -12.6     .         +3.4     .         0     .           .
release_d9e785e lane   2026-12-24  d9e785e           global route  +10.8     0         +4.8     0         .     .           17,573
lane_route_base        2026-12-25  74476d1           detail route  +10.8     0         +4.8     0         6     .           17,573
lane_route_strap       2026-12-25  74476d1 + strap   detail route  +10.3     0         +5.2     0         3     .           17,517
release_d59ddad lane   2026-12-25  d59ddad           sign-off      +15.3     0         +6.8     0         0     2,460.5     17,446
release_d59ddad top    2026-12-25  d59ddad           detail route  +3.0      0         -3.4     3         0     .           28,518
release_d59ddad top2   2026-12-25  d59ddad           top ECO       -1.8      -1.8      +9.5     .         0     .           .
release_f093784 lane   2026-12-25  f093784           sign-off (4)  +14.4     0         +4.4     0         0     .           17,458
top_enable_trials A    2026-12-25  f33e31a           global route  -9.2      -31.0     -7.4     2         .     .           29,847
top_enable_trials B    2026-12-25  f33e31a - gates   global route  -25.0     -127.2    -5.5     2         .     .           28,680
top_enable_trials C    2026-12-25  40d5ce9           top ECO       +30.1     0         +9.5     .         .     .           .
release_40d5ce9 lane   2026-12-25  40d5ce9           sign-off      +14.4     0         +4.4     0         0     2,461.8     17,458
release_40d5ce9 top    2026-12-25  40d5ce9           detail route  -8.1      -10.5     -9.1     3         0     .           28,324
release_40d5ce9 top2   2026-12-25  40d5ce9           top ECO       +27.7     0         +9.7     .         342   .           .
trials_40d5ce9 A       2026-12-25  40d5ce9           route fix     .         .         .        .         265   .           .
trials_40d5ce9 B       2026-12-25  40d5ce9           top ECO       .         .         .        .         9     .           .
trials_40d5ce9 C       2026-12-25  40d5ce9           sign-off      +32.1     0         +9.7     .         0     4,317.9     28,399
release_0f82240 lane   2026-12-25  0f82240           sign-off      +14.4     0         +4.4     0         0     2,461.8     17,458
release_0f82240 top    2026-12-25  0f82240           detail route  -8.1      -10.5     -9.1     3         1     .           28,324
release_0f82240 top2   2026-12-25  0f82240           top ECO       +28.6     0         +9.5     .         341   .           .
release_0f82240 top3   2026-12-25  0f82240           sign-off      +32.1     0         +7.2     .         4     4,318.2     28,401
release_0c70636 lane   2026-12-27  0c70636           sign-off      +14.4     0         +4.4     0         0     2,461.8     17,458
release_0c70636 top    2026-12-27  0c70636           detail route  -6.3      -6.9      -8.0     3         0     .           28,172
release_0c70636 top2   2026-12-27  0c70636           top ECO       +22.4     0         +10.4    .         0     .           .
release_0c70636 top3   2026-12-27  0c70636           sign-off      +35.2     0         +10.4    .         0     4,305.6     28,275
top_final_41626e8      2026-12-27  41626e8           top ECO       +22.4     0         +10.4    .         0     .           .
=====================  ==========  ================  ============  ========  ========  =======  ========  ====  ==========  ======

A dot marks a figure that the stage does not produce, or that a stopped run
did not reach. From ``lane_final_d333d04`` on, timing of a GDS row is the
views' own extraction, and a sign-off row gives the worst setup at SS and
the worst hold of any mode and corner (the lane's functional hold is +2.1 ps
at FF). The ``top_gr_srams`` rows give setup and hold after the top's tree
and the overflow of a two-iteration global route, summed over GCell edges:
(1) upright SRAMs on the trial lane views, (2) SRAMs turned, (3) on the
lane's final views with the sensor 4 um lower, (4) with the 51 um strip and
9.9 um channels, whose timing is at global route before repair, and (5) the
detailed route on it, which stopped in pin access (DRT-0073). The
``top_strip_layout`` rows are (1) upright SRAMs at the strip's ends with the
sensor in its planned place and (2) with the sensor on the strip's south
edge, 42 um east of the channel, both before repair. The sign-off row of
``top_final_787c988`` rests on a detailed route stopped after its first
iteration (21,487 router violations); its DRC count is in its record. Cells in
the rows from ``lane_final_d333d04`` on leave taps out. The detailed-route rows give timing at global route and the
router's own violation count after its last iteration. Run (1) was stopped
in its first iteration, and run (2) routed clean but stopped at fill. The
``eco_parasitics_probe`` row gives the routed lane's figures before the
probes' repairs (record ``eco_parasitics_probe.rst``). The
``final_02dd76e`` row is the top's sign-off on the ECO's layout; its
flat timing fails hold by 7.1 ps at FF (record ``final_02dd76e.rst``). The
``top_eco_37d6f44`` row is the ECO rerun with clock gates kept out of the
port-register delays, timed in its own session with the flat-hold
uncertainties; only clocks, slack, electrical and flat timing were run on
it (record ``top_eco_37d6f44.rst``). The ``lane_model_hold_probe`` row is
flat timing at FF in the functional mode on the layout of
``top_eco_37d6f44``, with the nets that cross a lane pin read whole; it
also found the lane Liberty's single table an arc reading hold out of a
lane 14 to 19% optimistic (record ``lane_model_hold_probe.rst``). The
``release_580ccfd`` row is release 1.0: one ``make signoff`` from a clean
checkout of commit 580ccfd, with SIGNOFF PASS at both levels and every
project script passing (record ``release_580ccfd.rst``). The
``top_place_trials`` rows give setup after placement and the overflow of a
global route straight after it, for the placement as built (P0) and in the
routability mode (P5); the other trials are in the run's record
(``top_grid_place_trials.rst``).

The ``eco1_dev`` row is ECO 1's first full run on release 1.0's database
(record ``eco1_dev.rst``): routed to no violations but with 129 new nets
left open. The ``release_2b38838`` rows are the release 1.1 build of
record ``release_2b38838.rst``: (1) release 1.0 rebuilt and signed off
again with the same figures, (2) ECO 1's final layout, with slack from the
ECO's own session on its extraction; its sign-off failed on the clock
slew at the hold counter and on the goal for rerouted nets (561 of 500).

The ``eco1_dev (2)`` row is ECO 1's second attempt at its two failed
checks (``ICGx3`` gates, the lanes' stop buffer tree kept), with slack from
the ECO's own session after its hold round; sign-off's ``clocks`` passed
on it and its goal on rerouted nets failed (564 of 500; record
``eco1_dev.rst``, section 4). The ``release_cb744c9`` rows are the release
1.1 build of record ``release_cb744c9.rst``: (1) release 1.0 rebuilt in a
clean clone, byte for byte equal, with slack from the top's ECO stage
session; (2) ECO 1's third attempt, the layout of release 1.1, with
sign-off's figures.

The ``power_b3a3407`` row is release 1.1 rebuilt for its power by class
(the lane signed off for power alone, 30.597 mW; the top stopped in its
detailed route). The ``lane_recovery`` and ``top_recovery`` rows are the
trials of release 2.0 at global route, in snapshots of the working tree
before commit fe4cf9a and at it (``fe4cf9a-``: the tree that became that
commit, without its later changes); the top's trial read release 1.1's
lane. The ``release_2919f7f`` rows are the first release run of release
2.0 (record ``release_2919f7f.rst``): the lane with sign-off's figures
(TNS over both setup misses), the top at global route; the run had not
ended at the session's end.

The ``release_2919f7f top2`` row is that run's top after the session's
end: (1) sign-off stopped after ``lvs`` at the next session's start, with
``slack`` failing on setup and hold at FF from its report (record
``release_2919f7f.rst``, section 6). The ``top_eco_probe`` row is the
top's ECO session of commit 0e74f93 on that run's routed top, (2) stopped
before its route, with the session's own slack on the flow's extraction
(section 7 of the same record). The ``top_eco_trial`` row is the same ECO run in
full, with its route: (3) slack on the flow's extraction of its layout,
hold from flat timing at FF. The ``release_d9e785e lane`` row is
the second release run's lane at global route (record
``release_d9e785e.rst``); its detailed route had not ended at the
session's end.

The ``lane_route_base`` and ``lane_route_strap`` rows are detailed routes
stopped after their 12th iteration, with the violations left then (record
``release_d59ddad.rst``, sections 1 and 2): the lane as in run
``release_d9e785e``, and with the M5 strap pair beside banks 1 and 2
moved away from the pins. The ``release_d59ddad`` rows are the third
release run: the lane with sign-off's figures (it failed only on two scan
links' slew and on two pending rows with nothing under them), the top with
its global route's timing and its detailed route's violations, and
``top2`` the top after its ECO with the ECO stage's own extraction. The
``release_f093784 lane`` row is the lane built again with design repair
on its global route: (4) sign-off's ``electrical`` and ``slack`` checks
alone, both passing.

The ``top_enable_trials`` rows are the trials on the store engine's
clock-gate enable (record ``top_enable_trials.rst``), each on run
``release_d59ddad``'s databases with that run's lane: A, the stop flop
moved to its loads and the clock gates held through the tree build; B,
the move alone (the tree of f33e31a without the held gates); C, the SLVT
swap of ``flow/lib/eco_vt.tcl`` on that run's ECO database, with slack on
a fresh extraction of the written database.

The ``release_40d5ce9`` rows are the fourth release run (record
``release_40d5ce9.rst``): the lane with sign-off's figures (SIGNOFF PASS),
the top with its global route's timing and its detailed route's
violations (clean in the 42nd iteration), and ``top2`` the top after its
ECO with the ECO stage's own extraction and the violations that its
route left.

The ``trials_40d5ce9`` rows are trials on that run's databases (record
``release_0f82240.rst``, section 2): A, a round of the route fix on the
top's detailed route ended after 12 iterations, stopped on DRT-1231 in its
third iteration (the violations after its second); B, a round of
rerouting on the ECO database, stopped in its sixth iteration; C, the
sign-off's checks but ``lock``, the bench's and ``frozen`` on the ECO
layout, with its figures (``clocks`` and ``electrical`` failed, ``drc``
and ``routing`` passed with the router's 342 named).

The ``release_0f82240`` rows are the fifth release run (record
``release_0f82240.rst``): the lane with sign-off's figures (SIGNOFF PASS),
the top with its global route's timing and the violation left by its
detailed route, ``top2`` the top after its ECO with the ECO stage's own
extraction and the violations that the router's report names, and
``top3`` the top's sign-off. The ``release_0c70636`` rows are the same
for one ``make signoff`` of commit 0c70636, whose top's clock tree carries
no non-default rule (record ``release_0c70636.rst``); both levels give
SIGNOFF PASS.

The ``top_final_41626e8`` row is one ``make -j 2 top-final`` of commit
41626e8 from an empty build folder, with the top after its ECO (record
``top_final_41626e8.rst``): every stage's inputs equal run
``release_0c70636``'s, and so do its DEF, netlists, views and GDS (the
SPEF files but for their date line).
