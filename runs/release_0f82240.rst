.. ============================================================================
.. release_0f82240.rst
.. The fifth release run of release 2.0
.. ============================================================================

Release Run at Commit 0f82240
===============================

The fifth release run of release 2.0: a clean clone of commit 89d278b in
an empty build folder, ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=3``,
started at 20:06 UTC. While it ran, the clone was fast-forwarded three
times, each time before any stage that reads a changed file had started:

=====  ========  ====================================================  ===================================
Time   Commit    Files changed                                         Stages run by then
=====  ========  ====================================================  ===================================
20:37  868e02b   ``flow/lib/eco.tcl``, ``flow/lib/eco_vt.tcl``,        lane to its detailed route; top
                 ``flow/vpu_top/setup.tcl`` (ECO settings only)        synthesis
20:59  394ae51   ``flow/lib/eco.tcl``, ``scripts/flat_timing.tcl``,    lane to its views; top to its global
                 ``runs/release_40d5ce9.rst``                          route
21:08  0f82240   ``flow/lib/route_fix.tcl``,                           top detailed route (running)
                 ``flow/vpu_top/setup.tcl`` (route fix and ECO
                 settings only)
=====  ========  ====================================================  ===================================

The stages are keyed to the content of their inputs, and no stage that
had run by then reads a changed line: ``flow/vpu_top/setup.tcl`` changed
only in its route-fix and ECO settings, which only those stages read, and
the lane's route fix stage, which reads ``flow/lib/route_fix.tcl``, had
ended before the changed lines (its route had no violation). The run is
therefore the build of commit 0f82240; it is not a single invocation
from that commit's clean clone. The top's global-route
database came out byte for byte equal to run ``release_40d5ce9``'s, and
the lane's netlist and timing views equal that run's.

Its lane signed off again, with the release bars too. Its top's sign-off
failed ``routing`` and ``lvs`` on one short and three end-of-line
keep-out violations in the scoreboard's clock-gate cluster, and
``levels`` because the lane's GDS had been written again after the lane's
sign-off (section 3); every other check passed. The floorplan check met
every target on the top that the run built. Flat timing failed at SS in
the functional mode (-11.4 ps on one scan input path into lane 3). The
session landed before the last steps of ``finish.sh`` ended.

1 Stage Times
-------------

The stage times are given in the following table, from the time each
stage's log or stamp was last written.

=========================  ===========  ===================================================
Stage                      Time (UTC)   Result
=========================  ===========  ===================================================
Lane synthesis to global   20:06-20:10  as in run ``release_40d5ce9``: 14,470 cells at
route                                   synthesis; mean register arrival 253.9 ps; 296
                                        hold buffers; 17,458 cells
Lane detailed route        20:10-20:48  6270, 1098, 975, 72, 24, 19, 19, 5, 5, then 0 in
                                        the 10th iteration, as in that run
Lane route fix, GDS,       20:48-20:51  the route fix had nothing to do; SS, TT and FF
netlist, views                          views, each in its own session, equal to that
                                        run's
Lane sign-off              20:51-22:15  SIGNOFF PASS (3 jobs, beside the top)
Top synthesis              20:06        beside the lane
Top scan to global route   20:51-21:01  global-route database byte for byte that run's:
                                        setup -8.1 ps, hold -9.1 ps, overflow 3, 28,324
                                        cells
Top detailed route         21:01-22:27  14407, 3162, 2545, 382, 94, 25, 18, 18, 2, 2, 2,
                                        1, then it ended after its 12th iteration on the
                                        one M2 short of that run (``_01206_`` against the
                                        clock root net of
                                        ``u_scoreboard.g_fma_slot[3].slot_clk``)
Top route fix              22:27        no round set at the top; it reported the one
                                        short
