.. ============================================================================
.. release_2919f7f.rst
.. First release run of release 2.0: one make signoff of commit 2919f7f
.. ============================================================================

Release 2.0 Run at Commit 2919f7f
=================================

This record covers the first release run of release 2.0: one ``make
signoff NUM_THREADS=8 SIGNOFF_JOBS=6`` in a clean clone of commit 2919f7f,
started on 2026-12-24 at 06:52:44 UTC, 12 minutes into the session, with
the thread count pinned at 8 for every OpenROAD stage. The lane's sign-off
ran beside the top's build (``SIGNOFF_JOBS`` = 6). Beside it ran, at
times: the continuous-integration run of commit 2994dc9 (4 threads, 07:00
to 08:00; 9 passed, 0 failed), a one-thread check of the lane's targets,
and the lane trials lane5 (stopped) and lane6 (2 and then 6 threads).

The run did not end within the session: at the time of this record the
top was in its detailed route. **Release 2.0 is not signed off.** The lane's
sign-off failed on setup by 1.8 ps, so the run cannot be the release in any
case; the flow has been changed since (commit 1114564), and the release
run is to be made again.

1 Stage Times
-------------

The stage times are given in the following table, from the time each
stage's stamp was written.

=========================  ===========  ===================================================
Stage                      Time (UTC)   Result
=========================  ===========  ===================================================
Lane synthesis to floor-   06:52-06:54  14,466 cells at synthesis
plan
Lane placement             06:54-06:55  192 spare cells, 254 slew repairs with the 20%
                                        margin
Lane clock tree            06:55-06:59  15 leaf buffers moved onto their registers
                                        (farthest 27.8 um, then 9.9 um); mean register
                                        arrival 253.9 ps; 301 hold buffers
Lane global route          06:59-07:02  overflow 0; setup +0.1 ps, hold +9.8 ps after
                                        repair; 73 hold buffers
Lane detailed route        07:02-09:10  2 h 8 min: 5,882, 1,209, 1,036, 122, 13, then 11
                                        to 1 from the 5th to the 38th iteration, and 0
                                        in the 39th
Lane GDS, netlist          09:10        
Lane views                 09:10-09:32  Liberty at SS, TT and FF and the early and late
                                        views, each corner in a session of its own
Lane sign-off              09:32-10:44  SIGNOFF FAIL (slack), beside the top's build
Top synthesis              06:53        run beside the lane from the start
Top scan to placement      09:32-09:38  
Top clock tree             09:38-09:52  mean register arrival 434.8 ps; lanes' pins
                                        202.7 to 209.4 ps against 205.2 ps; 1,206 hold
                                        buffers
