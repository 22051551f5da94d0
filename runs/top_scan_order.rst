.. ============================================================================
.. top_scan_order.rst
.. Cause of the top's routing overflow, and the chain order that removed it
.. ============================================================================

Top routing overflow and the scan chain order
=============================================

Run ``top_final_b87b759`` started its detailed route with 131 overflow units
after the repaired global route, and left 573 violations after four
iterations. This record gives how the congestion map was read, the cause that
it showed, and the global routes before and after the fix.

1 Congestion map
----------------

The repaired global route's congestion report (``congestion_repaired.rpt``)
was summed by area. Of the 131 units, 95 lay at x = 280 to 300 um and y = 0
to 40 um, and about 20 at x = 140 to 180 um and y = 30 to 55 um, below the
channel between lanes 1 and 2. By layer the route gave M4 53 and M6 61 units.

The first area is the west SRAM of the store queue (x = 284.7 to 293.1 um),
over which M1 to M4 are blocked, so M6 is its only horizontal layer, with 7
tracks a GCell. The guides of the route database were read for the nets that
cross x = 289 um on M6 over that SRAM: 319 nets, and nearly all of the first
25 listed were scan links, a flop's QN in the store SRAMs' east pin gap at
x = 323 to 333 um feeding the SI of a flop west of the cluster at x = 269 to
281 um.

The stitch had cut the top's clk flops into three columns by x and, inside a
column, taken each clock branch (the net on the flops' clock pins at
placement) with its flops sorted by height alone. A wide branch, such as the
store queue's data registers behind one clock gate, then ran up and down the
strip while jumping east and west across the SRAM cluster at every flop.

The chain links of the placed top were measured on both orders, with the
following results.

=====================================  ===========  ============
Chain links                            Height order West order
=====================================  ===========  ============
SI wire, Manhattan                     70,871 um    23,319 um
Links over 30 um                       772          66
Links across the west store SRAM       313          3
=====================================  ===========  ============

The west order (``flow/lib/stitch.tcl``) walks each branch in 10 um stripes
from east to west, up one stripe and down the next, and orders the branches
from east to west. Its 66 long links include the 19 hops to each chain's last
flop next to its ``scan_out`` pin. The same change continues each lane chain
through the top's flops, so that the 19 clk chains hold 756 or 757 flops.

2 Global routes
---------------

Both runs after the change were built by ``make top-detail`` at 8 threads on
the lane's views of run ``lane_final_fc74944``. The lane's own stages were
not run again (``make -o lane-views -o lane-gds -o lane-detail``): their
inputs changed only in settings that the lane does not set, and the lane's
stitch keeps the height order. The global routes are given in the following
table.

=====================  ==========  ===========  ==========  ==========
Run                    Overflow    Wirelength   M4 usage    M6 usage
=====================  ==========  ===========  ==========  ==========
top_final_b87b759      131         494,350 um   36.4%       38.2%
s5a, first route       1           410,543 um   .           .
s5b, repaired route    1           418,670 um   31.0%       32.0%
=====================  ==========  ===========  ==========  ==========

Run s5a was stopped in its hold repair, after the sixth review found that
its stitch left the lane's scan_out net with the port's name (V1). It also
built the clock tree with leaf clusters of at most 25 um. Its branch means
then spread over 98 ps (60 ps in run ``top_final_b87b759``), and its clock
stage left -39 ps of hold (RSZ-0064). Run s5b went back to the builder's own
clustering and buffers clock nets longer than 40 um instead, and its branch
means lie within 476.8 to 497.6 ps.

The one unit left in s5b is on M6 over the same store SRAM, at (292, 3) um.
No net of the top has a guide over the lanes, so the lanes' reserved M6
bands carry nothing: the strip's M4 and M6 take the trunks with a third of
their tracks in use.

3 Not done
----------

The channel area below lanes 1 and 2 was not treated apart (module padding
or a local density limit), because its overflow went with the chain change.
The remaining unit over the store SRAM was left to the detailed router.
