.. ============================================================================
.. lane_signoff_ed31444.rst
.. First whole sign-off runs of the lane
.. ============================================================================

Lane sign-off, whole run
========================

The lane's final database, GDS and netlist of run ``lane_final_d333d04``
were judged by the whole sign-off run, with six and then four cores:

.. code-block:: text

   signoff run signoff/vpu_lane.toml --record -j 6

1 First run (commit 13cac1f)
----------------------------

The run ended SIGNOFF FAIL with 24 checks passed and gatesim, ir and slack
failed. Every one of the 20 gate-level runs stopped at the first clock edge:

.. code-block:: text

   [1000] %Error: vpu_load_queue.sv:146: Assertion failed in vpu_tb.dut.u_load_queue: 'assert' failed.

The gate-level runs start from random and all-ones states. The top's
modules are simulated as RTL around the lane's netlist, and their
synchronized reset can read low for the first edges after power-up, so the
load queue's occupancy check saw an arbitrary count. Each top module's
assertions now start once a reset has been seen (commit ed31444). The flag
drives only assertions and is removed with them in synthesis. A run of
``--only design,gatesim`` then passed all 20 gate-level runs.

2 Second run (commit ed31444)
-----------------------------

The run ended SIGNOFF FAIL with 25 checks passed, 7 not applicable and two
failed, ir and slack. Its figures are in ``runs/signoff.csv``. The main
results are given in the following table.

==============================  ==========================================  =======
Figure                          Result                                      Verdict
==============================  ==========================================  =======
Setup, func                     +7.3 ps at SS                               pass
Hold, func                      +2.1 ps at FF                               pass
Hold, shift                     -14.1 ps at SS, -13.7 at TT, -13.2 at FF    fail
Clock latency, skew             282.4 ps, 55.1 ps; port skew 36.6 ps         pass
Clock slew                      39.5 ps                                     pass
Static IR drop                  1.41% VDD, 1.53% VSS (limit 1.0%)           fail
Power (workload)                30.67 mW, 25.95 mW of it in the banks       .
DRC                             0 (13,020 stock markers in 13 rules)        pass
LVS, equivalence, RTL           clean                                       pass
Placement                       19,236 cells, 2,566.7 um2, 54.2%            pass
Mutants                         2 control survivors, as in CI               pass
==============================  ==========================================  =======

The shift-mode hold misses are on ``scan_en`` to the SE pins of the
operation pin flops next to the ``scan_en`` pin (2 to 6 of 7,455
endpoints). The flow repairs hold with the functional SDC, where
``scan_en`` has no case and its input delay differs, so these paths were
never repaired. A scripted ECO with hold buffers on ``scan_en`` is the fix
and has not been written yet.

The worst drop lies at bank 1 (23.6, 72.3 um), 9.9 mV on VDD and 10.7 mV on
VSS. In a map of the drop by region, every region outside the banks stays
under 1.5 mV (0.2%) and the four bank regions reach 7 to 10 mV. Each 8.36 um
bank draws its 1.5 mW through the one or two 0.12 um M5 straps that cross
it. A bank grid with its own M5 straps over each bank is the planned fix. It
changes the lane's floorplan, so the lane must be routed again, and it was
not done in this pass.

3 Not checked
-------------

No [[fault]] is listed, and antennas are not applicable in the kit. The
deck ran on 36 of the die's 72 windows.
