.. ============================================================================
.. top_final_787c988.rst
.. First top-level pass to GDS and its whole sign-off run
.. ============================================================================

Top level to GDS, first pass
============================

The top was built by ``make top-final`` at 14 threads on the lane's views of
run ``lane_final_84b4b16``, with the strip of run ``top_strip_layout`` and
the flow of commit 787c988. The RTL is that of commit ed31444. The detailed
route stopped after its first iteration by the top's setting, because the
whole route takes hours, so this layout is a first pass whose figures show
every miss without closing any.

1 Stages
--------

The results of each stage are given in the following table.

=====================  ======================================================
Stage                  Result
=====================  ======================================================
Clock tree             +0.7 ps setup, +8.3 ps hold on placement estimates;
                       mean flop arrival 406.5 ps at SS
Global route           156 overflow units; -50.4 ps setup, -69.7 ps hold
Setup repair           -11.8 ps left on ``scan_out[12]`` (17 cells resized)
scan_en hold           5 buffers at the port (BUFx2, RVT)
Hold repair            148 buffers, +10.0 ps on the first route's parasitics
Second global route    174 overflow units; -16.3 ps setup, -56.8 ps hold
Detailed route         first iteration only: 21,487 violations
Cells                  28,637 without taps, 4,176.1 um2 with taps
=====================  ======================================================

Hold repair first stalled: with ``scan_en`` given its shift-mode arrival,
the repair of 1,813 endpoints had not passed its first iteration after
15 minutes, its worst endpoint an SE pin (``reg_rdata[26]_reg/SE``,
-69.7 ps). Five buffers at the port now meet the SE pins' hold before the
repair, and the rest took minutes. Each global route gives the clock nets
other routes, and hold moved from +10.0 ps to -56.8 ps between the repaired
route and the next, so hold must be repaired again on the extracted layout
(``flow/lib/eco.tcl``, not yet run on the top).

The detailed router's violations after its first iteration are given in
the following table. 70% of them lie in the strip between x = 120 and
200 um, where the issue, scoreboard and slide logic sit around the channel
between lanes 1 and 2.

==========================  =====  =====  =====
Violation                   M2     M3     M4
==========================  =====  =====  =====
End-of-line keep-out        4,716  1,187  1,402
Short                       2,206  830    810
Spacing                     1,198  1,496  520
End-of-line spacing         925    .      .
==========================  =====  =====  =====

2 Sign-off
----------

The first whole run (``signoff run signoff/vpu_top.toml --record -j 8``,
40 minutes) ended SIGNOFF FAIL with 18 checks passed and gave the results
of the following table.

==============  ==================================================================  =======
Check           Result                                                              Verdict
==============  ==================================================================  =======
slack           setup -47.5 ps at SS, ``st_ready`` to ``push_ready_reg/D`` (5       fail
                endpoints); hold -30.2 ps at FF, ``g_capture[1].sl_word[35]``
                to ``u_slide_engine.read_head[163]`` (291 endpoints)
electrical      411 pins over the 320 ps slew limit at SS (worst 526 ps), 67 at     fail
                FF, among them SE pins on the ``scan_en`` tree; one pin over
                its capacitance
clocks          port skew 71.2 ps at SS (24 of 906 port registers, store-queue      fail
                address flops); clock slew 90.4 ps at TT on 22 pins
ir              2.30% VDD, 2.20% VSS at lane 1's supply pins                        fail
lvs             801 shorts, from the unfinished route                               fail
routing         4 of 42 items                                                       fail
structure       32 constant outputs (``cmp_data[63:32]``) and 50 unread inputs      fail
                (``disp_op[95:46]``) not listed
crossings       2,138 crossings unlisted: the register port's hold registers,       fail
                its read data and handshake, and the resets in shift mode
gatesim         all 20 runs stop at the first edges on a lane assertion             fail
others          bench, design, coverage, mutants, equiv, power, grid, sdc,          pass
                corners, placement, size, rtl, constrained, exceptions
==============  ==================================================================  =======

The gate-level runs simulate the lanes as RTL around the top's netlist:

.. code-block:: text

   %Error: vpu_lane_write_arbiter.sv:151: Assertion failed in vpu_tb.dut.u_u_lane2.u_write_arbiter.unnamedblk7: 'assert' failed.

From a random power-up state the lane's assertions run before its first
reset, which the top's modules already guard against with a flag set at the
first reset. The same guard in the lane's six modules with assertions was
tried and changes the lane's synthesized netlist (five more lines), so it
needs the lane rebuilt and was taken out again. Structure and crossings
were configuration faults: ``signoff/vpu_top.toml`` named ``reg_req``, a
reg_clk input, as a synchronized signal, and listed neither the reserved
operation bits nor the register port's held data. The configuration now
lists them, with the four-phase handshake as the synchronizer, the hold
registers as qualified data, and the resets in shift mode. A second whole
run on the same layout (commit 7124835) then passed structure (7 of 7) and
crossings (9 of 9), and found every other item as in the first, each now
open under its row in ``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN vpu_top (not signed off): 20 passed; open: gatesim, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

3 Project scripts
-----------------

The project's own scripts gave the results of the following table, on the
final netlists of both levels and the sign-off runs' parasitics.

====================================  ===========================================  =======
Script                                Result                                       Verdict
====================================  ===========================================  =======
Flat timing, func, SS                 setup -31.1 ps, hold -20.2 ps                fail
Flat timing, func, FF                 setup +201.0 ps, hold -30.2 ps               fail
Flat timing, shift, SS                setup +1,311.8 ps, hold -20.2 ps             fail
Flat timing, shift, FF                setup +4,298.9 ps, hold -30.2 ps             fail
Scan shift simulation, top and lanes  20 chains, 14,418 flops                      pass
Targets                               sensor pins 0.10%, lane insertion 281.5 ps   fail
                                      (plan 250 ps), all else met
====================================  ===========================================  =======

4 Not checked
-------------

The detailed route was not run through, so DRC, LVS, routing, slew and the
timing figures above rest on a layout with shorts. The hold ECO was not run
on the top. The IR figures use ideal supplies over the M9 pins.
