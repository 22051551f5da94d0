.. ============================================================================
.. top_grid_place_trials.rst
.. Top power grid pitches and placement density trials
.. ============================================================================

Top grid and placement trials
=============================

Two causes of misses in run ``top_final_787c988`` were tried out in scratch
copies before the top was built again: the static IR drop at the lanes'
supply pins and the global-route overflow that the detailed router met in
the strip. Neither trial changes the design's function.

1 Grid pitches
--------------

The drop at lane 1's pins was 2.30% on VDD against the top's 2.0% share.
The sign-off run's own IR script (``ir/VDD.tcl``, with the same instance
powers and the M9 straps as sources) was run again on the final database of
that run, with the top grid removed and rebuilt by ``flow/vpu_top/pdn.tcl``
at other pitches. The results are given in the following table.

==========  ============  ==========  ========
M7 pitch    M8/M9 pitch   Worst drop  VDD
==========  ============  ==========  ========
10.8 um     20 um         16.1 mV     2.30%
10.8 um     10 um         12.8 mV     1.82%
5.4 um      10 um         8.6 mV      1.23%
==========  ============  ==========  ========

The first row repeats the sign-off figure, so the rebuilt grid matches the
built one. The grid now uses the last row. Signals used 0.9% of M7 at
global route, so the denser straps cost little routing. Only VDD was run.

2 Placement density
-------------------

A global route with two overflow iterations was run straight after
placement on each trial, from one scan netlist of the committed RTL and the
lane's views of run ``lane_final_84b4b16``. The results are given in the
following table, with overflow summed over GCell edges.

=====  ================================================  ========  =========  ==========================
Trial  Placement                                         Overflow  Setup      Worst area
=====  ================================================  ========  =========  ==========================
P0     density 0.60, as built                            114       +1.1 ps    middle, x = 140 to 180 um
P1     P0, data pins beside the SRAM clusters            861       +4.3 ps    store SRAMs (670)
P2     P1, density 0.45                                  507       +13.9 ps   store SRAMs (486)
P3     density 0.45                                      357       +5.4 ps    store SRAMs (301)
P7     density 0.50                                      187       +2.9 ps    store SRAMs (136)
P4     density 0.45, routability mode                    197       +11.5 ps   store SRAMs (162)
P5     density 0.60, routability mode                    60        +14.1 ps   spread, at most 9 a bin
P6     P0, 40% density limit on x = 120 to 200 um        .         .          stopped in legalization
=====  ================================================  ========  =========  ==========================

In P0 the overflow sits in the issue and scoreboard logic around the
channel between lanes 1 and 2, where the first run's detailed router left
70% of its violations. A lower density cleared it but moved the store
queue's flops out of the 12 um pin gaps between the SRAMs, so that the read
data nets crossed an SRAM on M6, which is the only free horizontal layer
over it (7 tracks per GCell). Moving the data pins out from under the SRAM
clusters did the same. P6 had not finished legalizing after ten minutes and
was stopped. The top is now placed as in P5.
