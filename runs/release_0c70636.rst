.. ============================================================================
.. release_0c70636.rst
.. The sixth release run of release 2.0
.. ============================================================================

Release Run at Commit 0c70636
===============================

The sixth release run of release 2.0: a clean clone of commit 0c70636 in
an empty build folder, one ``make signoff NUM_THREADS=12
SIGNOFF_JOBS=3``, started at 08:06 UTC and ended at 12:06 UTC. Nothing in
the clone was changed while it ran.

Commit 0c70636 builds the top's clock tree with ``-apply_ndr none``
(``flow/vpu_top/clock.tcl``): the tree's nets carry no non-default rule
and are routed to the technology LEF's rules like every other net. The
lane's flow is unchanged. A query of the clock stage's databases found
no net with a non-default rule in the top and 104 in the lane.

Before this invocation, the same clone had run ``make lane-final`` at
commit 3c43117 from 07:37; that make was stopped, but the lane's clock
stage it had started went on and wrote its stamp into the build folder
after a first ``make signoff`` of commit 0c70636 had started there at
07:40. That invocation stopped at the lane's clock stage (no log beside
the stamp). The build folder was then emptied, and the run recorded here
started at 08:06 with no other process left.

Both levels signed off: **SIGNOFF PASS vpu_lane** and **SIGNOFF PASS
vpu_top**. The top's detailed route ended without violations after its
sixth iteration, and the ECO's route after its fourth. The floorplan
check met every target. ``make signoff`` still exits 1, because flat
timing in the functional mode at SS fails by 7.4 ps on the scan input
path into lane 3 that failed in run ``release_0f82240`` too (section 4).

1 Stage Times
-------------

The stage times are given in the following table, from the time each
stage's stamp or report was written.

=========================  ===========  ===================================================
Stage                      Time (UTC)   Result
=========================  ===========  ===================================================
Lane synthesis to global   08:06-08:12  14,470 cells at synthesis; mean register arrival
route                                   253.9 ps; 17,458 cells, as in run
                                        ``release_0f82240``
Lane detailed route        08:12-09:01  6270, 1098, 975, 72, ... then 0, as in that run;
                                        the route fix had nothing to do
Lane GDS, netlist, views   09:01-09:05  SS, TT and FF each in a session of its own
Lane sign-off              09:05-10:43  **SIGNOFF PASS vpu_lane** (3 jobs, beside the top)
Top synthesis              08:07        21,386 cells, beside the lane
Top scan to clock tree     09:05-09:16  785 hold buffers after the tree; setup +1.0 ps,
                                        hold +7.4 ps on placement estimates
Top global route           09:16-09:27  overflow 3; setup -6.3 ps, hold -8.0 ps after
                                        repair and the full reroute; 28,172 cells
                                        (run ``release_0f82240``: overflow 3, -8.1 ps,
                                        -9.1 ps, 28,324 cells)
Top detailed route         09:27-09:41  12183, 2232, 1564, 66, 5, 0: no violation after
                                        the sixth iteration (run ``release_0f82240``:
                                        12 iterations, one short left)
Top route fix              09:41        the detailed route ended without violations
Top ECO                    09:41-09:56  flat hold of the detailed route -0.0 ps at FF;
                                        ``ld_word_data[218]_reg`` given one delay cell
                                        (61.5 ps before the mean; 925 port registers);
                                        lanes 0 to 3 one delay cell each at their clock
                                        pins, within 2.9 ps of their aims; five lane
                                        outputs over 27.0 fF buffered at their pins; 4
                                        slew buffers, 45 cells resized, 41 hold buffers;
                                        route 3030, 125, 63, 0 in attempt 1, so no round
                                        of rerouting; setup +22.4 ps and hold +10.4 ps on
                                        the stage's extraction; no SLVT swap
Top GDS, netlist           09:56-09:57
Top views, hold views      10:43-10:59  after the lane's sign-off
Top sign-off               10:59-11:43  **SIGNOFF PASS vpu_top**
Floorplan check, project   11:43-12:06  section 4
checks
=========================  ===========  ===================================================

