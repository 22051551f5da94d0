##########################
Bakewell-VPU Design Review
##########################

=========
1  Review
=========

The plan was reviewed six times, by readers who had no part in it and who
had only the requirements and the plan. They worked concrete cases through it:
area and pin counts against the floorplan, timing budgets across the boundary
and the corners, the clock and power plans, and the design's own hazards. The
first review gave findings R1 to R12 and the second gave cases C1 to C6. The
third reviewed the strip's new SRAM row (section 9.2 of the specification),
which followed the top's first global route (case C7), and gave S1 to S6. The
fourth reviewed the strip's next layout, with upright SRAMs at its ends and
the sensor on its south edge, and gave T1 to T3. The fifth reviewed the
denser top grid, the lane's straps beside its banks and the store handshake's
pins at the inner end of their group, and gave U1 to U3. The sixth reviewed
the top's new scan chains, in which each lane chain continues through the top's
flops (section 7.4), and gave V1 to V6. W1 to W3 were found by the
flow's own runs and probes, not by a review. The seventh reviewed ECO 1,
the droop stop's programmable hold time of release 1.1, as written into
both specifications before its RTL patch was written, and gave X1 to X7.
The eighth reviewed the plan of release 2.0 (section 13 of the
specification, with the sections that it changes) before the rebuild, and
gave Y1 to Y10. Each case
held for the plan as it then stood, and each fix below is part of the
Bakewell-VPU Specification and the Bakewell-VPU Interface Specification.

===========
2  Findings
===========

The findings, their fixes and the checks that cover them are given in the
following table. Testbench runs are named by their plusargs, and checks that do
not exist yet are marked as such.

====  ==============================================  =========  ======================================  ========================================
ID    Failing case                                    Severity   Fix                                     Covered by
====  ==============================================  =========  ======================================  ========================================
R1    A widening FMA reads v0 word m near cycle 4m    serious    The scoreboard keeps the read progress  ``+test=hazards`` (a load into, and a
      of its 32-cycle run and the next operation                 of every older reader, and a write of   repack of, a register an older FMA
      loads v0. With only writers tracked, the load              word k waits until each has read word   reads), ``+test=random``.
      issues at once and overwrites words 3 to 7                 k.
      before the FMA reads them. A repack inserted
      for a later FP32 reader of a BF16 register
      fails alike.

R2    v4 holds 32-bit data. A 16-bit load with vl =   serious    A write that covers part of a register  ``+test=hazards`` (short loads, FMAs and
      64 rewrites beats 0 to 3 in the 16-bit layout,             at a width other than its tag first     slides at a new width, each followed by
      leaves beats 4 to 7 in the 32-bit one and sets             repacks the destination.                a full store), ``+test=random``.
      the tag to 16. A full store of v4 then puts
      old bytes 130 and 131 at bytes 136 and 137.
      Short FMAs and slides up fail alike.

R3    The collector packs two FP32 results into one   moderate   The figure counts the cycles in which   ``+test=workload``, its line ``FIGURE
      word, so a fully busy lane writes a word in                the FMA's last stage delivers a valid   lane_result_pct`` and the sign-off goal
      half the cycles, and a figure based on written             result (``cmp_result``,                 of at least 90.
      words reads 50%.                                           ``PERF_RESULTk``).

R4    A BF16 word feeds four FMA issue cycles, so     moderate   The bound and its counting are          Assertions in ``vpu_lane_collector``
      with a long FMA a second queued word lands                 defined, the FMA has four stages, the   (bound per operand word, write four
      past the 10-cycle bound. At a depth of 4 or 8              templates fix the reads, and            cycles after the last issue) and
      some entries can never be filled, and choosing             ``OQ_DEPTH`` is 2.                      ``vpu_lane_operand_queue`` (no
      the depth by cell count would add logic to                                                         overflow). RTL line and branch coverage
      reach a size.                                                                                      is 100%; each entry by itself is not
                                                                                                         measured.

R5    A slide-up word meets an FMA write on its       moderate   Two-entry write buffers for loads and   ``+test=hazards`` (slides and loads on
      bank, loses, and has nowhere to wait. A                    for slide and repack writes. Lane 0     the banks of a running FMA, then chained
      chained store timed from the issue schedule                reports each write when it is           stores), assertion in
      then reads the old word.                                   presented, and the top chains on the    ``vpu_lane_write_arbiter``.
                                                                 report.