Top global route           09:52-10:01  setup -2.3 ps (four SRAM clock gates' enables),
                                        hold -2.1 ps after the full reroute; 405 hold
                                        buffers
Top detailed route         10:01-       18 violations in the 7th iteration at 12:12
=========================  ===========  ===================================================

The lane's detailed route took 2 h 8 min against 40 min in release 1.0,
31 of its 39 iterations on the last 1 to 11 violations. The trial lane3
(4 threads) had needed 9 iterations and about 2 h on a loaded machine.

2 Lane Sign-Off
---------------

.. code-block:: text

   signoff run signoff/vpu_lane.toml --record -j 6
   FAIL  slack        34 of 36 items passed, 116 s
     fail setup/func/SS: -0.001777 ns (at least 0), g_operand[0].u_queue.read_pointer_reg/QN
          to u_fma.u_element0.addend_term[58]_reg/D; 8 of 5147 endpoints miss, by 0.006881 ns in all
     fail output_setup/func/SS: -0.000288 ns (at least 0), cmp_result_reg/QN to cmp_result;
          1 of 144 endpoints miss
   PASS  electrical   13 of 13      PASS  clocks      10 of 10
   PASS  drc          3 of 3        PASS  power        3 of 3
   PASS  goals        2 of 2        PASS  mutants      2 of 2
   SIGNOFF FAIL vpu_lane (not signed off): 27 passed; failed: slack

Both misses of trial lane3 are gone: ``electrical`` passes with the 20%
slew margin, and ``clocks`` passes with the leaf buffers on their
registers (worst clock slew 22.6 ps against 60 ps). The two mutant
survivors (``vpu_lane_write_arbiter.sv:107``, ``vpu_fma.sv:97``) are two of
the three argued in record ``mutants_cf981b6.rst``.

The lane's figures against release 1.1 (run ``release_580ccfd``) and the
targets of release 2.0:

==========================  ============  ============  =========================
Figure                      Release 1.1   This run      Target
==========================  ============  ============  =========================
Power (sign-off)            30.60 mW      16.36 mW      at most 27.5 mW: met
Hold buffers                1,478         509           at most 739: met
Setup at SS                 +3.0 ps       -1.8 ps       at least +3.0 ps: missed
Hold (all modes, corners)   +4.9 ps       +5.6 ps       at least +4.9 ps: met
Cell area                   2,500.3 um2   2,459.1 um2
Cells (placed)              18,380        17,444
Utilization                 53.5%         52.5%         53% within a point: met
Die                         6,676.5 um2   6,718.5 um2   at most 6,750 um2: met
Spare cells                 none          192 (1.10%)   about 1%: met
Clock insertion, SS         245.0 ps      229.6 ps      (lane's views)
Clock skew, SS              46.0 ps       48.6 ps       at most 60 ps
IR drop                     0.40%         0.19%         at most 1%
==========================  ============  ============  =========================

Power by class from sign-off's instance table (``scripts/power_classes``;
the table sums to 10.365 mW, and sign-off adds the banks' fixed
4 x 1.5 mW):

.. code-block:: text

   SRAMs                 4   5.907 mW     clock tree         371   1.324 mW
   flops              2287   1.225 mW     clock delay bufs    48   0.091 mW
   clock gates          53   0.081 mW     hold buffers       509   0.010 mW
   repair buffers     1859   0.407 mW     spare cells        168   0.000 mW
   other logic       12149   1.320 mW     (24 spare flops count as flops)

Of the 509 hold buffers, 70 (13.8%) end on scan inputs, 8 (1.6%) on SRAM
inputs and 244 on flop data inputs (release 1.1: 1,478, 5.6% on scan
inputs, 9.7% on bank inputs). ``power_classes`` ended with a FAIL line,
because the instance table holds taps and fillers that the netlist
leaves out; the classes above are summed over the instances that match.

3 Top Build
-----------

The top's tree balanced the lanes' clock pins within 4.2 ps of their
planned arrival (202.7 to 209.4 ps against 205.2 ps), and its hold
buffers were 1,206 at the clock stage and 405 more at global route,
1,611 against release 1.1's 8,825 at global route. Global route ended
with setup 2.3 ps short on the enables of four SRAM clock gates
(``u_load_queue.g_slice[3].u_sram.u_clock_gate.u_icg/ENA``, -2.35 ps),
whose clock comes 80 ps early, and hold 2.1 ps short at
``g_capture[1].st_word[2]_reg/D``; the top's ECO stage repairs hold on
flat timing after the detailed route, and no stage repairs setup after
it. Utilization 71.2%, cell area 4,366.7 um2 (release 1.1: 4,567.4 um2
at sign-off), 31,023 cells with taps.

4 Changes After This Run
------------------------

- Lane setup margin 10 ps (commit 1114564). Trial lane6 of that flow,
  at 2 threads to global route: setup +10.8 ps, hold +4.8 ps, 300 + 13
  hold buffers, 17,573 cells. Its detailed route at 6 threads was running
  when this was recorded.
- ``scripts/check_lane_loads.tcl`` (commit 2994dc9) and the lane
  utilization tolerance of one point (after 2919f7f) are not in this
  run's checkout.

5 Not Run
---------

The top's detailed route, its ECO, the hand-off views of the top, the
top's sign-off, flat timing, the scan-shift and four-state simulations of
the final netlists, the targets and the load check did not run before the
session's end. ``signoff run --release`` was not run: the lane failed
sign-off. The routed and assembled pictures are not renewed.

6 After the Session's End
-------------------------

The run went on after the session's record was written and was stopped
at the session's end, in the top's sign-off. Its build was kept on the
machine and read in the next session; the stage times below are from its
stamps and logs.

=========================  ===========  ===================================================
Stage                      Time (UTC)   Result
=========================  ===========  ===================================================
Top detailed route         10:01-13:09  3 h 8 min at 8 threads beside the lane's sign-off
                                        and trial lane6: 14,626, 2,653, 2,198, 213, 78,
                                        48, 18, 17, 17, then 0 violations (the last
                                        iteration 40 min)
Top ECO                    13:09-14:03  54 min: before repair, setup -25.0 ps at SS and
                                        hold +2.6 ps at FF in the stage's own session
Top sign-off               14:25-       stopped at the session's end, after ``lvs``
=========================  ===========  ===================================================

The top's sign-off had passed lock, size, structure, design, placement,
parasitics, electrical, corners, grid, crossings, equiv and lvs, and
failed ``slack`` on setup alone:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 153 s
     fail setup/func/SS: -0.020826 ns (at least 0), stop_top_reg/QN to
          u_store_engine.u_head_gate.u_icg/ENA; 9 of 12539 endpoints miss, by 0.1327 ns in all

The worst path ends on a clock gate's enable, driven by an AO32x1 over
19 fF of routed wire at a 249 ps slew (library setup time 58.7 ps); the
gate is clocked at 318.7 ps, 178 ps before ``stop_top_reg``, behind five
of the tree's balancing buffers. Global route had read these enables
2.3 ps short; no stage after it repairs setup.

Flat timing at SS, in the ECO stage's own run on the detailed route
(``flat_detail/func_SS``), put each lane's registers before the top's
(mean register arrival 437.4 ps):

.. code-block:: text

   u_lane0 clock insertion 228.5 ps (pin 180.1 ps), register mean 408.7 ps, -28.7 ps from the top's
   u_lane1 clock insertion 227.5 ps (pin 168.9 ps), register mean 396.4 ps, -41.0 ps from the top's
   u_lane2 clock insertion 227.3 ps (pin 187.1 ps), register mean 414.4 ps, -23.0 ps from the top's
   u_lane3 clock insertion 227.3 ps (pin 190.7 ps), register mean 418.1 ps, -19.3 ps from the top's

Release 2.0's target is 10 ps at most, so all four lanes miss it. The
clock stage had read the pins at 202.7 to 209.4 ps on estimated wires;
on the extraction they come 15 to 40 ps earlier. Flat timing on
sign-off's own extraction of the ECO's layout (lanes 0, 2 and 3; lane 1
was the bad input of the check in section 7) gave -29.0, -23.4 and
-19.7 ps.

Sign-off's power check alone was run on this run's top in the next
session (``signoff run signoff/vpu_top.toml --only power --out`` a folder
of its own, one job, 27 min, in this run's clone): PASS, ``power_mw`` =
89.17 mW against the goal of 164.0 mW (release 1.1: 182.31 mW), each lane
counted with the 16.36 mW of its own run. It is an estimate of the block
that was never signed off: the layout missed setup.

7 Fixes From These Results
--------------------------

Both fixes are in the top's ECO stage (``flow/lib/eco.tcl``), and were
tried in the stage's own session on this run's routed top (snapshot
``ecoprobe`` of the working tree, 3 threads, stopped before the route):

- Setup repair on the extraction, to a 5 ps margin, after the slew repair
  and before the hold repair: -25.0 ps to +15.3 ps with two cells
  resized; hold after the hold round +10.1 ps with 30 hold buffers.
- The lanes' clock pins moved by the amount that the stage's flat timing
  gives, with delay cells between each pin's buffer and the pin (the
  trunk keeps its extracted wire). This session reads the pins' drivers
  12 to 15 ps later than flat timing reads the pins on the same
  extraction, so the move is taken from flat timing. One delay cell for
  each lane, sized from a list, brought all four within 2.0 ps of their
  aim (lane 0: 194.5 to 222.9 ps against 223.2 ps). Setup stayed +15.3 ps
  after it.

- Lane outputs over the lane SDC's load: ``scripts/check_lane_loads.tcl``
  on this run's top (sign-off's SS extraction) failed on two of the 576
  lane outputs, ``u_lane1/scan_out[2]`` at 30.74 fF and
  ``u_lane1/scan_out[3]`` at 32.16 fF against 30 fF. The ECO now buffers
  at its pin each lane output that carries more than 27 fF on the flow's
  extraction; on this run's top it buffered those two (30.15 and 31.99 fF
  there) and no other.

