.. ============================================================================
.. lane_clock_tree.rst
.. Lane clock tree, skew and hold repair
.. ============================================================================

Lane clock tree, skew and hold repair
=====================================

RTL: commit f6352bf with the working tree at 07:26, as in the placement
record. Command, at eight threads:

.. code-block:: text

   make lane-clock BUILD=<run>/build NUM_THREADS=8

The tree uses LVT buffers (BUFx4, BUFx8, BUFx12f), clock wires estimated on
M5, the bank clock pins taken off before the tree and put back on the
nearest leaf net after it. Setup is repaired with SS and FF loaded, hold
with a 10 ps margin and without SLVT.

1 Stock tree
------------

The builder put the 49 clock gates on one tree and the 12 ungated flops on
another, and did not balance the trees behind the gates. The mean late
arrival of a gate's registers ranged from 215 ps (``u_sequencer.u_gate_run``)
to 345 ps (``g_operand[2].u_queue.g_entry``), and scan shift paths crossed
between these branches thousands of times. Hold repair stopped at its
buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 1573 endpoints with hold violations.
       final |       8 |    3573 |            0 |    +7.8% | -22.527 | -396.382 | g_operand[2].u_queue.entry_data[11]_reg/SI
   [ERROR RSZ-0060] Max buffer count reached.

The builder also stopped with CTS-0118 (no master for the dummy-load
inverter) when both corners were loaded, so dummy loads are left out.

2 Branch balancing
------------------

After the tree, every clock gate whose registers arrive more than 20 ps
before the latest branch gets a chain of BUFx2 LVT buffers on its clock pin
(two passes, ``balance_clock_branches``). The branch means then lay between
287 and 355 ps, with the ungated flops still early.

.. code-block:: text

   Gated branches: 182 delay buffers, branch means 287.1 to 354.7 ps
   [INFO RSZ-0046] Found 1748 endpoints with hold violations.
       final |       3 |    3179 |            0 |    +6.9% |  10.006 |   0.000 | g_bank[2].u_bank.u_macro/wdata_in[8]

Of the 3,179 hold buffers, 1,042 drove a scan input directly, and most of
the rest formed chains in front of them.

3 Ungated flops and chain order
-------------------------------

The ungated flops now get delay chains in front of their clock pins like
the gates. The placement stage stitches each chain column one clock branch
at a time, so a shift path crosses branches only where the chain moves on
to the next branch.

.. code-block:: text

   Clock branches: 150 delay buffers, branch means 311.8 to 333.7 ps
   Mean register arrival of clk at SS: 288.2 ps
   [INFO RSZ-0046] Found 771 endpoints with hold violations.
       final |       4 |    2013 |            0 |    +4.4% |  10.010 |   0.000 | g_bank[3].u_bank.u_macro/wdata_in[26]

4 Figures
---------

The figures below are after post-tree repair, on placement estimates. Setup
is at SS and hold at FF.

=========================  ============  =============  ===============
Figure                     stock tree    gates balanced  all balanced
=========================  ============  =============  ===============
Branch means (late, SS)    215-345 ps    287-355 ps     312-334 ps
Hold endpoints to repair   1,573         1,748          771
Hold buffers               3,573 (stop)  3,179          2,013
Setup WNS                  +0.6 ps       +0.4 ps        +0.3 ps
Hold WNS                   -22.5 ps      +8.7 ps        +8.7 ps
Cells (with taps)          not reached   21,217         20,021
Utilization                not reached   54.7%          53.4%
SLVT share                 not reached   0.4%           0.4%
=========================  ============  =============  ===============

The mean register arrival (insertion) is 288 ps at SS, against about 250 ps
in the plan. The spread reported by ``report_clock_latency`` (139 to 335 ps)
includes the bank clock pins, which hang on the leaf nets and so arrive
ahead of the delayed flops.

5 Not checked
-------------

The kit's SS and FF Liberty files disagree on some combinational arcs
(STA-1111 on XOR2, XNOR2 and HAxp5 in RVT), so those arcs are not timed
at FF in the two-corner session. The hold figures rest on the typical-only bank view with a
10% derate and are estimates. Nothing here is extracted.