R6    With ``scan_en`` registered in the lane, the    serious    ``scan_en`` and ``clk`` are exempt      Scan shift simulation through every
      first shift edge captures functional data in               from the pin-register rule.             chain (scripts/scan_shift_sim) on the
      every lane flop, the gated registers get no                ``scan_en`` is buffered to the scan     final netlists: the lane's 4 chains and
      edge, and the enable flop then follows the                 enables and clock-gate test enables     the assembled top's 20 (run
      pattern bits.                                              and timed in shift mode.                top_final_787c988). Shift-mode hold on
                                                                                                         scan_en: the lane passes (+8.0 ps, run
                                                                                                         lane_final_84b4b16); in the top, buffers
                                                                                                         at the scan_en port meet it.

R7    An FP32 FMA is stopped after element 5 for 30   serious    The stop freezes all lane paths that    ``+test=droop`` (alarms in FMA-to-store
      to 40 cycles. A chained store that is not                  the top times, the top's issue and      and FMA-to-load chains), assertions in
      stopped reads words 3 to 7 of the result                   scoreboard stop in the same cycle, the  ``vpu_sensor_if`` (stop timing) and
      before they are written, and a chained load                10-cycle bound counts unstopped         ``vpu_lane_collector`` (bound in
      overwrites sources that the FMA has still to               cycles, and the 4-cycle bound is kept.  unstopped cycles).
      read.

R8    ``reg_ack`` rises at clk edge c and ``rst_n``   serious    The clk side of the handshake resets    ``+test=reset_core`` (core reset while
      falls 0.3 ns later, clearing the acknowledge               on ``reg_rst_n`` alone. No new access   an acknowledge is high, an access during
      flops at the next edge. A reg_clk edge catches             starts during a core reset, and         the reset, traffic from the first cycle
      the 1.1 ns pulse in about 22% of cases and                 ``rst_n`` synchronized into reg_clk     after it), ``+test=reset_reg``.
      acknowledges with read data 0 during the                   holds off new acknowledges until the
      reset, or misses it and the access repeats.                core reset ends.

R9    Scan adds about 7% of area, and each SRAM       serious    Growth of 1.30 for the first outline.   First trial placement, with cell count
      input needs 3 to 5 hold buffers. With the tree             The outline and ``OQ_DEPTH`` are set    and utilization recorded in ``runs/``
      and repair, growth is nearer 30% than 15%, so              again from the first trial placement,   (``top_place_c3934ac``,
                                                                                                         ``lane_global_route``).
      an 84 x 96 um lane lands at 58% to 62% and the             counting scan and hold buffers. SRAM
      block at 120,000 to 126,000 cells.                         clock pins hang on the register tree
                                                                 with their launching flops next to
                                                                 them.

R10   With the reserved M6 band in the lane's         serious    The reserved third is spread over the   The lane's sign-off IR analysis (run
      southern third, the FMA's 5.7 mA reaches its               lane's height in narrow bands between   lane_final_fc74944): 0.40% on VDD and
      cells over up to 32 um of M5 straps, a drop of             the M6 straps, which cross the whole    0.37% on VSS, with strap pairs beside
      about 1.3% (3.2% at a 5.4 um pitch), above the             lane, the FMA included.                 banks 1 and 2.
      lane's whole 1.0% share.                                                                           scripts/check_targets.tcl: 35.0% of the
                                                                                                         routed lane's M6 tracks free.

R11   M7 is vertical in ASAP7, so it cannot carry     moderate   East-west trunks on the strip's M4 and  Global routing of the top (runs
      east-west trunks. The reserved M6 over lane 1              M6 and on the lanes' reserved M6, M7    top_strip_layout and top_final_787c988):
      offers about 375 usable tracks against at                  for north-south hops only, and a track  156 overflow units, none at the SRAM
      least 422 nets from lane 0.                                count for each cut.                     columns or the sensor. The detailed
                                                                                                         route is not yet run through (open).

R12   The budget table took sensor figures from its   moderate   The sensor's figures are all taken at   The sensor's Liberty views in
      internal clock while the sensor section gave               its pins, the tree reaches the          views/sensor (figures at the pins, T3).
      them at its pins. With the pin clocked 70 ps               sensor's clock pin 70 ps early, and     Flat timing at SS and FF in both modes
      early, the input budget is 958 ps, not 1,028               the budgets are 958 ps into the sensor  ran (run top_final_787c988).
      ps, and a hold check at the wrong reference                and 1,038 ps out of it.
      shows 70 ps that do not exist.

C1    With ``st_ready`` low and the store queue       serious    An FMA group that writes word k is      ``+test=hazards`` (store queue filled
      full, a store of v8 has read words 0 to 2 and              launched only after every older store,  with ``st_ready`` low, a stalled store
      stalls. The next operation, v8 = v1 x v2, has              slide, move and repack has read word    of v8 ahead of an FMUL into v8, an FMADD
      its sources ready, issues and writes all of                k, so the wait falls before operand     into v10 behind a slide of it).
      v8, so the store later sends the new product.              fetch.
      A slide or repack that loses bank reads to FMA
      operands fails alike.

C2    A load of v8 at width 32 waits 100 cycles for   serious    A write of word k waits until every     ``+test=hazards`` (a load of v30 with
      ``ld_valid``. The next operation, an FP32 FMUL             older writer of the register has        its beats held back ahead of a short
      into v8 with vl = 8, does not read v8, needs               written word k. An FMA applies the      FMUL into v30, and the reverse order, at
      no repack and has no older reader, so it                   wait before operand fetch.              both widths).
      writes word 0 at once, and the late load data
      overwrites it. The reverse order fails alike.

C3    A stop freezes the lanes but not the top's      serious    ``stop_top`` is taken one flop after    ``+test=droop`` (alarms in FMA-to-store,
      paths to them. Two slide beats in the top's                the top's copy, in step with the        FMA-to-load and slide-to-store chains,
      network are presented to frozen lane inputs                lanes' pin flops, and freezes the       with every completion counted),
      and lost, load beats alike, and a completion               operation fan-out, the load, store and  assertions in ``vpu_sensor_if`` and
      held on a frozen lane output is seen in every              slide engines, the queue sides facing   ``vpu_scoreboard``.
      stopped cycle. The top's copy of the broadcast             the lanes, the report captures, the
      flop also changes one cycle before the lanes'              scoreboard and the completion stage.
      input flops.

C4    A widening FMA with vd = v2 and a BF16 source   serious    A widening FMA with vs1 or vs2 in {vd,  ``+test=hazards`` (three such
      v3 reads v3 at 16 bits as a source and at 32               vd+1, vs3, vs3+1} is illegal. It        operations), ``+test=classes`` (every
      bits as part of its pair. Each repack undoes               writes no register and gives one        illegal form), the reference model's
      the other, so the operation never issues and               completion with the error flag, in the  unit tests.
      dispatch blocks, and a single check would read             decode and in the reference model.
      one operand in the wrong layout.

C5    ``reg_rst_n`` falls 20 ps before a clk edge     serious    Each reset is synchronized on both      ``+test=reset_reg`` (a write cut by a
      during a write of the sensor threshold. An                 edges by two plain flops without        port reset ends with the old or the new
      asynchronously asserted reset drops at once                asynchronous clear. The minimum pulse   value). Clock-domain crossing check in
      and violates setup at the handshake and                    is three clk periods for ``rst_n`` and  sign-off: not run yet. Four-state reset
      write-strobe flops, and the threshold                      four reg_clk periods for                simulation: not built yet.
      register, which the port reset does not clear,             ``reg_rst_n``.
      can keep a partial value. ``rst_n`` disturbs
      the handshake alike.

C6    The top's IR analysis carries the eight queue   serious    Each ``vpu_lane`` is a load of its      IR analysis of the top's sign-off run
      SRAMs (16 mW) and the sensor (0.28 mW) but no              measured workload power, banks          with the lanes as loads (run
      load for the lanes, which hold 96,000 of the               included, spread over its M6 supply     top_final_b87b759): 1.03% on VDD and
      111,000 cells and 24 mW of banks. The top can              pins in the top's analysis. The         1.12% on VSS at the lanes' pins, with M7
      pass 2% while the real drop in M7 to M9 is                 sensor's pins are checked with all      at 5.4 um and the mesh at 10 um; the
      several times larger, and the sensor's 2%                  four lanes active.                      sensor's pins 0.05%
      result is too low alike.                                                                           (scripts/check_targets.tcl).

C7    Upright against the strip's north edge, the     serious    Turned (R270), 52 of each SRAM's 210    Global route of the top, runs
      eight SRAMs block M1 to M4 over 35.6 of the                pins had no access (DRT-0073). The      ``top_global_route_srams`` and
      strip's 45 um at eight columns. The first                  SRAMs now stand upright in pairs at     ``top_strip_layout``. Detailed route
      global route of the top left 69,518                        the strip's two ends, where only the    of the top.
      horizontal overflow units at those columns                 outer lanes' buses cross them, and the
      and in the lanes' lower M6 bands, and did not              sensor on the strip's south edge.
      converge in 15 further iterations.

S1    Turned, the SRAM pins lie in one row along M4   serious    None needed: pdngen already cuts the    Floorplan of the top: no M5 strap over
      at a 0.144 um pitch and can be reached only by             strip's M5 straps over the SRAMs.       any SRAM (trial of commit 13cac1f).
      a via from the M5 track above each. Where a                                                        The flow's macro gate checks that every
      strip M5 strap crosses the pin edge, 11 to 16                                                      pin is on a track.
      pins per SRAM would have no access.

S2    Where an M5 strap of the other net lies over    moderate   As S1.                                  ``check_power_grid`` of both nets on the
      an upright M4 supply bar, its via stack to M6                                                      top's floorplan; the IR check of the
      is dropped, and 33 of the 704 bars get none.                                                       top's sign-off run.

S3    The specification still described upright       moderate   Sections 9.2, 9.6 and 10.2 rewritten    This review table.
      SRAMs, their columns and a 9.4 um band below               for the turned row.
      them, and the floorplan check enforced R270
      against it.

S4    The routing-cut table counts 98 strip M4        moderate   The table is to be recomputed from the  Section 9.3, recomputed on the placed
      tracks at the SRAM columns (now 742) and 19                global route of the top.                top of commit d37d649.
      lane bands of the planning outline (16 in the
      built lane).

S5    54 lane pins of lanes 1 and 2 stand over the    moderate   The sensor stands 4 um lower, leaving   Superseded: the sensor now stands on the
      sensor, whose M1 to M5 block their way south,              a band of 8 um above it, and the        strip's south edge (T1, run
                                                                 channels are 9.9 um wide.               top_strip_layout), with no lane pin over
      so they and the sensor's 24 pins turn within                                                       it.
      the 4.1 um between the sensor and the lanes.

