.. ============================================================================
.. eco1_dev.rst
.. ECO 1 development runs on the release 1.0 database
.. ============================================================================

ECO 1 Development Runs
======================

ECO 1 (the droop stop's hold time, release 1.1) was developed on the
release 1.0 build of run ``release_580ccfd``, read only, with the ECO's
outputs in a scratch folder. Each run below decided something about the
netlist patch (``scripts/eco_cones``) or the ECO stage (``eco/eco1.tcl``).
All ran on 2026-12-23 at 4 or 8 threads beside other jobs.

1 Finding the Changed Logic
---------------------------

The first version of ``scripts/eco_cones`` compared each endpoint's fan-in
cone by structure between release 1.0's synthesized netlist and the patched
RTL's. It reported 2,045 changed endpoints:

.. code-block:: text

   eco_cones: 2045 changed endpoints, 18 new registers, 11801 cells copied, 2735 leaves

Synthesis is deterministic (the frozen RTL synthesized again gave a netlist
identical to the release's), but ABC maps the flattened top as a whole, so
the 18 new registers moved gates far from the change. The cones are now
compared by function: both netlists are simulated on the same 8,192 random
patterns of every register, macro output and port, with each cell's
function read from the kit's Liberty. The result is exactly the change:

.. code-block:: text

   eco_cones: 51 changed endpoints, 18 new registers, 112 cells copied, 99 leaves

The 51 endpoints are the four lane broadcast flops and the top copy, bits
4 to 11 of the read data register, and the new registers and clock gates.
A random compare can miss a change that no pattern reaches; sign-off's
equivalence check proves the patched layout against the patched RTL's
netlist, and it passed on the run of section 3.

2 Stage Faults on the Way
-------------------------

The stage's first attempts stopped on faults that the following table
gives with their fixes.

====================================  ===================================================
Fault                                 Fix
====================================  ===================================================
FLW-0090, no instance                 The layout escapes the brackets of bus bits in
``u_csr.g_perf[5].count_q[4]_reg``    names; the stage escapes every name it looks up
FLW-0090, no instance                 Synthesis merged the alarm flop with its equal in
``u_sensor_if.alarm_q_reg``           the register block (``u_csr.alarm_active_q_reg``);
                                      the new cells start at the top copy of the stop
DPL-0036, 5 repair buffers not        Fill covered every free site, so fill gives way
placed                                around each cell to be legalized
Crash after legalization              The list of locked cells held fillers that had
                                      given way; fillers are locked but not listed
Hold -41.8 ps at the new clock        The gate's test enable came straight from the
gate's ``SE``                         ``scan_en`` port; it now joins its neighbour's scan
                                      enable, which carries the port's hold delay
====================================  ===================================================

3 First Full Run
----------------

The first full run (4 threads, 62 minutes beside the top's detailed route of
another build) placed 130 cells from the patch, removed 46 dead gates of the
old cones, and repaired 21 nets (6 buffers, 3 resized cells) and 3 hold
endpoints (3 buffers). Its figures:

.. code-block:: text

   ECO 1 figures: cells added 139, dead cells removed 46, cells resized 2, placed cells moved 1, nets rerouted 251
   Number of violations = 792, 200, 180, 7, 2, 2, 0
   [INFO ANT-0002] Found 0 net violations.

Fill gave way in a box of 12 by 6 um around each cell, 27,106 fill cells
in all; the box is now 6 um by 3 rows (about 55 fill cells a cell). The run
stopped after writing its SPEF, because the script was edited while it ran
and OpenROAD reads a script in pieces, so the last lines read were broken.
Scripts of a running stage are no longer edited.

A sign-off run of ``vpu_top_eco1`` on that layout (with the frozen test
bench, before the testbench patch) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  parasitics   0 of 3 items passed
         fail SS: 129 of 35450 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  frozen       4 of 6 items passed
         fail placement: 1 changes: _22608_ (was 44.334 48.06 R0, is 44.28 48.06 R0)
         fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  routing      fail opens: 129 of 35500 signal nets open
   FAIL  lvs          fail opens: 129 of 35502 nets open
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed

Cause and fixes:

- Every net that the patch created before ``global_route
  -start_incremental`` had no guides, and the detailed router, which
  reported no violations, left all 129 open. The global router now follows
  the edits from before the patch; a test of the stage to the end of the
  global route then found no new net without guides.
- A cell resized by design repair grew and was legalized 0.05 um away,
  which the frozen placement fails. Marking placed cells do-not-touch
  during repair stopped the next run at once with RSZ-3006 (no buffer may
  go before a do-not-touch pin: ``lane_droop_stop[3]_reg/D``). A placed cell
  that repair makes wider now gets its old master back, and placed cells
  stay locked through legalization, so none moves.
- Sign-off leaves fill out of the frozen comparison, so the exception for
  ``FILLER_*`` matched nothing and was removed. The 46 dead gates stay
  listed as exceptions.
- The bench failed only on ``+test=regport``, whose expectation of
  ``ALARM_CTRL`` follows the new field in the testbench patch.

4 Clock Slew and Rerouted Nets
------------------------------

The release 1.1 build of run ``release_2b38838`` (its own record) failed
sign-off on two items: the clock slew at the hold counter's flops (83.3 ps
at TT, limit 60) and the goal of at most 500 rerouted nets (561). The runs
below were made on 2026-12-23 in the build folder of that run, at 8
threads, beside a clean rebuild of release 1.0 (record
``release_cb744c9.rst``). The goals stayed as set before the first ECO run.

**Clock slew.** The new gates drive their eight flops with no clock tree
below them, and the resizer may not size clock gates. On the extracted
layout of run ``release_2b38838``, the hold counter's gate swapped to each
size gave this worst clock slew at the flops at TT (RVT gates; the
synthesized ``ICGx1`` in LVT gave 83.3 ps):

.. code-block:: text

   ICGx1 97.9 ps   ICGx2 52.0 ps   ICGx3 37.9 ps   ICGx4 31.2 ps   ICGx5 28.1 ps

The stage now instantiates new gates as ``ICGx3`` of the synthesized Vt.
On the next layout the worst slew was 30.5 ps at the hold counter and
22.1 ps at ``STOP_HOLD`` (project session at TT on the stage's
extraction), and sign-off's ``clocks`` check passed (16 of 16 items).

**Where the rerouted nets came from.** The final DEF of run
``release_2b38838`` was compared net by net with release 1.0's: 143 new
nets, 109 nets whose pins changed, and about 290 nets whose pins did not
change but whose wires did (250 after the first round, 49 more after the
hold round). Those nets lie all over the die, most of them clock nets far
from the change: the root net ``clk`` changed only where one access point
at x = 165 um, y = 16 um moved by 36 nm. A detailed route of release 1.0's
unchanged database (no edit, with and without its fill) found 34
violations by 30% of its first iteration in both cases; it was stopped
there. The router thus rewires untouched nets on every call, and each
route of the stage costs about 50 or more such nets.

Three attempts at the goal, each judged by sign-off's ``frozen`` and
``goals`` checks:

=====================================  ===========  ===========  ===========
Attempt                                Added        Rerouted     Clock slew
=====================================  ===========  ===========  ===========
1 (``release_2b38838``, commit         143          561          83.3 ps
2b38838): dead gates removed, hold
round to the 10 ps margin
2 (commit 1795326): ``ICGx3`` gates,   133          564          pass
the lanes' stop buffer tree kept;
hold round to the margin from +3.1 ps
(2 buffers, a second route)
3 (commit cb744c9): dead gates left    133          497          pass
in place; the hold round repairs
only a miss (+2.7 ps, no second
route)
=====================================  ===========  ===========  ===========

- Attempt 2: release 1.0 fed the four lanes' stop flops and the top's
  copy through ``place2687``, ``place2686`` and ``place2685``. The stage
  had removed them as dead and repair built a new tree of 6 buffers on new
  long wires; now the root buffer takes the new net, and the tree and its
  wires stay (3 fewer cells removed, 7 fewer nets destroyed). Its first
  round routed from 1,102 violations to 0 and left hold at +3.1 ps on
  ``stop_hold[0]_reg/SI``; the hold round repaired that to the 10 ps
  margin with 2 buffers, and its detailed route (through its stubborn
  tiles iterations) rewired 52 more nets.
- Attempt 3: the 43 dead gates of the old cones stay in place, so the live
  nets that feed them keep their wires (16 nets in attempt 2 had changed
  only by losing such pins), and no start cell is removed, so ``[frozen]``
  needs no exception. The hold round repairs only a negative slack on the
  extracted layout, with the flow's margin; the first round's +2.7 ps
  (FF) needs none, so the layout is routed once. Its first round routed
  from 1,094 violations (1,094, 322, 301, 36, 11, 11, 0) with 0 antenna
  violations; 4,586 fill cells gave way. Compared with release 1.0: 133
  new nets, 100 nets with changed pins and 275 unchanged nets rewired by
  the router; sign-off counts 497 rerouted nets.

The cost of attempt 3: 43 gates of the old cones stay on the die, driving
nothing, with their inputs on live nets as in release 1.0; hold at the
changed flops stands at +2.7 ps in the stage's own session instead of the
10 ps that the flow's margin aims at.
