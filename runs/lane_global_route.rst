.. ============================================================================
.. lane_global_route.rst
.. Lane global route and repair on its parasitics
.. ============================================================================

Lane global route and repair on its parasitics
==============================================

RTL: commit f6352bf with the working tree at 07:26. The route stage starts
from the lane's clock-tree database (branches balanced, chains stitched by
branch). Command, at eight threads:

.. code-block:: text

   make lane-route BUILD=<run>/build NUM_THREADS=8

1 Cause
-------

The first route stage only routed and reported. Global routing converged
with no overflow, but on its parasitics the lane lost 50 ps of setup
against the placement estimate, again in the FMA's first stage:

.. code-block:: text

   Total           701475        222636           31.74%             0 /  0 /  0
   worst slack max -49.2
   tns max -5207.0
   u_fma.u_element0.row0_term[36]_reg/D (SDFHx4_ASAP7_75t_L) 1338.37 1387.53  -49.16 (VIOLATED)

2 Fix
-----

The stage now loads SS and FF, and repairs setup and then hold on the
global-route parasitics inside an incremental global route, followed by a
detailed placement.

.. code-block:: text

   [INFO RSZ-0094] Found 237 endpoints with setup violations.
       final |       0 |      71 |        3 |      0 |     4 |    +0.0% |    0.388 | ...
   [INFO RSZ-0046] Found 94 endpoints with hold violations.
       final |       0 |      31 |            0 |    +0.3% |  10.005 |   0.000 | ld_data_pin[13]_reg/D

3 Figures
---------

The figures below are on global-route parasitics, setup at SS and hold at
the worse of SS and FF.

=====================  ===============  ===============
Figure                 route only       route, repair
=====================  ===============  ===============
Overflow (M1 to M6)    0                0 (first pass)
WNS                    -49.2 ps         +0.2 ps
TNS                    -5,207 ps        0
Hold WNS               -3.1 ps          +6.5 ps
SLVT share             0.4%             0.7%
Cells (with taps)      20,021           20,158
Utilization            53.4%            53.5%
=====================  ===============  ===============

Usage was 45% on M2, 42% on M3 and 17% on M6, whose reserved bands stay
free. Total wirelength was 160,227 um.

4 Not checked
-------------

The incremental reroute after repair printed no congestion report, so its
overflow was not read separately. Detailed routing was not started, so no
DRC count exists. The figures are estimates, with no extraction.