S6    Rows are cut 0.54 um from the SRAM pin edge     minor      Rows around the top's macros are cut    Floorplan of the top.
      while the SRAM halo is 1 um.                               at 1.08 um (four rows).

T1    At the sensor's column the strip keeps 276 M4   moderate   Section 9.3 recomputed for the built    Global route of the top, run
      tracks beside the body and, as the router                  strip, stating that the sensor's cut    top_strip_layout (257 units on the
      counts M6 over an M5 blockage, 406 M6 tracks:              leans on lane 2's bands. The sensor     trial, 131 in run top_final_b87b759).
      682 for about 1,000 nets by the cut rules of               stays, since its column is crossed by   The detailed route stops after four
      section 9.3, and 96% with lane 2's reserved                fewer nets than any other in the        iterations with 573 violations, most
      M6, against the 72% that the section states.               middle third.                           around x = 150 to 180 um (open).

T2    The budget table takes the SRAMs' paths from    moderate   The table's SRAM rows are corrected to  Setup at SS in the top's sign-off run:
      the mean flop arrival, while their clock pins              918 and 943 ps, and ``st_ready`` to     st_ready to the store queue's count
      are reached 80 ps early. A flop-to-SRAM path               the store SRAMs' read enables is added  misses by 4.7 ps (open, run
      of 1,000 ps passes the table and misses setup              at 388 ps.                              top_final_b87b759; 47.5 ps in run
      by 57 ps, and the same-cycle path from                                                             top_final_787c988).
      ``st_ready`` to the store SRAMs' read enables
      (388 ps) is not listed.

