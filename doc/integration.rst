########################
Bakewell-VPU Integration
########################

========
1  Views
========

Bakewell-VPU is handed to chip integration as one hard block, ``vpu_top``, with
the four ``vpu_lane`` instances and the sensor inside it. The views handed over
are given in the following table.

=========================  =====================================================
View                       Content
=========================  =====================================================
GDS                        ``vpu_top`` with the lanes and the sensor in place,
                           and ``vpu_lane`` on its own
LEF                        ``vpu_top``, ``vpu_lane`` and the sensor abstract
Liberty                    ``vpu_top``, ``vpu_lane`` and the sensor, at the
                           slow, typical and fast corners
Netlist                    ``vpu_top`` and ``vpu_lane``, with scan stitched
SPEF                       ``vpu_top`` and ``vpu_lane``
SDC                        func and shift modes for each level
Lane budgets               port budgets of ``vpu_lane`` (Bakewell-VPU
                           Specification, section 9.4)
Reports                    flat timing across both levels, static IR drop with
                           the sensor's pin drop
=========================  =====================================================

The SRAMs have a typical view only and are derated by 10% at all corners.
Figures that rest on them are estimates.

====================================
2  Clocks and Resets at the Boundary
====================================

The clocks and resets at the block boundary are given in the following table.

=============  ===========================================================
Port           Requirement
=============  ===========================================================
``clk``        1.111 ns in func, 10 ns in shift, from the core's clock tree
``reg_clk``    5.0 ns in func, asynchronous to ``clk``, 10 ns in shift
``rst_n``      active low, asynchronous, at least 3 ``clk`` periods
``reg_rst_n``  active low, asynchronous, at least 20 ns
=============  ===========================================================

The block synchronizes both edges of each reset inside, so either reset may
change at any time. Both clocks must run while either reset is asserted. Each
reset may be applied alone. Its minimum pulse and the ports that stay quiet
during it are specified in the Bakewell-VPU Interface Specification, section
4. The block's clock insertion is carried in its Liberty, and its target is in
the Bakewell-VPU Specification, section 9.5.

============
3  Pin Sides
============

The pins are placed as given in the following table. Core interfaces face the
core on the south edge, and the register port and scan are on the west edge.

=======  ======  ==========================================================  ====
Edge     Layer   Ports                                                       Pins
=======  ======  ==========================================================  ====
South    M5      ``clk``, ``rst_n``, ``disp_*``, ``ld_*``, ``st_*``,         758
                 ``cmp_*``
West     M4      ``reg_clk``, ``reg_rst_n``, ``reg_*``, ``scan_en``,         116
                 ``scan_in``, ``scan_out``
=======  ======  ==========================================================  ====

On the south edge, the ``ld_`` pins are west of the middle, the dispatch and
completion pins in the middle, and the ``st_`` pins east of it, each group next
to its queue. Port timing budgets are in the Bakewell-VPU Specification,
section 11.

===============
4  Power Hookup
===============

The block's supply pins are its M8 and M9 power mesh, which the chip grid
connects to directly. The block routes signals on M1 to M7 and uses M8 and M9
for power only, so no chip signal crosses it. Inside the block the lanes take
power through their M6 straps, which are their supply pins.

The static IR limit of 3% per rail is measured from the block's M8 and M9
pins, with 1% inside each lane and 2% in the top's grid. The chip's own drop
down to those pins comes on top of that. The block's current is the sum of the
four lanes and the top at the workload activity, reported with the IR
analysis.

==============================
5  Sensor Straps and Keep-outs
==============================

The sensor is fed from the M8 and M9 mesh by its own M7 straps down to its M6
supply pins. No standard cell shares those straps, and the strip's M5 and M6
straps stop at its halo. The sensor's pins must see at most 2% static drop,
measured from the block's pins with all four lanes active. Chip integration
connects nothing to the sensor's straps and keeps the block's M8 and M9 mesh
over the sensor as delivered.

The sensor has a 4 um halo free of standard cells and blocks M1 to M5 over its
body. Its ``en`` and ``thresh`` pins are driven from ``SENSOR_CTRL``, so its
straps and settings need no connection at chip level.

=======
6  Scan
=======

The block has 20 scan chains, shifted with ``scan_en`` at 1 and both clocks at
10 ns, with 2 ns each way at the ports. No chain mixes clocks, and the sensor,
the SRAMs and the synchronizer stages are not in any chain. The chains are
given in the following table.

====================  =====================  =======  ==================
Chain inputs          Chain outputs          Clock    Level
====================  =====================  =======  ==================
``scan_in[3:0]``      ``scan_out[3:0]``      clk      ``u_lane0``, then top
``scan_in[7:4]``      ``scan_out[7:4]``      clk      ``u_lane1``, then top
``scan_in[11:8]``     ``scan_out[11:8]``     clk      ``u_lane2``, then top
``scan_in[15:12]``    ``scan_out[15:12]``    clk      ``u_lane3``, then top
``scan_in[18:16]``    ``scan_out[18:16]``    clk      top
``scan_in[19]``       ``scan_out[19]``       reg_clk  top, register port
====================  =====================  =======  ==================

``scan_en`` also drives the test enables of the clock gates, so the gated
registers shift with the chains. It must be 0 in functional mode. The chain
lengths are those of the stitched netlist.
