.. ============================================================================
.. top_recovery.rst
.. Top rebuild trials of release 2.0 to global route
.. ============================================================================

Top Recovery Trials
===================

The top was rebuilt from synthesis to global route with the fixes of the
Bakewell-VPU Specification, section 13, on 2026-12-24 (trial ``top2``,
``make top-route NUM_THREADS=4`` in a snapshot of commit fe4cf9a's tree).
The lane's rebuild was still routing, so the trial read release 1.1's
lane (rebuilt in run ``power_b3a3407``) through early and late views
written from it by the new ``lane-views`` recipe. The lanes' clock trunk
was then tried three times on top2's placement, running the clock stage
alone (``top2b``).

1 Global Route
--------------

Trial top2's figures beside release 1.1's rebuild are given in the
following table. Power is the project's estimate at TT on the global
route's parasitics, with the workload's activity from the RTL of each
trial (``make top-power``), for the top's own cells; hold buffers are
counted by ``scripts/power_classes``.

==============================  ================  ================
Figure                          Release 1.1       top2
==============================  ================  ================
Hold buffers (all, routed)      8,825             4,922
on scan inputs                  2,610             2,400
on SRAM inputs                  143               0
Clock delay buffers             605               531
Mean register arrival (SS)      440.7 ps          428.4 ps
SRAMs' cell power               39.8 mW           3.8 mW
Top's cell power                43.8 mW           7.7 mW
Setup / hold after repair       +5.5 / +0.3 ps    -6.7 / +5.7 ps
Utilization                     71.7%             71.6%
==============================  ================  ================

With the SRAMs gated (P1), the block's power at sign-off would be about
7.7 + 16.3 mW (fixed SRAM and sensor power) plus four lanes of about
16.5 mW (run ``lane_recovery``), near 90 mW against the goal of 164.0 mW.
This is an estimate; no sign-off power has been run on release 2.0.

The hold buffers fell to 56% of release 1.1's, short of the target of at
most half. Of those left, 2,400 end on scan inputs: the top's shift paths
cross between clock branches, and the global route's hold margin is 20 ps
(``route_hold_margin``), which the kit's hold cells meet with one cell an
endpoint. The setup miss of 6.7 ps after repair is on
``u_slide_engine.read_tail[92]_reg/D`` and was not worked on.

A second attempt (``top2c``) ran top2's global route again from its clock
database with a hold margin of 10 ps in place of 20 ps. It left 1,953 hold
buffers (532 inserted at the global route), under half of release 1.1's,
but hold read -7.0 ps and setup -11.7 ps once the repaired design was
routed again in full, against +5.7 and -6.7 ps with 20 ps. A third
attempt (``top2d``) with 15 ps left 2,767 hold buffers (31% of release
1.1's, 1,334 inserted at the global route), and setup +0.3 ps and hold
+1.6 ps after the full reroute, utilization 71.2%. The top's flow takes
15 ps; the hold that the detailed route then takes away is repaired by
the flat-timing ECO stage, as before.

2 Lanes' Clock Pins
-------------------

The arrivals at the lanes' pin buffers at SS, against the mean register
arrival less the lanes' insertion, are given in the following table for
each way of feeding them.

=====================================  =====  =====  =====  =====  ======
Feed                                   0      1      2      3      Target
=====================================  =====  =====  =====  =====  ======
Nearest early tree net (top2)          236.7  178.8  193.8  254.2  179.6
Own trunk, before net repair           195.6  200.4  192.1  252.9  193.7
Own trunk, after net repair            182.9  194.5  185.4  180.3  176.3
and overshooting cells taken out,      182.9  185.0  167.1  183.5  176.3
first trim
second trim, after placement           180.2  185.0  195.4  180.0  185.6
=====================================  =====  =====  =====  =====  ======

Hung on the nearest early tree net, a pin buffer took up to 170 ps over
the wire from the net's driver. On a trunk of their own, built before the
long clock nets were repaired, the repair moved the trunk behind the
root's three CTS delay buffers (68 ps). Built after it, the four pins came
within 18.2 ps, and one BUFx2 overshot on lane 1 by 18 ps. With such a
cell taken out again, the second trim after placement leaves all four
within 9.8 ps of the target at SS (the placement moved the mean register
arrival by 9.3 ps between the trims). The
lanes' mean register arrival in flat timing, which the target of 10 ps
is on, needs the routed top and was not measured.

3 With the Rebuilt Lane
-----------------------

Trial ``top3`` ran the top to global route at commit f2bc81d's flow (the
lanes' own trunk and the 15 ps margin) on the lane of trial lane3, routed
in full (run ``lane_recovery``), whose insertion is 228.5 ps against
release 1.1's 245.0 ps. Its figures are given in the following table.

==============================  ==============================
Figure                          top3
==============================  ==============================
Die                             345.06 x 139.59 um (48,166.9 um2),
                                one lane row pair taller
Mean register arrival (SS)      441.2 ps
Lanes' pin buffers (SS)         214.8, 214.8, 216.5, 215.6 ps
                                against 212.7 ps (within 3.9 ps)
SRAMs' clock pins (SS)          332.7 to 355.0 ps (target 361.2)
Clock delay buffers             487
Hold buffers (all, routed)      2,647 (30% of release 1.1's)
Setup / hold after repair       +8.0 / +7.3 ps
Utilization                     71.2%
==============================  ==============================

4 Not Checked
-------------

Nothing here is extracted or signed off. Trials top2 to top2d read release
1.1's lane; top3 reads the rebuilt one. The lanes' mean register arrival
in flat timing needs the top routed in detail and was not measured.
