.. ============================================================================
.. mutants_cf981b6.rst
.. Mutation survivors and coverage at both levels
.. ============================================================================

Mutation survivors and coverage at both levels
==============================================

``make ci`` on a clean clone of commit cf981b6 ran ``signoff run --only
lock,design,bench,mutants`` at both levels and coverage at the top. All
checks passed in 815 s at eight threads, on a loaded machine.

1 Figures
---------

The figures are given in the following table.

==============================  ===========  ===========
Figure                          vpu_top      vpu_lane
==============================  ===========  ===========
Mutants caught, all             96.7%        100%
Mutants caught, control         100%         90%
Lines covered                   100%         (top's run)
Branches covered                100%         (top's run)
RTL simulation, all runs        22.7 s       23.3 s
==============================  ===========  ===========

2 Survivors
-----------

Before the bench was sharpened, six mutants survived. Two are now caught:
``vpu_store_queue.sv:114`` (``st_valid`` not gated in reset) by the first
core reset of ``+test=reset_core``, which now lands with a beat waiting at
``st_data``, and ``vpu_scoreboard.sv:233`` (store read progress not held in a
stop) by ``+test=hazards``, which reads the result counters while a store is
stalled. The others survive, for these reasons:

- ``vpu_fma_lzc.sv:39``, element 1's trailing-zero count in lane 3, stuck at
  1: the mutant differs only when bits 0 to 29 are all zero, where it gives 29
  for a count of 30 or more. The count feeds only a compare against 23 (FP16)
  or 26 (BF16), which reads the same either way, so no output can change.
- ``vpu_lane_write_arbiter.sv:107``, ``source_q`` kept through reset: the
  mutant can repeat one write, in the second reset cycle, to the word granted
  in the first. That word belongs to an operation the reset discards, and
  register contents are undefined after a core reset. Bank-write logs of
  ``+test=reset_core`` with and without the mutant were compared and are the
  same around both mid-traffic resets.
- ``vpu_fma.sv:97``, ``stage1_valid`` without reset: the shortest core reset
  the top produces holds the lane in reset for three cycles, and the
  sequencer's issue is low from the second, so a stale ``stage1_valid`` is
  cleared before the reset ends. ``+test=reset_core`` now applies a reset of
  exactly that length inside a droop stop with FMA results in flight, and
  passes with and without the mutant. The mutant matters only for a lane
  reset of one cycle, which the top never drives.

3 Not checked
-------------

The arguments for the three survivors rest on reading the RTL and on the
runs named, not on a proof.
