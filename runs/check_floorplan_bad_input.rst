.. ============================================================================
.. check_floorplan_bad_input.rst
.. Floorplan check and flow gate on damaged inputs
.. ============================================================================

Floorplan check and flow gate on damaged inputs
===============================================

The floorplan check (``scripts/check_floorplan.tcl``) and the flow's gate
(``flow/lib/checks.tcl``) were run on copies of the placed lane and top that
were damaged on purpose under ``build/``, so that each is seen to fail. The
copies were not committed. RTL: commit f6352bf with the working tree of
06:58.

1 Floorplan check
-----------------

One damaged lane database carried five faults at once: a pin moved to the
north edge, a bank turned away from its logic, the M6 reservation cut to
23.7% of the height, one scan chain broken, and flops left out of the
chains. The check reported each of the five misses and exited 1.

2 Flow gate
-----------

Each damage below was tried alone, and each made the gate exit non-zero:

================================================  ===================================
Damage                                            What the gate reported
================================================  ===================================
SDC name that matches nothing                     STA-0366, constraint matches nothing
Four endpoints left without a constraint          4 unconstrained endpoints
Two macros overlapping                            macro overlap
A macro off the site grid                         macro off grid
An illegal standard-cell placement                DPL-0033
A supply pin left on no net                       unconnected supply pin
================================================  ===================================

3 Not checked
-------------

The exact tool lines of these runs were not kept, only their verdicts. The
check has not yet been run on a routed database.

4 Chains through buffers
------------------------

On the placed top of commit d37d649 the check reported chains 16 and 18
broken, because repair had buffered a long link between two flops and the
trace followed only direct links. The trace now follows buffers. On a copy
of the placed lane with one SI pin cut, it failed as it should:

.. code-block:: text

   FAIL lane chain 2 from scan_in[2] does not reach scan_out[2]
   FAIL lane chains hold 1697 of 2263 scan flops
   check_floorplan: 2 targets missed

On the real databases it reported 4 lane chains with all 2,263 scan flops
and 4 top chains with all 5,366.
