.. ============================================================================
.. top_place_c3934ac.rst
.. Both levels placed from a clean clone of committed RTL
.. ============================================================================

Both levels placed from a clean clone of committed RTL
======================================================

The earlier placement records ran on working-tree RTL that had not yet been
committed. This run repeats both levels from a clean clone, so that the
figures in the README rest on committed files. The lane was placed by
``make ci`` at commit c4514b4 (the lane RTL of d8f26ee), and the top by
``make top-report NUM_THREADS=6`` at commit c3934ac in the same clone, after
the lane's clock tree and abstract.

1 Figures
---------

The figures are at SS with 5% OCV and 33 ps setup uncertainty, ideal clocks
and placement estimates. Cell counts of the lane leave the taps out, those
of the top include them.

==========================  ==============  ==============
Figure                      vpu_lane        vpu_top
==========================  ==============  ==============
Cells at synthesis          14,419          21,123
Cells placed                15,930          26,631
Setup WNS, func             +3.0 ps         +4.9 ps
Setup TNS, func             0               0
SLVT share                  0.1%            0.0%
==========================  ==============  ==============

.. code-block:: text

   vpu_lane  worst slack max 3.0
             SLVT share:      0.1 % (9 of 15930 cells, taps left out)
   vpu_top   Cells: 26631 (scan flops 5366, other flops 12, clock gates 68, taps 3151, buffers 2406)
             worst slack max 4.9 / tns max 0.0 / worst slack min 18.0
             shift: worst slack max 5048.4 / worst slack min -119.5

2 Not checked
-------------

Hold in shift mode reads -119.5 ps before the clock tree; hold is repaired
after the tree, so this figure is not a verdict. The top's own logic holds
21,123 cells at synthesis against the plan's estimate of 15,000: the
scoreboard and the three data engines account for most of the difference.
