.. ============================================================================
.. top_global_route_srams.rst
.. Top global route against the SRAM columns and the sensor
.. ============================================================================

Top global route: SRAM row, sensor band and strip height
========================================================

The top was taken through its clock tree and global route for the first
time, first on a trial copy with the lane abstract of commit c3934ac, then
on the lane's final views. Overflow below is the sum over GCell edges of
usage over capacity, read from the router's congestion report after two
iterations (``global_route -congestion_iterations 2``) unless given
otherwise, with the cuts M2 0.5, M3 0.3 and M4 to M7 0.15.

1 SRAM columns
--------------

With the eight 128 x 64 SRAMs upright against the strip's north edge, each
blocked M1 to M4 over 33.6 of the strip's 45 um. The route stage ran 15
extra iterations in 23 minutes without clearing the overflow and was
stopped. The two-iteration route left 69,518 horizontal and 31,476 vertical
units. The report placed them in the eight SRAM columns of the strip and
in the lowest M6 bands of all four lanes, where the trunks that could not
cross the columns had spilled:

.. code-block:: text

   violation type: Horizontal congestion
	srcs: net:_01865_ net:_01906_ ... net:ld_word_data\[131\] ... net:sl_wr_data\[23\] ...
	comment: capacity:0 usage:28 overflow:28
	bbox = (133.9500, 63.2700) - (134.5200, 63.8400) on Layer -

The SRAMs now lie turned (R270) in one row along the strip's south edge,
pins north. That left 7,827 horizontal and 752 vertical units, nearly all in
the sensor's column. There, a review of the change (S5 in the Design Review)
found 54 lane pins of lanes 1 and 2 standing over the sensor, whose M1 to M5
block their way south, with 4.1 um between the sensor and the lanes to turn
in. The strip's M6 straps, which crossed the sensor and joined its own M7
straps, are now cut at its halo, and the sensor stands 4 um lower.

2 Strip height
--------------

On the lane's final views (commit ed31444) the overflow rose to 22,791
horizontal and 10,478 vertical units, now in the M6 bands of lanes 1 and 2
over the middle of the die. Counting the nets whose placed pins span a cut
gave 1,044 to 1,446 nets at the cuts from x = 120 to 190 um, about twice the
specification's estimate of 562 to 730. Placements were tried from the same
netlist, each with the two-iteration route, as given in the following
table.

===============================================  ==========  ========
Placement                                        Horizontal  Vertical
===============================================  ==========  ========
45 um strip, 6 um channels, density 0.6          22,791      10,478
45 um strip, density 0.8                         8,675       778
45 um strip, density 0.9                         9,774       859
51 um strip, density 0.6                         5,495       253
51 um strip, density 0.8                         5,920       248
48 um strip, 9.9 um channels, density 0.6        5,414       579
51 um strip, 9.9 um channels, density 0.6        4,355       329
The last, with M2 and M3 cuts of 0.3 and 0.2      3,086       275
===============================================  ==========  ========

The 51 um strip with 9.9 um channels (die 345.06 x 139.59 um, aspect 2.47)
was taken, with the smaller M2 and M3 cuts for the strip's sparse rows. Its
remaining overflow lies over the sensor's body. There the router counts 3 or
4 tracks per GCell where M6 has 8.9, with every layer cut set to zero as
well, and removing the sensor's M7 straps from the database did not change
that count. The M6 over the sensor is open but for its four supply stripes,
so the detailed router is left to use it.

3 Detailed route: no access to the turned SRAMs' pins
------------------------------------------------------

The route stage skipped setup and hold repair (both stalled, see the top's
setup), and the detailed router then stopped in its pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_load_queue.g_slice\[0\].u_sram.u_macro/rdata_out[0] (fakeregfile_128x64).

The pin lies on both the M4 and the M5 track (21.132, 8.892 um). The SRAM's
M4 supply bars run along the pin rows and end 24 nm from the pin edge (VSS
at 0.000 to 0.096 um beside ``rdata_out[0]`` at 0.048 to 0.072 um). Upright,
each pin is left westward on M4, away from its bar. Turned, the bar lies
24 nm below the pin, and a V4 via on the pin, the only way out of a pin
row along M4, has no legal place. Of the SRAM's 210 signal pins, 52 line
up with a bar (counted from the macro's LEF), so the turned SRAM row cannot
be routed with this macro.

Upright again, in the 51 um strip with 9.9 um channels (the earlier upright
rows along the south edge, 22 um apart), the two-iteration route left 27,487
horizontal and 665 vertical units, against 4,355 and 329 turned, and in
back-to-back pairs with their pins facing out, 29,932 and 818. Neither
layout of the SRAMs routes yet, and the top has no detailed route, GDS or
sign-off run. A layout that keeps both the east-west routing and the pins'
westward access is the next step.