Top ECO                    22:27-23:45  flat timing of the detailed route: func SS setup
                                        -12.4 ps, hold +2.5 ps at FF. On the extraction
                                        before any edit: setup +19.4 ps, hold +2.5 ps.
                                        ``ld_word_data[218]_reg`` given one delay cell
                                        (62.4 ps before the mean; 925 port registers);
                                        lanes 0 to 3 one delay cell each at their clock
                                        pins, within 5.2 ps of their aims;
                                        ``u_lane1/scan_out[2]`` (31.05 fF) buffered; 45
                                        slew buffers and 54 cells resized; setup repair to
                                        +17.2 ps; 2 hold buffers. Route: attempt 1 went
                                        2576, 353 and stopped on DRT-1231 at the same two
                                        pins as in that run; attempt 2 went 2909, 689,
                                        639, 354, 340, 336; the round of rerouting (229
                                        nets, among them the clock trunk and root nets)
                                        went 3614, 526, 355, 347, 341. Setup +28.58 ps and
                                        hold +9.45 ps on the stage's extraction; no pin
                                        over its slew limit, no SLVT swap
Top GDS, netlist           23:45        (the ``make views`` step then started to rebuild
                                        the lane's last stages, section 3)
=========================  ===========  ===================================================
2 Trials on Release Run 40d5ce9's Databases
-------------------------------------------

Before and beside this run, in snapshots of the working tree with their
own build folders, on the databases of run ``release_40d5ce9``:

- **Route fix on the top's 12-iteration route** (6 threads): the detailed
  route of that run's global route, ended after 12 iterations on the one
  M2 short, and ``flow/lib/route_fix.tcl`` as it stood at commit 40d5ce9.
  It removed the wires of ``_01206_`` and the clock root net and routed
  again: 327 violations after its first iteration, 265 after its second,
  and in its third it stopped on DRT-1231 at
  ``u_slide_engine.previous[143]_reg/SI`` and ``sl_wr_data[248]_reg/D``,
  the two pins at which that run's ECO route had stopped in its first
  attempt. The route fix had no retry then; it now routes through the
  ECO's retry (``route_retrying`` in ``flow/lib/drc_fix.tcl``).
- **Rerouting the ECO's leftover violations** (8 threads): on the ECO
  database, the wires of the 231 signal nets that the 342 violations name
  were removed and routed again: 3366, 224, 144, 28, 9, 9 violations in
  iterations 0 to 5, when the trial was stopped. The ECO now runs one such
  round after its route.
- **Sign-off on the ECO layout** (``--only
  timing,structure,equiv,crossings,placement,macros,grid,routing,antenna,power,ir``
  and then ``--only drc,lvs``, 2 jobs): ``slack`` passed (36 items),
  ``routing`` passed (6 items: the technology LEF's rules, opens and
  shorts) with the router's report naming 342 violations, and
  ``clocks`` and ``electrical`` failed:

  .. code-block:: text

     fail port_skew/func/SS/clk: 0.062116 ns (at most 0.05555), ld_word_data[218]_reg/CLK
          at 0.3907, mean 0.4528; 1 of 925 port registers over
     fail slew/func/SS: 1 pins over; worst u_slide_engine.read_head[190]_reg/SI 0.3232 ns
          (at most 0.32)
     fail slew/shift/SS: (the same pin)

  ``ld_word_data[218]_reg`` is the first register of a scan chain (from
  ``scan_in[16]``). The ECO's search for port registers had looked only
  at the core ports and kept one startpoint for each output (917
  registers found, this one not among them), and it read each register's
  latest arrival of either edge, here the falling edge (447.8 ps), where
  the check takes the mean of the earliest and latest rising arrival
  (390.7 ps). With the search through every path to and from the core
  and scan ports and the check's reading of the arrival, a trial on the
  run's detailed route found the check's 925 registers and delayed that
  one by one cell (62.4 ps before the mean; a 50 ps window). The slew:
  ``flow/lib/eco_vt.tcl`` with the new slew step, on the ECO database,
  swapped ``block_output_buffer7669`` (the buffer at
  ``u_lane1/scan_out[2]``, driving the pin's net) from ``BUFx4f`` L to SL,
  leaving no pin over its limit, with setup +27.65 ps and hold +9.70 ps
  unchanged.
- **The project's checks on the ECO layout** (with the sign-off trial's
  parasitics): ``check_targets`` and ``check_lane_loads`` passed (top hold
  buffers 2,835, lane 508; heaviest lane output load 26.55 fF). Flat
  timing failed at SS in both modes on lane 0, whose registers were
  clocked 14.3 ps before the top's (10 ps allowed): its clock pin was
  13.0 ps early after the detailed route, and the ECO's one delay cell,
  unsized, overshot as far and was taken out. Sized first, as the ECO now
  does, the cell leaves the pin 5.1 ps from its aim in a trial. In shift
  at SS, flat timing also failed the lanes' ``scan_in`` pins against the
  functional 800 ps split (2,055 to 2,253 ps after the mean, behind the
  top's 2 ns scan input delay), with the shift paths at 3,584 ps of setup
  slack; the split is of the functional cycle, and the check now applies
  it in that mode only. Worst flat slack: func SS setup +10.3 ps, hold
  +17.6 ps; func FF hold +4.4 ps; shift FF hold +4.4 ps.

3 The Fast-Forwards and the Last Steps
--------------------------------------

The fast-forwards kept every stage's result, but not every stamp. At
23:45 ``make signoff`` reached the ``make views`` step of ``signoff-base``,
a make of its own, which judged the stages again from their inputs'
content. The lane's route fix stage reads ``flow/lib/route_fix.tcl``,
which commit 0f82240 changed, so it ran again (nothing to do), and with it
the lane's GDS, netlist and views stages, and the top's synthesis, whose
``flow/vpu_top/setup.tcl`` had changed. Their outputs came out equal to
the first ones (the top's ``synth.v``, the lane's netlist, LEF and every
Liberty view byte for byte; the GDS differs in its date only), but the
new stamps of the lane's views would have made every top stage from scan
on run again. ``make signoff`` was stopped at 23:47, before the top's scan
stage started; the lane's views stage was let finish and its two SDC
copies made by hand, as its recipe does.

The rest of ``signoff-base`` then ran from ``finish.sh`` beside the
clone (not committed), the Makefile's recipe line by line: ``make
views`` and ``make -j 3 hold-views`` with every finished stage held by
``-o`` (so that only the hand-off copies, the top's views, the hold views
and the views' checks ran), then the top's sign-off, the verdict, the
floorplan check, the scan and four-state simulations, flat timing in
both modes at SS and FF, ``check_targets`` and ``check_lane_loads``. The
top's views stage hashed an empty lane views stamp (the file was gone).
A fast-forward that changes a file that a finished stage reads, even in
lines that the stage does not reach, is not kept by the stamps; the next
release run is to be one invocation from its commit.

4 The Top's Sign-Off
--------------------

.. code-block:: text

   signoff run signoff/vpu_top.toml --record -j 12
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _01206_ to clknet_0_u_scoreboard.g_fma_slot[3].slot_clk
   FAIL  routing      4 of 7 items passed
           fail rules/Lef58EolKeepOut/M3: 3 ... _01253_ and clknet_0_u_scoreboard.store_clk
                at 159.048 17.694 um (and at 159.057, 159.066)
           fail rules/Short/M4: 1 ... _01206_ and clknet_0_u_scoreboard.g_fma_slot[3].slot_clk
                at 158.787 18.540 um
           fail shorts: 1 shorts: _01206_ to clknet_0_u_scoreboard.g_fma_slot[3].slot_clk on M4
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail vpu_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL vpu_top (not signed off): 26 passed; failed: routing, lvs, levels;
           not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed because the lane's GDS was streamed again at 23:46
(section 3), after the lane's sign-off (20:51 to 22:15) and its
``--release`` run (from about 22:10 to 23:55, SIGNOFF PASS vpu_lane, 29 passed) had
judged the first one; the two differ in their date only, but no lane run
judged the second.

Power is 23.62 mW (20.37 mW of it in the macros), against 89.14 mW
(85.90 mW in the macros) in the trial sign-off of section 2 on run
``release_40d5ce9``'s ECO layout, which ran ``power`` without the bench;
the difference has not been looked into. ``goals`` passed (power at most
164.0 mW).

Setup is +32.1 ps at SS (``u_csr.g_perf[0].u_gate.u_icg/ENA``) and hold
+7.2 ps at FF (``u_lane0/scan_in[0]`` from the port ``scan_in[0]``); the
store engine's head-gate enable, the endpoint that failed run
``release_d59ddad``'s sign-off, has +164.9 ps. ``clocks`` and
``electrical``, which failed on run ``release_40d5ce9``'s ECO layout in
the trial of section 2, pass.

Every failing item lies in the cluster of the scoreboard's clock gates,
their branch root buffers and delay buffers (x 157 to 160 um, y 17 to
20 um) where the detailed route circled in both release runs. The short
between ``_01206_`` (an input of the OA22 ``_19821_``) and the root net of
``u_scoreboard.g_fma_slot[3]``'s gate was on M2 when the detailed route
ended after its 12th iteration; the ECO's round of rerouting removed and
routed both nets again, and the short came back on M4, with three
end-of-line keep-out violations on M3 between ``_01253_`` and the root net
of ``u_scoreboard.store_clk``'s gate. The router's own report named 341
violations after the ECO (270 metal spacing, 38 shorts, 15 end-of-line
keep-out, 7 cut spacing, 4 end-of-line spacing, 7 rechecks); the
sign-off's ``routing`` check names these four, and ``drc`` none.

5 Floorplan Check on the Run's Top
----------------------------------

``make check-floorplan TOP_REQUIRED=1``, the step of ``make signoff``
after the top's sign-off, on the top that the run built:

.. code-block:: text

   ok   top aspect 2.47
   ok   top core-interface pins checked on the south edge, register port and scan on the west
   ok   four lanes in a row, lane 0 at the west, channels of at most 10 um
   ok   sensor in the middle third, its halo on the strip's south edge
   ok   no standard cell in the sensor's 4.0 um halo
   ok   load-queue SRAMs west and store-queue SRAMs east of the sensor, upright in the strip, pins facing in pairs
   ok   top routing layers M1 to M7
   ok   top has 20 chains holding all 5382 scan flops
   ok   top 19 clk chains hold 756 to 758 flops
   check_floorplan: all targets met

The lane's lines (utilization, pins, bank orientation, M6 reservation,
layers, chains) all read ``ok`` as well.

6 Flat Timing and the Project's Checks
--------------------------------------

Run by hand beside ``finish.sh`` with the same commands, on the final
netlists and the sign-off's parasitics (``finish.sh`` ran them again
after the top's sign-off; its log was not read before the session
landed):

- ``scripts/scan_shift_sim``: SCAN SHIFT PASS, lane (4 chains, 2,263
  flops) and top (20 chains, 14,434 flops). ``scripts/xprop_sim``: XPROP
  PASS.
- Flat timing, func SS: **FLAT TIMING FAIL**, setup -11.4 ps from the
  port ``scan_in[14]`` (the functional mode's 500 ps input budget) to
  ``u_lane3/op_limit0_pin[0]_reg/SI``: 85 ps of wire from the west edge
  to lane 3 and a 187 ps hold buffer (``u_lane3/hold4151``, HB4xp67)
  inside the lane. The same path had +10.3 ps on run ``release_40d5ce9``'s
  ECO layout (section 2). Hold +15.9 ps. The lanes' mean register
  arrivals are -0.2, -0.3, -1.1 and -4.4 ps from the top's (10 ps
  allowed).
- Flat timing, func FF: PASS, setup +206.2 ps, hold +4.4 ps.
- Flat timing in shift: PASS at SS (setup +3,563.1 ps, hold +15.9 ps)
  and at FF (hold +4.4 ps).
- ``check_targets``: TARGETS PASS (lane clock insertion 232.1 ps, skew
  58.5 ps at SS and 39.7 ps at FF; sensor pins' drop 0.05%; hold buffers
  508 in the lane and 2,835 in the top; spare cells 192 and 368).
- ``check_lane_loads``: LANE LOADS PASS (576 lane outputs, heaviest top
  load 26.55 fF at ``u_lane3/sl_rd_data[59]``, none over 30 fF).

7 Not Run or Not Read
---------------------

- ``tests/checks/run.sh`` did not run on this build.
- The steps of ``finish.sh`` after the top's sign-off repeat those of
  section 6; their log was not read before the session landed, and the
  run was stopped with the session.
- ``signoff run --release`` of the top did not run.
- A trial on this run's ECO database (not committed), which removed the
  root net's double-spacing rule and routed ``_01206_`` and the root net
  again in a session of its own, had not ended when the session landed.
