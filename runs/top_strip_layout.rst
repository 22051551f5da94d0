.. ============================================================================
.. top_strip_layout.rst
.. Top global route with upright SRAMs at the strip's ends
.. ============================================================================

Top global route: SRAMs at the strip's ends, sensor on its south edge
=====================================================================

The turned SRAM row of run ``top_global_route_srams`` routed globally but
left 52 of each SRAM's 210 pins with no legal via, and upright SRAM rows in
the middle of the strip overflowed. The SRAMs were therefore stood upright
at the strip's two ends, where only the outer lanes' buses and the SRAMs'
own nets cross their columns, and the sensor was then moved until its
column stopped overflowing. Each trial below ran from synthesis to the
route stage on the lane's final views of run ``lane_final_d333d04``, with
the RTL of commit 84a0d08 and the flow of the working tree. Overflow is the
router's own total after two congestion iterations, with the cuts M2 0.3,
M3 0.2 and M4 to M7 0.15. Timing is at global route before repair.

1 SRAMs at the ends
-------------------

Each end holds two pairs of SRAMs whose pin edges face a 12 um gap for
their flops, the pairs back to back 1.08 um apart with a placement blockage
between them. With the sensor in its planned place, against the strip's
north edge below the channel between lanes 1 and 2, the router left 8,182
units, all in one column through the strip at the sensor's x and in the
lowest M6 bands of lanes 1 and 2 beside the channel. The SRAM columns were
clean. The router's congestion report gives each GCell edge's capacity
summed over the horizontal layers. Below the sensor every row was full (26
of 26 tracks), and over the sensor the capacity was 3:

.. code-block:: text

   violation type: Horizontal congestion
	comment: capacity:3 usage:9 overflow:6

M1 to M5 are blocked over the sensor, so only M6 crosses it. Its 0.064 um
pitch gives 8.9 tracks per 0.57 um GCell, 7 after the 0.15 cut. In a
diagnostic copy of the sensor's abstract without the M5 blockage (kept out
of the project, since the blockage is the sensor's own), the count over the
sensor rose to 7, so the router takes part of M6 away over an M5 blockage.
The detailed router sees the real tracks. The column at the sensor
therefore carries about 1,330 horizontal tracks against 2,300 elsewhere,
while it stood at the cut that the most nets cross (1,358 at x = 172 um
against about 1,000 at x = 214 um and 761 at x = 240 um, counted on the
placed pins).

2 Sensor position
-----------------

The trials of the following table moved the sensor east within the
middle third, against either edge of the strip, and set the strip's height.

=========================================  =====  ======  ======  ======  =====  ==========  ==========
Sensor                                     Strip  M2      M4      M6      Total  Setup (ps)  Hold (ps)
=========================================  =====  ======  ======  ======  =====  ==========  ==========
North edge, under the channel              51     1,307   2,798   2,081   8,182  -69.1       -72.1
North edge, under the channel              57     936     2,207   2,333   7,657  -42.1       -118.9
North edge, 42 um east of the channel      57     619     674     1,946   3,725  -37.8       -33.2
North edge, 52 um east of the channel      57     576     897     673     2,334  -19.1       -46.2
South edge, 42 um east of the channel      57     11      18      27      62     -59.4       -48.9
South edge, 42 um east of the channel      51     64      123     55      257    -13.6       -44.0
South edge, under the channel              51     129     204     237     603    -138.0      -61.6
=========================================  =====  ======  ======  ======  =====  ==========  ==========

Against the north edge the sensor stood in the way of the lane pins above
it as well as of the strip's trunks, and the trunks spilled into the lanes'
reserved M6 there. Against the south edge the trunks pass it in one band of
all layers above it, and the lane pins reach the logic directly. The
51 um strip with the sensor on the south edge, 42 um east of the channel
(centre x = 214.5 um, inside the middle third of 115.0 to 230.0 um), was
taken. It keeps the die at 345.06 x 139.59 um (aspect 2.47), and the south
pins now skip the sensor's footprint and halo.

3 Repair at global route
------------------------

The route stage's setup and hold repair had been switched off for the top,
because with incremental rerouting each move ran the router's overflow
iterations again. On the trial with the 57 um strip, with repair on the
first route's parasitics and a full route after it, setup went from -59.4
to -0.1 ps (24 cells resized, one buffer) and hold from -48.9 ps on 1,031
endpoints to +10.0 ps with 1,078 buffers, in about five minutes. The worst
hold endpoints were the capture flops of lane 1's slide read data:

.. code-block:: text

   g_capture[1].sl_word[4]_reg/D (SDFHx1_ASAP7_75t_L)  351.03  302.09  -48.94 (VIOLATED)

The top's setup now repairs both on the first route without incremental
rerouting.

4 Not checked
-------------

The trials were not taken through detailed routing. The overflow under the
M5 blockage was not traced in the router's code.
