.. ============================================================================
.. release_580ccfd.rst
.. Release 1.0: one make signoff from a clean checkout of commit 580ccfd
.. ============================================================================

Release 1.0, at Commit 580ccfd
==============================

A fresh clone of commit 580ccfd, with an empty build folder, ran

.. code-block:: text

   make NUM_THREADS=8 signoff

once, from 00:15:16 to 04:25:34 UTC on 2026-12-23 (4 h 10 min), and it
exited 0. Every stage of both levels was built by that one command. Other
jobs ran beside it at times: flat timing probes of one thread each, and
for about 8 minutes during the lane's detailed route a continuous
integration run (4 threads, and two sign-off runs at 3), up to about 18
threads on 15 cores.
The two ``signoff run --release`` runs followed in the same build folder
(section 5).

1 Stages
--------

The stage times are given in the following table, at 8 threads, from the
time each stage's stamp was written.

=====================  ==========  ==========================================================
Stage                  Time        Result
=====================  ==========  ==========================================================
Lane synthesis to      5 min       18,380 cells; setup +0.9 ps, hold +10.0 ps after repair
global route
Lane detail route      40 min      0 violations
Lane GDS, views,       1 min       Liberty at SS, TT and FF, each in a session of its own
netlist
Top synthesis to       5 min       mean register arrival of clk 440.7 ps at SS; setup +8.3 ps,
clock tree                         hold +8.9 ps
Top global route       16 min      overflow 1, then 0 after repair; 2,702 hold buffers
                                   (4,913 endpoints); setup +5.5 ps, hold +0.3 ps
Top detail route       83 min      14,651, 2,899, 2,385, 212, 26, 11, 10, 8, 8 and 0
                                   violations (10 iterations)
Top ECO                50 min      see below
Views and read-back    3 min       12 of 12 sessions pass
Lane sign-off          6 min       SIGNOFF PASS
Top sign-off           20 min      SIGNOFF PASS (DRC 1,213 s of it)
Own scripts            20 min      all pass
=====================  ==========  ==========================================================

The top's global route inserted more hold buffers than in run
final_02dd76e, because the top's SDCs now derate the lanes' arcs early by
0.80 (record ``lane_model_hold_probe.rst``): hold out of the lanes is now
repaired at global route, not in the ECO.

The ECO stage extracted the detailed route and timed it flat in both
modes at SS and FF. Flat timing already passed there (hold +2.9 ps at FF,
+11.9 ps at SS; setup +10.2 ps at SS). 98 endpoints were under the ECO's
10 ps margin; 7 clock pins of the top got no more than their 8 ps, and 88
endpoints inside the lanes were left out. No port register was delayed.
Design repair fixed 99 slew and 1 capacitance violation (28 buffers, 50
resized cells), and hold repair inserted 15 buffers. The route converged
in its first attempt: 2,000, 284, 258, 13, 1, 1 and 0 violations. After
extraction in the ECO's session: setup +44.9 ps, hold +9.7 ps.

2 Sign-off
----------

.. code-block:: text

   SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs used ``--record``; the lane's figures equal those already in
``runs/signoff.csv`` and the top's were renewed (committed with this
record). The main figures are given in the following table.

==============================  ===================  ===================
Figure                          ``vpu_lane``         ``vpu_top``
==============================  ===================  ===================
Setup slack, SS func            +3.0 ps              +33.6 ps
Hold slack, worst (FF)          +4.9 ps (shift)      +9.7 ps
Hold slack, SS func             +21.6 ps             +18.6 ps
Setup slack, SS shift           +6,655.1 ps          +1,519.0 ps
Port skew                       25.1 ps              72.6 ps
Clock latency, skew             269.9 ps, 46.0 ps    445.4 ps, 105.7 ps
Clock slew                      55.4 ps              50.9 ps
IR drop, VDD / VSS              0.40% / 0.37%        1.03% / 1.12%
DRC, router violations          0, 0                 0, 0
Cells without taps              18,380               33,823
Cell area                       2,500.3 um2          4,549.1 um2
Die                             6,676.5 um2          47,980.6 um2
Utilization                     53.5%                71.7%
Power (TT, sign-off default)    30.6 mW              182.3 mW
==============================  ===================  ===================

3 Own Scripts
-------------

- Hand-off views (``make views``): the views of both levels and the
  sensor were written from the routed databases and read back in all 12
  sessions (``VIEWS PASS`` for each level, mode and corner).
- Scan shift simulation: the lane's 4 chains (2,263 flops) and the top's
  20 chains (14,418 flops) shift on the final netlists:
  ``SCAN SHIFT PASS (20 chains, 14418 flops)``.
- Four-state reset simulation: ``XPROP PASS``.
- Flat timing, with each net that crosses a lane pin read whole:
  ``FLAT TIMING PASS`` in both modes at SS and FF. Worst setup +10.2 ps
  (func SS), worst hold +2.7 ps (FF, ``scan_in[1]`` into
  ``u_lane0/g_operand[0].u_queue.stop_reg``) and +18.6 ps at SS.
- Targets: ``TARGETS PASS`` (lane utilization 53.5%, channels 9.888 um,
  SLVT 0.5% of 107,343 cells, 35.0% of the lane's M6 tracks free, lane
  insertion 245.0 ps, lane skew 46.0 ps at SS and 28.4 ps at FF, sensor
  pins 0.05%).

``tests/checks/run.sh`` then ran on this build: the scan shift
simulation, the reset simulation, flat timing, the boundary SPEF merge,
the targets script and the flow's macro check each failed as they should
on their damaged inputs (exit 0).

4 Findings
----------

- The lanes' ``scan_out`` pins of lanes 0, 1 and 3 are left 336.9, 283.8
  and 371.5 ps after the top's mean register arrival at SS, over the
  lane's 278 ps side of the budget; with the boundary nets read whole,
  this is more than the 286.5 and 289.3 ps that run final_02dd76e read.
  The paths keep positive slack. The lane's sign-off times those pins
  with its SDC's 10 fF load.
- The top's own Liberty (hand-off view) has one table an arc, like the
  lane's. On this run's database, with 2 fF on each output, the shortest
  path to the top's outputs is 0.62 to 0.89 times the Liberty arc at SS,
  0.63 to 0.89 at TT and 0.64 to 0.89 at FF (326 outputs; lowest on
  ``disp_ready``, ``st_valid`` and ``ld_ready``, whose shortest and
  longest paths start at different registers). An integrator who times
  hold against this view must derate its arcs early by 0.60 or less, or
  time flat.

5 Release Runs
--------------

With both levels at SIGNOFF PASS, ``signoff run signoff/NAME.toml
--release -j 7`` ran at each level, side by side, each with its own
output folder, in the same build folder after ``make signoff``. Their
verdicts are given in section 6.

6 Verdicts
----------

.. code-block:: text

   signoff run signoff/vpu_lane.toml --release -j 7 --out build/signoff/release_vpu_lane
   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/vpu_top.toml --release -j 7 --out build/signoff/release_vpu_top
   SIGNOFF PASS vpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add the ``record`` check, which compares the main
figures with ``runs/signoff.csv`` as renewed by this run's ``--record``
(15 and 16 items passed). The top's release run took 33 minutes beside
the lane's (``rtl`` 1,153 s, with ``scan_en`` at 0 only).

The excerpts quoted here and in the integration notes are in
``runs/release_580ccfd_excerpts.txt``, generated by ``scripts/excerpts``
from this build.