The ECO of commit 0e74f93 was then run in full on this run's routed top
(its own route and extraction, 3 threads, 16:28 to 19:29), and flat
timing of its layout was run at SS and FF in the func mode, on the
flow's extraction and this run's lane netlist and parasitics:

.. code-block:: text

   ECO session, before its route:  setup +15.3 ps (SS), hold +10.1 ps (FF), 30 hold buffers,
                                   41 slew buffers in 77 nets, 33 cells resized, 150 wires removed
   after its route, extracted:     setup -12.6 ps (u_slide_engine.source_index[5]_reg/D from
                                   stop_top_reg; the clock gate's enable at -4.3 ps), hold +3.4 ps
   flat timing, func SS:           u_lane0 -6.2 ps, u_lane1 -0.2 ps, u_lane2 -3.3 ps,
                                   u_lane3 -3.8 ps from the top's mean register arrival;
                                   setup -12.6 ps, hold +13.0 ps
   flat timing, func FF:           setup +214.1 ps, hold +3.4 ps

The lanes' move meets the target of 10 ps in all four lanes. The ECO's own
route lost 28 ps of setup on nets that the session estimates from
placement, so the ECO's setup margin is now 30 ps (commit d9e785e): in the
session, before the route, that inserts 4 buffers and resizes 6 cells, to
+33.1 ps. Its result after a route has not been measured.

A bad input for flat timing's lane items: the routed top's netlist with
``u_lane1/clk`` moved to the net at ``stop_top_reg/CLK``
(``tests/checks/move_lane_clock.py``). Flat timing failed as it should:

.. code-block:: text

   FAIL u_lane1 mean register arrival 695.8 ps is +258.0 ps from the top's 437.8 ps (at most 10 ps)
   FAIL u_lane1 functional output pin u_lane1/st_data[50] arrives 509.2 ps after the mean register
        arrival, over the lane's side budget of 278 ps
   FAIL u_lane1 scan output pin u_lane1/scan_out[3] arrives 515.8 ps after the mean register
        arrival, over the lane's side budget of 278 ps
   FLAT TIMING FAIL

``tests/checks/run.sh`` of the working tree after commit 0e74f93 ran on
this run's build (the top's ECO database, the routed lane and sign-off's
extractions): every one of its eleven bad inputs failed as it should,
the new lane-clock input included.

The routed top after its ECO, as ``make top-picture`` draws it (the
picture script run on this run's ECO database in the next session), is
``runs/images/release_2919f7f_top.png``: the four lanes along the north
edge, the strip along the south with the sensor near its middle. It is
the layout that missed setup at sign-off, not a release.