T3    The sensor's Liberty views carry 70 ps clock    moderate   The clock tree paths are removed from   The sensor's Liberty views. Flat timing
      tree paths on ``clk``, which the timer adds to             the three views. Every figure is at     (run top_final_787c988): into the sensor
      the pin's arrival, as it did for the lane's                the pins, and the tree's 70 ps early    +569.8 ps setup at SS and +123.1 ps hold
      views. With the pin reached 70 ps early, setup             arrival stands alone.                   at FF, out of it +745.3 ps and +111.6
      into the sensor is then checked against                                                            ps, at the pins that were queried.
      1,028 ps instead of 958 ps, and hold at its
      capture flops shows 70 ps that do not exist
      (R12 again).

U1    The timer launches ``st_ready`` from the        moderate   Section 11 states that each port        Setup at SS in the top's sign-off run
      reference register's late-derated clock,                   budget is shorter by the clock path's   (run top_final_b87b759): st_ready to
      36.4 ps after the mean of 428.5 ps, and                    OCV. The ECO delays core port           stored_q[7] at -4.7 ps (open). The hold
      captures at ``stored_q[7]`` 17 ps early. Its               registers clocked more than 35 ps       ECO's port window did not finish.
      path needs 497 of its 523 ps budget and still              before the mean.
      fails by 29 ps on a scratch global route; the
      path to the store SRAMs' read enables needs
      369 of 388 ps and fails by 10 ps.

