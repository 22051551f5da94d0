.. ============================================================================
.. top_clock_tree.rst
.. Top clock tree with early lane and sensor pins
.. ============================================================================

Top clock tree with early lane and sensor pins
==============================================

RTL: commit f6352bf with the working tree at 07:26. The top is placed on
the lane views without clock-tree paths (second top placement record).
The clock stage was run by its own command line, without make, so that the
lane's stages were not rebuilt:

.. code-block:: text

   BLOCK=vpu_top BLOCK_DIR=<run>/build/vpu_top openroad -no_init -threads 8 -exit flow/vpu_top/clock.tcl

The branches are balanced as in the lane, and then each lane's clock pin
is hung on the tree net whose driver the clock reaches 260.4 ps (the
lane's insertion) before the mean register arrival, and the sensor's 70 ps
before it. The SRAM clock pins went first on the nearest leaf nets, and in
the last run 80 ps before the mean arrival.

1 Cause
-------

The first attempt stopped in hold repair, with 5,619 buffers and -348 ps
left on lane outputs captured in the strip, and -283 ps of setup into the
lanes:

.. code-block:: text

   [INFO RSZ-0046] Found 2210 endpoints with hold violations.
       final |       0 |    5619 |            0 |    +1.2% | -347.982 | -169463.078 | g_capture[0].sl_word[57]_reg/D
   [ERROR RSZ-0060] Max buffer count reached.

The SDC is read once before the tree, when it puts -260.4 ps on the lane
clock pins and -70 ps on the sensor's. Reading it again after the tree
does not remove those latencies, so they counted on top of the tree's own
early arrival.

2 Fix
-----

``unset_clock_latency`` on the lane and sensor clock pins comes before the
SDC is read again.

.. code-block:: text

   Clock branches: 380 delay buffers, branch means 499.5 to 554.0 ps
   u_lane0/clk on delaynet_61_clk, driver arrival 189.5 ps against 198.7 ps
   u_sensor/clk on clock_delay4643, driver arrival 389.7 ps against 390.5 ps
   Mean register arrival of clk at SS: 466.7 ps
   [INFO RSZ-0046] Found 1610 endpoints with hold violations.
       final |       0 |    3164 |            0 |    +0.7% |  10.004 |   0.000 | u_store_queue.g_slice[3].u_sram.u_macro/wdata_in[60]
   worst slack max -10.6
   u_store_queue.g_slice[2].u_sram.u_macro/ren_in (fakeregfile_128x64) 1221.40 1232.04  -10.65 (VIOLATED)

3 Figures
---------

The figures below are after post-tree repair, on placement estimates, with
setup at SS and hold at the worse of SS and FF.

=====================  ===============  ===============
Figure                 latencies kept   latencies off
=====================  ===============  ===============
Setup WNS              -282.6 ps        -10.6 ps
Setup TNS              not reached      -18.1 ps
Hold WNS               -348.0 ps        +8.1 ps
Hold buffers           5,619 (stop)     3,164
Cells (with taps)      not reached      31,229
Utilization            not reached      76.6%
SLVT share             not reached      0.1%
=====================  ===============  ===============

In the second run the remaining misses were the store-queue SRAMs' read
enables, which ``st_ready`` reaches in the same cycle after its 555 ps
input budget. The SRAM clock pins hung on leaf nets ahead of the delay
chains, so their late arrival was 209 to 498 ps (store queue slice 2 the
earliest) against a mean register arrival of 471 ps.

3.1 SRAM clock pins
~~~~~~~~~~~~~~~~~~~

Hung at the mean arrival, the SRAMs met setup (+3.1 ps) but their write
data then needed the whole 50 ps of hold from buffers, and hold repair
stopped again:

.. code-block:: text

       final |       0 |    5602 |            0 |    +1.2% | -47.569 | -2733.522 | u_store_queue.g_slice[1].u_sram.u_macro/wdata_in[27]
   [ERROR RSZ-0060] Max buffer count reached.

Hung 80 ps before the mean arrival (``sram_clock_early``), which covers
their hold with the derate, both closed:

.. code-block:: text

   u_store_queue.g_slice\[2\].u_sram.u_macro/rclk on clock_delay4667, driver arrival 352.7 ps against 352.8 ps
   Mean register arrival of clk at SS: 453.1 ps
       final |       0 |    3725 |            0 |    +1.2% |  10.001 |   0.000 | u_slide_engine.previous[208]_reg/D
   worst slack max 2.7
   worst slack min 7.5

=====================  ===============  ===============  ===============
Figure                 SRAMs on leaves  SRAMs at mean    SRAMs 80 ps early
=====================  ===============  ===============  ===============
Setup WNS              -10.6 ps         +3.1 ps          +2.7 ps
Setup TNS              -18.1 ps         0                0
Hold WNS               +8.1 ps          -47.6 ps         +7.5 ps
Hold buffers           3,164            5,602 (stop)     3,725
Delay buffers          380              286              286
Cells (with taps)      31,229           not reached      33,617
Utilization            76.6%            not reached      77.0%
SLVT share             0.1%             not reached      0.1%
=====================  ===============  ===============  ===============

The top's mean insertion is 453 ps, against the 250 ps that the plan
assumed for a lane, because the branches are balanced to the latest one
across the 330 um strip. The lanes' pins are reached at about 181 ps.

4 Not checked
-------------

No global route of the top was run. The lanes enter by their timing model
only, so flat timing across the boundary was not measured. The SRAM views
are typical-only with a 10% derate, so figures on SRAM paths are estimates.
