.. ============================================================================
.. lane_detail_route.rst
.. Lane detailed route, fill and GDS
.. ============================================================================

Lane detailed route, fill and GDS
=================================

RTL: commit c4514b4, built in a snapshot of that commit with the flow of
the working tree. Command, at eight threads:

.. code-block:: text

   make lane-final NUM_THREADS=8

The new stages route the lane on M2 to M6 with the reserved M6 bands kept
as obstructions, check antennas, fill every row with plain fillers, write
``final.odb`` and ``final.def``, stream ``final.gds`` with KLayout and the
kit's cell layouts, and write the views from the final database.

1 Cause
-------

A first detailed route, on an earlier lane database (RTL of 07:26 in the
table of runs), stopped in its first iteration. The bank pins are 24 nm
squares at a 96 nm pitch on M4, and with the banks flush with the north
edge every one of them lay 16 nm off the M4 and M5 tracks:

.. code-block:: text

   [WARNING DRT-0418] Term g_bank\[0\].u_bank.u_macro/rdata_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[2\].u_bank.read_data\[56\] in worker of routeBox ( 47880 63840 ) ( 51870 67830 ).
   Error: detail.tcl, 17 DRT-0255

The failing windows lay on the pin edges of banks 1 and 2, where the
operand queues and arbiters between them crowd the tracks. The same
floorplan on commit c4514b4 reported 832 bank pins off the grid, and that
run was stopped at 70% of its first iteration, once the rebuilt lane was
routing, to free its threads.

2 Fix
-----

The floorplan now moves each bank toward the centre line until its pins
sit on M5 tracks, and shifts the lane's M4 tracks by 32 nm onto the pin
rows. The banks stay flush with the north edge, and with the kit's M4
tracks the pin rows of a flush bank always lie off them. The rest of
the flow is unchanged, and the lane was rebuilt from the floorplan on.

3 Figures
---------

The figures below compare the two floorplans on commit c4514b4. Setup and
hold are on global-route estimates, setup at SS and hold at the worse of
SS and FF, both with 5% OCV.

=============================  ===============  ===============
Figure                         banks off track  banks on track
=============================  ===============  ===============
Bank pins off the grid         832              0
Violations, first iteration    3,329 at 30%     1,597 at 30%
WNS at global route            +0.4 ps          +0.2 ps
Hold WNS at global route       +9.8 ps          +8.0 ps
Cells (with taps)              19,325           20,248
Utilization                    52.6%            53.7%
=============================  ===============  ===============

The rebuilt lane's router counted the following violations after each
iteration, with the elapsed time of each at eight threads.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          6,374       16.7
1          1,206       22.0
2          940         12.5
3          94          8.0
4          10          5.9
5          5           2.9
6          5           2.6
7          0           12.4
=========  ==========  =======

The five that remained after iteration 6 (four M3 spacing markers and one
M2 short) were cleared by the stubborn-tiles pass of iteration 7. Wire
length was 124,381 um, with 5,962 um on M6 outside the reserved bands,
and 201,380 vias. The router took 83 minutes in all.

4 Fill failure
--------------

The antenna check then found nothing, as the kit has no antenna rules, and
the fill step stopped, losing the routed design, since the database was
only written after fill:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for RVTN.

Fillers had been given in LVT only, while the rows hold LVT, RVT and SLVT
cells. The stage now lists the fillers of all three Vt and writes
``detail.odb`` straight after routing. On the global-route database the
new filler list placed 101,972 fillers with a clean ``check_placement``.

5 Not checked
-------------

No time was left for a second route. ``final.odb``, ``final.gds`` and the views from the final
database were therefore not produced, and the sign-off run of the lane was
not started. The streaming script was tried only on a DEF of the
global-route database (no orphan cells, the banks left as empty cells),
and the views session only up to its extraction, which found no wires
there.

Reverted bank placement
-----------------------

The move of the banks onto M5 tracks put all four banks off the 0.054 um
site grid, and the flow's gate in CI stopped on it:

.. code-block:: text

   FAIL macro g_bank\[0\].u_bank.u_macro is off the site grid

The site pitch (54 nm) and the M5 pitch (48 nm) share only a 6 nm step, so a
bank mirrored about its pin edge cannot sit on both grids. The bank placement
was returned to the site grid, which brings back the 832 off-track bank pins
and the DRT-0255 stop in detailed routing. The next route needs a bank origin
that satisfies both grids (the pin rows shifted by the M4 track offset alone,
or banks not mirrored), and the detailed route has not been repeated.

