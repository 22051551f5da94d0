.. ============================================================================
.. ci_flow.rst
.. CI flow target from a clean clone
.. ============================================================================

CI flow target from a clean clone
=================================

``make ci-flow`` runs the lane from the RTL through synthesis, scan swap,
floorplan, power grid, placement with repair and stitching, then the
constraint, macro and supply checks in both modes and the floorplan check.
The thread count is the make variable ``NUM_THREADS`` (8 by default), so a
rerun at the same count repeats the placement exactly.

1 Run
-----

The clone was taken from commit 740c15e. The flow files, the Makefile and
the RTL that were not yet committed were copied into it at 08:19, and its
``build/`` started empty.

.. code-block:: text

   make ci-flow
   Checks passed: constraints, macros and supplies of vpu_lane
   ok   lane utilization at 1.30 growth is 52.9% (target 53% +/- 1.0)
   ok   placed lane utilization 49.5% (at most 53% + 2.0)
   ok   lane has 4 chains holding all 2263 scan flops
   note no top floorplan under build/vpu_top, top targets not checked
   check_floorplan: all targets met
   real    3m40.221s

2 Figures
---------

The placed lane read +3.1 ps of setup slack at SS, 0.2% SLVT, 17,483 cells
and 49.5% utilization. These equal the figures of the same stage in the
clock-tree run on the 07:26 RTL, which synthesized to the same 14,472
cells.

3 Not checked
-------------

``signoff run --early`` is a separate target (``make early``). On the lane
it fails in ``sdc`` because the lane's limits give no ``[[timing.port]]``
entry for the port budgets, drivers and loads. The top is not placed by
this target, so the top's floorplan targets are not judged here.
