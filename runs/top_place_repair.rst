.. ============================================================================
.. top_place_repair.rst
.. Top placement with repair against the lane views
.. ============================================================================

Top placement with repair against the lane views
================================================

RTL: commit f6352bf with the working tree at 07:26, as in the lane records.
The lane views (abstract LEF, Liberty at SS, TT and FF, and the insertion
file) come from the lane's clock-tree database of the same run. Command, at
eight threads:

.. code-block:: text

   make top-report BUILD=<run>/build NUM_THREADS=8

1 Cause
-------

The previous top placement read -1,131 ps, all on ``reg_rdata``. The read
data leaves the clk side's read register toward a port whose output delay is
on reg_clk, so the clk-to-reg_clk bound of 1,111 ps counted the 2,000 ps
output budget against the core cycle (required time -889 ps).

The first run with repair then stopped in ``repair_timing``:

.. code-block:: text

   [ERROR RSZ-0025] max utilization reached.

The top's core includes the four lanes and the SRAMs, so the effective
utilization is 75% at the floorplan and a 70% ceiling leaves no room.

2 Fix
-----

``reg_rdata`` gets its own bound, one core cycle plus the port's 2,000 ps
budget, from clk to the ports. The top's repair ceiling is 85%.

Before the top's tree exists, the SDC puts a latency of minus the lane's
insertion (260.4 ps at SS, written by the lane's abstract step) on each
lane clock pin, and -70 ps on the sensor's. After the tree, both are left
to the tree itself.

The first run with repair read -95 ps of hold on lane outputs captured in
the strip, although the lanes' registers line up with the top's. The
lane's timing model counts the insertion in its arcs (its setup values are
negative) and also carries min and max clock-tree paths on ``clk``
(199.9 and 287.2 ps at SS), which OpenSTA applies as well:

.. code-block:: text

   -260.4  850.6   clock network delay (ideal)
   -199.9  617.7   macro clock tree delay
    104.0  721.7   library setup time

The abstract step now removes the two clock-tree-path groups from each
view, and the top was placed again on the new views.

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
          0* | ... |    +0.0% |  -20.605 | ... |      2 | u_store_queue.stored_q\[7\]_reg/D
       final | ... |    +0.0% |   12.654 | ... |      0 | u_store_queue.stored_q\[7\]_reg/D
   worst slack max 13.4
   Cells:         26836 (scan flops 5366, other flops 12, clock gates 68, taps 3151, buffers 2533)
   SLVT share:      0.0 % (1 of 23685 cells, taps left out)

3 Figures
---------

The figures below are at SS with 5% OCV, 33 ps setup uncertainty and ideal
clocks, on placement estimates. The old figure is from the RTL of 06:58.

=====================  ===============  ===============  ===============
Figure                 previous         first views      views fixed
=====================  ===============  ===============  ===============
WNS                    -1,131 ps        +13.4 ps         +6.5 ps
WNS before repair      (no repair)      -20.6 ps         -66.7 ps
TNS                    -48,529 ps       0                0
Hold (ideal clocks)    +11.5 ps         -95.4 ps         +18.0 ps
Cells (with taps)      26,466           26,836           26,835
SLVT share             0%               0.0% (1 cell)    0.1% (12 cells)
Utilization            75.4%            75.6%            75.6%
=====================  ===============  ===============  ===============

With the fixed views, the worst path before repair runs from the lanes'
``scan_out`` to the top's ports. The worst remaining paths are ``st_ready``
into the store queue (15 cells after the 555 ps input budget) and
``stop_top`` into the slide engine (19 cells). The own-logic count is
23,684 cells without taps, against the estimate of 15,000.

4 Not checked
-------------

Hold is judged only after the top's tree. The lane enters only through its
timing model, so paths inside the lane are not timed at this level. On the
first views the shift mode met setup (+5,043 ps) and hold (+18.0 ps). It
was not reported on the second.
