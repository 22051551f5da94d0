.. ============================================================================
.. power_b3a3407.rst
.. Release 1.1's power and cell classes, measured before the rebuild
.. ============================================================================

Release 1.1's Power by Class
============================

Release 1.1 (commit b3a3407) was rebuilt in a clean clone on a new machine,
since the build folders of the earlier runs were gone, with
``make NUM_THREADS=8 lane-final eco1-final``. The lane finished (23:47 to
00:54 UTC on 2026-12-24), and its sign-off power check ran with
``signoff run signoff/vpu_lane.toml --only power``:

.. code-block:: text

   PASS  power        3 of 3 items passed, 318 s
   figures: power_mw=30.597

This equals the 30.60 mW of runs release_580ccfd and release_cb744c9. The
top was stopped in its detailed route at 02:25 to free the machine for the
rebuild's own runs, so the top's sign-off table was not made again. The
top's figures below are the project's own estimate on the rebuilt top's
global route (``make top-power POWER_DB=route.odb``: TT, workload activity
from the RTL on every register and port, global-route parasitics), which
gives 43.8 mW of cell power against the 43.9 mW that sign-off's 182.31 mW
leaves for the top's own cells (182.31 - 4 x 30.60 lanes - 8 x 2 mW and
0.28 mW of fixed macro power).

1 Lane
------

The lane's sign-off table (``power/instances.tsv``) by class, from
``scripts/power_classes`` with the final netlist, is given in the following
table. Sign-off adds 6.0 mW of fixed bank power (4 x 1.5 mW) to the
table's 24.6 mW.

===================  =========  ========  =======
Class                Instances  Total mW  Share %
===================  =========  ========  =======
SRAMs                        4    19.946     81.1
clock tree buffers         369     1.404      5.7
flops                     2263     1.239      5.0
other logic              12098     1.292      5.3
repair buffers            2033     0.446      1.8
clock delay buffers         90     0.156      0.6
hold buffers              1478     0.062      0.3
clock gates                 49     0.053      0.2
total (cells)                     24.597    100.0
===================  =========  ========  =======

Of the 1,478 hold buffers, 83 (5.6%) end on scan inputs, 144 (9.7%) on
bank inputs, 817 (55.3%) on flop data inputs and 434 on other pins (through
logic). 837 of them lie on paths from the lane's input ports (a first
buffer on the port's net or after its input buffer), since the lane's
budget gave every input a minimum delay of 0.

2 Top
-----

The top's own cells on the rebuilt global route, by the same classes, are
given in the following table (estimate).

===================  =========  ========  =======
Class                Instances  Total mW  Share %
===================  =========  ========  =======
SRAMs                        8    39.779     90.7
clock tree buffers         802     1.373      3.1
clock delay buffers        605     0.994      2.3
flops                     5378     0.760      1.7
repair buffers            2391     0.355      0.8
sensor                       1     0.280      0.6
other logic              15711     0.218      0.5
hold buffers              8825     0.050      0.1
clock gates                 68     0.036      0.1
total (cells)                     43.844    100.0
===================  =========  ========  =======

Of the 8,825 hold buffers, 2,610 (29.6%) end on scan inputs, 143 (1.6%) on
SRAM inputs, 3,177 (36.0%) on flop data inputs and 2,895 on other pins. The
hold ECO and ECO 1 add 17 more in release 1.1.

3 Findings
----------

- Each macro's Liberty charges 1.345 pJ at every edge of ``rclk`` and of
  ``wclk``, enabled or not: 4.84 mW a macro, 19.4 mW in each lane and
  38.7 mW in the top, so that the macros' clock edges are 116 of the
  block's 182.3 mW. Nothing else comes near: the lane's hold buffers and
  delay chains take 0.06 and 0.16 mW, the top's 0.05 and 0.99 mW.
- Hold buffers cost area and routing rather than power: 1,478 in the lane
  (8% of its cells) and 8,825 in the top (26% of its cells).
- The workload (``+test=workload +seed=5``, counted in the RTL with a bound
  counter, not committed) accesses a lane bank in 26.2% of cycles (reads
  19.5%, writes 11.6%), a load-queue SRAM in 13.4% and a store-queue SRAM
  in 0.9%.

These figures are the basis of the Bakewell-VPU Specification, section 13.

4 Not Run
---------

The top's sign-off power table was not made, and the top's class figures
are the project's estimate (its activity is annotated on every register
output and port and propagated elsewhere; on the lane's final database the
same estimate read 31.7 mW of cell power against sign-off's 24.6 mW, with
logic and repair buffers read 4 to 5.5 times high and the SRAM, clock,
delay and hold classes within 15%). In the top the SRAMs and the clock
classes are 96% of the estimate, so its total is close.