U2    The floorplan script gave the 47 ps miss of an  minor      The comment gives the -5.2 ps that      This review table.
      earlier run as the reason for moving the store             the scratch route of the committed RTL
      handshake pins, a miss that the store queue's              showed at the east end.
      RTL change also claims.

U3    The README and section 9.1 still gave the       minor      Both updated from run                   This review table.
      lane's 1.23% drop as open and the 86.4 um                  lane_final_fc74944.
      lane height after the lane's rebuild.

V1    For lanes 0 and 1 no buffer stood between the   serious    The stitch renames the lane pin's net   The scan shift simulation of the final
      lane's scan_out pin and the port, so after the             (for example u_lane0_scan_out_0) when   netlists (make signoff).
      stitch moved the port to the chain's last                  it moves the port.
      flop, the lane's net kept the port's name. The
      written netlist then drove scan_out[7:0]
      twice, and the scan shift simulation found
      chains 0 to 7 forking after 565 or 566 flops.

V2    If the lane's netlist is missing when the top   moderate   The stitch stops with an error when     Floorplan check of the placed top (top
      is placed, the lane chain length falls back to             chains continue a block chain of        chains; seen failing on chains of 367 to
      0, the continued chains get 845 or 846 flops               unknown length. The floorplan check     830 flops).
      against 281 in the own chains, and no check                adds each lane chain's length and
      fails.                                                     holds the 19 clk chains within 2 flops
                                                                 of each other.

V3    Section 7.4 gave no chain lengths, no rule for  moderate   Section 7.4 gives the share rule, the   This review table.
      the share of top flops, no inversion parity,               lengths and the last-flop rule, and
      no rule for the last flop and no functional-               section 11 the 500 ps functional-mode
      mode budget for the scan ports.                            budget. The scan shift simulation
                                                                 finds the parity from the netlist.

V4    scan_out now follows a functional register in   minor      The comments are corrected and the      This review table.
      the functional mode, while func.sdc and the                Interface Specification states the
      sign-off configuration called the scan ports               ports' behaviour and budgets in both
      quiet, and the stitch's comment said that the              modes.
      last hop is timed only in shift.

V5    The last flops were the 19 clk flops of         minor      Each chain ends on the free flop        Placement of the top (FLW-24 stops it).
      smallest x, with no bound on their distance to             nearest to its own scan_out pin, which
      the pins, and the own chains took the lowest               must lie within 30 um, or the stitch
      of them.                                                   stops.

V6    Where a lane chain reached about 1,775 flops,   minor      The share is at least one flop.         This review table.
      the share of top flops would round to 0, and
      the column cut would then put one flop in two
      chains.