2 Sign-off
----------

``signoff run signoff/vpu_lane.toml --record -j 3``:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +14.4 ps at SS, hold +4.4 ps at FF, power 16.38 mW, utilization
52.6%, IR drop 0.19%, 17,458 placed cells: the figures of runs
``release_40d5ce9`` and ``release_0f82240``.

``signoff run signoff/vpu_top.toml --record -j 12``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 440 s
   PASS  routing      6 of 6 items passed, 1404 s
   PASS  drc          3 of 3 items passed, 2242 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +35.2 ps at SS and hold +10.4 ps at FF (func), power 89.15 mW
(macros 85.90 mW), IR drop 0.55%, 28,275 placed cells, utilization
71.2%, clock skew 124.8 ps and port skew 62.6 ps within the ``clocks``
check, 0 router violations and 0 DRC violations, wire length 368,251 um.
The ``lvs`` and ``routing`` items that failed in run ``release_0f82240``
(the short of ``_01206_`` against
``clknet_0_u_scoreboard.g_fma_slot[3].slot_clk`` and the three M3
end-of-line keep-outs of ``_01253_`` against
``clknet_0_u_scoreboard.store_clk``) are gone, and ``levels`` passes in a
run that streamed the lane's GDS once.

The power of run ``release_0f82240``'s sign-off, 23.62 mW, is not
explained; this run's 89.15 mW equals, to 0.01 mW, the trial sign-off
without the bench on run ``release_40d5ce9``'s layout.

3 Figures for the Run Table
---------------------------

``runs/signoff.csv`` holds both levels' ``--record`` figures of this run.

4 Floorplan Check and the Project's Checks
------------------------------------------

Run by ``make signoff`` after the top's sign-off, on the final netlists
and the sign-off's parasitics:

- ``make check-floorplan TOP_REQUIRED=1``: ``check_floorplan: all
  targets met``.
- ``scripts/scan_shift_sim``: SCAN SHIFT PASS, lane (4 chains, 2,263
  flops) and top (20 chains, 14,434 flops). ``scripts/xprop_sim``: XPROP
  PASS.
- Flat timing, func SS: **FLAT TIMING FAIL**, setup -7.4 ps from the port
  ``scan_in[14]`` (the functional mode's 500 ps input budget) to
  ``u_lane3/op_limit0_pin[0]_reg/SI``, through the 184.6 ps hold buffer
  ``u_lane3/hold4151`` (HB4xp67) inside the lane; -11.4 ps in run
  ``release_0f82240``. Hold +15.9 ps. The lanes' mean register arrivals
  are +6.5, +4.2, +2.8 and +5.4 ps from the top's (10 ps allowed). Lane
  outputs at most 247.7 ps after the mean register arrival
  (``u_lane0/cmp_valid``), scan outputs at most 224.9 ps (278 ps
  allowed).
- Flat timing, func FF: PASS, setup +237.0 ps, hold +4.4 ps.
- Flat timing in shift: PASS at SS (setup +3,594.5 ps, hold +15.9 ps) and
  at FF.
- ``check_targets``: TARGETS PASS (lane clock insertion 232.1 ps, skew
  58.5 ps at SS and 39.7 ps at FF; sensor pins' drop 0.05%; hold buffers
  508 in the lane and 2,698 in the top; spare cells 192 and 368).
- ``check_lane_loads``: LANE LOADS PASS (576 lane outputs, heaviest top
  load 26.39 fF at ``u_lane3/sl_rd_data[44]``, none over 30 fF).

``make signoff`` ended with ``signoff: base failed`` and exit 1, on the
flat timing at func SS alone.

5 Pictures
----------

``make top-picture top-gds-picture NUM_THREADS=4`` in the run's clone
after ``make signoff`` (every stage's inputs unchanged) drew
``doc/images/vpu_top_routed.png`` and ``doc/images/vpu_top_assembled.png``.

6 Not Run
---------

- ``signoff run --release`` of either level did not run on this build.
- ``tests/checks/run.sh`` did not run on this build.
