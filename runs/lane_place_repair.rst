.. ============================================================================
.. lane_place_repair.rst
.. Lane placement with setup repair
.. ============================================================================

Lane placement with setup repair
================================

RTL: commit f6352bf with the lane and top RTL of the working tree at 07:26
(not yet committed). Command, at eight threads:

.. code-block:: text

   make lane-place BUILD=<run>/build NUM_THREADS=8

1 Cause
-------

The placement stage ran only ``repair_design``, so the placed lane kept the
synthesized gate sizes and missed the 1,111 ps period by 117 ps. The
failing endpoints all lie in the FMA's first and second stages
(``u_fma.u_element0``), 24 to 29 cells deep.

2 Fix
-----

``repair_timing -setup`` now follows ``repair_design`` and a first
``detailed_placement``. Flops and clock gates are barred from RVT and SLVT
for the whole flow. SLVT is barred until setup repair and freed only there,
so it is used where sizing and buffering in LVT and RVT fall short. The
share is measured by ``report_vt_share`` after the stage.

.. code-block:: text

   [INFO RSZ-0094] Found 85 endpoints with setup violations.
          0* | ... |    +0.0% | -117.565 |    -5354.3 |    -7909.6 |     85 | ...
       final | ... |    +0.1% |    5.997 |        0.0 |        0.0 |      0 | ...
   [INFO RSZ-0051] Resized 95 instances: 55 up, 0 up match, 0 down, 40 VT
   worst slack max 9.0
   SLVT share:      0.2 % (38 of 16112 cells, taps left out)

3 Figures
---------

The figures below are at SS with 5% OCV, 33 ps setup uncertainty and ideal
clocks, on placement estimates.

=====================  ===============  ===============
Figure                 before repair    after repair
=====================  ===============  ===============
WNS                    -117.6 ps        +9.0 ps
TNS                    -5,354 ps        0
SLVT share             0%               0.2%
Cells changed          (none)           95 resized, 2 buffers, 6 clones
=====================  ===============  ===============

As placed, the lane holds 17,481 cells with 1,369 taps, at 49.5%
utilization.

The same stage with chains stitched by clock branch (see the clock tree
record) went from -110.9 ps to +3.1 ps.

4 Not checked
-------------

Hold is not judged here, because the clocks are still ideal. The timing
rests on the typical-only view of the banks with a 10% derate, so figures
on bank paths are estimates.