W1    The lane's Liberty has one delay table per      serious    The top's ECO times the detailed route  Flat timing in both modes at SS and FF
      arc, its slowest, which also serves as its                 flat first and gives each top endpoint  (run final_02dd76e): -25.0 ps before,
      minimum. Hold at top registers fed from lane               under its margin there the gap as hold  -7.1 ps after on one endpoint; closed
      outputs read 47 to 121 ps better at the top                uncertainty on its clock pin, so that   with W3 (run release_580ccfd: +2.7 ps
      than flat, so the top's sign-off and its ECO               the hold repair works to flat timing.   at FF).
      passed paths that flat timing failed by up to
      25 ps.

W2    The ECO's detailed route on the routed top can  moderate   The ECO saves its edited database and   ECO stage of the lane probe and of the
      stop with DRT-1231 (a pin without access                   routes again with the named nets'       top (record eco_parasitics_probe).
      point) on a net that it did not touch, and                 wires removed, at most three times
      its design repair stopped with EST-0104 when               more; the SPEF is read before any
      an estimate preceded the SPEF.                             estimate, and placement is then named
                                                                 as the source for changed nets.

W3    W1's gap had two causes. The lane Liberty's     serious    The top's SDCs derate the lane cells'   Lane probe at SS, TT and FF; sign-off
      single table follows the lane's late paths                 arcs early by 0.80, below the lowest    sdc and slack with the derate, and flat
      (1.16 to 1.23 times its early-derated                      ratio measured.                         timing with whole boundary nets, on the
      shortest path at every corner), and flat                   ``scripts/merge_boundary_spef`` joins   ECO layout of top_eco_37d6f44: flat hold
      timing kept only the top's part of each net                the lane's part of each boundary net    at FF -7.5 before, +3.7 ps after (record
      that crosses a lane pin, losing about 10 ps                to the top's, and flat timing reads     lane_model_hold_probe). The release run
      of each lane's clock insertion.                            those nets whole.                       (release_580ccfd) rebuilt the top with
                                                                                                         them: flat timing passes everywhere,
                                                                                                         hold +2.7 ps at FF.

X1    With the count loaded "at each edge at which    serious    One rule, in the Interface              RTL assertion in ``vpu_sensor_if``
      the alarm flop is set" and counting down at                Specification, section 6: at each       (both edges of every stop, every
      each later edge, STOP_HOLD = 1 released the                edge the count takes STOP_HOLD if the   bench run); ``+test=hold_a``
      stop in u+4, as STOP_HOLD = 0 does; every                  alarm flop was set in the cycle         (exact release cycle for 0, 1, a
      hold was one cycle short, and a write landing              before, and otherwise counts down       middle value and 255).
      at edge u+2 was missed.                                    while not zero. The plan's table
                                                                 refers to it.

X2    A write of ALARM_CTRL = 0 during a long alarm   serious    The register collision row is           ``+test=hold_a`` (writes landing
      with STOP_HOLD = 40 read as H = 0 in one                   removed. Section 6 states that a hold   at L, L+1 and later, and a write that
      paragraph of section 5.3 and as a 40-cycle                 takes STOP_HOLD from cycle L, so a      disables the alarm and clears
      hold in its table.                                         write landing at edge L or earlier      STOP_HOLD together).
                                                                 sets this alarm's hold and a later
                                                                 one applies from the next alarm.

X3    A register-port reset during an ALARM_CTRL      moderate   The row says the stop and its hold      ``+test=hold_b``
      write may drop the write, so "a hold ends in               follow the alarm flop and ALARM_CTRL,   (register-port reset in mid-hold and
      the same cycle as without the reset" could not             and an ALARM_CTRL write caught by the   an access in its first cycle after).
      hold.                                                      reset is performed in full or not at
                                                                 all.

X4    The integration notes and the assertion         moderate   The assertion checks both edges of      RTL assertion, every bench run;
      table held the stop at t+4 on every cycle, so              every stop against the hold rule. The   ``+test=hold_a``; integration
      any hold would have fired the assertion, and               bench gets hold runs, and the           notes of release 1.1.
      nothing checked the release cycle.                         integration notes give the hold.

X5    16 new flops with load enables left the         moderate   STOP_HOLD and the hold counter are      Sign-off structure and crossings of
      specification's clock gating and scan rules                each clocked through                    ``vpu_top_eco1``; scan shift
      open, and with them the chain lengths.                     ``vpu_clock_gate`` and scanned. ECO 1   simulation of the changed top.
                                                                 stitches each new flop into the clk
                                                                 chain of its nearest scanned flop.

X6    The core reset row put the lanes' stop at 0     minor      The lanes' stop pin flops have no       ``+test=hold_b``.
      from F5, but the lanes' stop pin flop has no               reset and are 0 from F6 on, and the
      reset and follows the broadcast flop a cycle               lanes' reset, asserted after F4,
      later.                                                     overrides their stop.

X7    "With STOP_HOLD at 0 every cycle is as in       minor      Qualified as STOP_HOLD at 0 in the      ``+test=hold_a`` (a write of 0
      release 1.0" failed for a write of 0 during a              last cycle of each alarm, and "until    during a hold).
      hold, and "stays stopped until the alarm is                the alarm is disabled and its hold has
      disabled" failed at level 0 with a hold.                   run out".

Y1    The first plan gated ``rclk`` and ``wclk``      serious    One gate a macro, enabled by the read   Structure of the wrappers; the flow
      through two gates. The macro's Liberty has no              or the write enable, drives both        stops (FLW 41) on a macro clock pin
      check between them, so a write edge ahead of               clock pins from one net, as the free    without a gate; sign-off equivalence
      the read edge by 1 ps would return the new                 clock did.                              and RTL checks; every bench run.
      word to a read of the row being written in
      the same cycle.

Y2    The gate's own delay (35 to 70 ps) was not      serious    The planned lead is given at the        Clock stage report of the macro pins'
      counted in the 80 ps early feed, so the                    macro's pins (80 ps in the top, none    arrival (run ``lane_recovery``); hold
      macro pins came only about 10 ps early and                 in the lane), and the gates are hung    at the SRAM inputs at sign-off.
      every SRAM input net would need hold cells.                again until the pins meet it.

Y3    The shared gate wrapper instantiates            moderate   The flow places each macro's gate at    Sign-off clock slew at the macro
      ``ICGx1``, which takes 156 ps and a 325 ps                 its clock pins and gives it             pins; clock stage report.
      slew on the macro's clock pins at SS.                      ``ICGx3`` before the tree.

Y4    The 25 ps minimum on lane inputs counts from    moderate   Kept: hold that the top's skew takes    Flat timing hold at FF; the hold
      the mean arrival; a top flop 10 ps early and               is repaired at the top, through the     buffers of both levels counted by
      a lane 6 ps late at FF leave about 10 ps.                  lane's early view, and counted in the   ``scripts/power_classes``.
                                                                 top's hold buffers.

Y5    ``scan_en`` is not launched by a top flop, so   minor      ``scan_en`` keeps a minimum of 0, as    Sign-off sdc check of the lane.
      the rule "every input but ``scan_in``" would               ``scan_in`` does.
      give it 25 ps.

Y6    Sign-off takes one Liberty a corner, so SS      moderate   Stated in section 13.2: the late view   Flat timing of both netlists in both
      hold and FF setup across the lane boundary                 at SS and TT, the early view at FF,     modes at SS and FF.
      are read from the other bound's view.                      and flat timing is the record there.

Y7    Half a delay step (10 ps), the Liberty's        moderate   The pin buffer's size trims the last    Flat timing's mean register arrival
      insertion against the flat one (5 to 7 ps)                 step, and the target is measured in     of each lane at SS.
      and the 1.1 figures being pin offsets could                flat timing at SS.
      leave a lane beyond 10 ps.

Y8    The lane chain-end rule pointed to section      minor      Section 7.4 gives the lane's rule with  Floorplan check of the lane's chain
      7.4, which gave 30 um for the top's, and the               10 um, and the targets script checks    ends; targets script.
      30 fF output load has 0.4 fF of margin over a              the top's load on every lane output.
      load measured on release 1.1's top.

Y9    Unscanned spare flops with tied clocks broke    minor      Section 7.4 exempts the spare flops,    Scan shift simulation; the views
      "all flops are scanned", and checks that list              the checks accept only ``spare_``       read-back check.
      unclocked registers would fail on them.                    clock pins, and section 13.3 leaves
                                                                 out halos and channels.

Y10   The target row "Top power" gave 182.31 mW,      minor      Renamed "Block power (``vpu_top``       Sign-off power of ``vpu_top``.
      which is the whole block's, lanes included.                sign-off)".
====  ==============================================  =========  ======================================  ========================================
