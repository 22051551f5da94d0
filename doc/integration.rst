########################
Bakewell-VPU Integration
########################

========
1  Views
========

Bakewell-VPU is handed to chip integration as one hard block, ``vpu_top``, with
the four ``vpu_lane`` instances and the sensor inside it. Release 1.1 is
release 1.0 with ECO 1, the droop stop's hold time, in the top (section
12), and its views are written by ``make eco1-views eco1-hold-views`` on
its commit (b3a3407) into ``build/views_eco1``. From release 2.0, which is
rebuilt with ECO 1 merged, ``make views hold-views`` writes them into
``build/views``. The views handed over are given in the following table.

=========================  =====================================================
View                       Content
=========================  =====================================================
GDS                        ``vpu_top`` with the lanes and the sensor in place,
                           and ``vpu_lane`` on its own
LEF                        ``vpu_top``, ``vpu_lane`` and the sensor abstract
Liberty                    ``vpu_top`` and ``vpu_lane``, an early and a late
                           view at each of the slow, typical and fast corners
                           (section 7), and the sensor's at each corner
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
change at any time. Both clocks must run while either reset is asserted.
Outside a reset either clock may stop and restart, and the block resumes where
it stopped. Each reset may be applied alone. Its minimum pulse and the ports
that stay quiet during it are specified in the Bakewell-VPU Interface
Specification, section 4. The block's clock insertion is carried in its
Liberty, and its target is in the Bakewell-VPU Specification, section 9.5.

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
10 ns, with 2 ns each way at the ports. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Chains 4k to 4k+3 start with the four chains of lane k
(``u_lane0`` to ``u_lane3``) and continue through a column of the top's clk
flops. No chain mixes clocks, and the sensor, the SRAMs and the synchronizer
stages are not in any chain. The chains of the release 1.0 netlists (run
release_580ccfd) are given in the following table.

=============  =======  ==========================  ======  ======  ======
Chains         Clock    Path                        Lane    Top     Total
                                                    flops   flops
=============  =======  ==========================  ======  ======  ======
4k             clk      lane k's chain 0, then top  565     191     756
4k+1 to 4k+3   clk      lane k's chains 1 to 3,     566     191     757
                        then top
16, 17         clk      top                         0       756     756
18             clk      top                         0       757     757
19             reg_clk  top, register port          0       41      41
All 20                                              9,052   5,366   14,418
=============  =======  ==========================  ======  ======  ======

The lane's own chains hold 565, 566, 566 and 566 flops (2,263 in all), and
the top's 5,325 clk flops are shared so that every clk chain holds 756 or
757. The clk chains of 757 flops set the shift time. A full load or unload
takes 757 shift cycles, or 7.57 us at 10 ns, and the unload of one pattern
overlaps the load of the next. The reg_clk chain shifts with them and is
full after 41 cycles.

ECO 1 (release 1.1) stitched its 16 new flops into chains 16 and 17, nine
and seven, each ahead of its nearest scanned flop; they now hold 765 and
763 flops, and chain 16 sets the shift time of release 1.1: a full load or
unload takes 765 shift cycles, or 7.65 us. The scan shift simulation of
release 1.1 passes through all 20 chains and 14,434 flops (run
release_cb744c9).

The scan shift simulation (``scripts/scan_shift_sim``) traces every chain
through both netlists and shifts 1,578 cycles, twice the longest chain and
64 more. It therefore compares 821 bits on a 757-flop chain, 822 on a
756-flop chain and 1,537 on the reg_clk chain, and all 20 chains pass.

``scan_en`` also drives the test enables of the clock gates, so the gated
registers shift with the chains. It must be 0 in functional mode.

============================
7  Liberty Models and Limits
============================

Release 1.1 hands over two Liberty views of each level at each corner, so
that hold is safe without a derate. The late view (``vpu_top_SS_late.lib``
and so on) is read with ``read_liberty -max`` and the early view
(``vpu_top_SS_early.lib``) with ``read_liberty -min``. OpenSTA then takes
delays of late paths and setup checks from the late view, and delays of
early paths and hold checks from the early view, in whichever order they
are read. It matches the two by cell, pin and timing group, and an arc
missing from the early view silently falls back to the late one, so both
views hold the same groups.

Each view is written from the routed database with its extracted
parasitics, one corner per session (``flow/lib/hold_views.tcl``). The arcs
are those of ``write_timing_model``. Every output is then timed from the
clock at 25 loads, with the clock slew at 0 and at the SDC driver's slew,
and every input at the four mixes of those slews on its clock and data
pins. An early table takes the earliest value at each point and a late
table the latest, both adjusted so that interpolation between points stays
on the safe side, with a 0.5% margin for the bend of the delay against the
load. Hold and setup values are the worst over the slew mixes. Output pins
are given no capacitance of their own, since the timer adds it to the load.

``scripts/check_liberty_bounds.tcl`` times the routed database again at 14
loads (the SDC's 10 fF among them) and the same arcs through the views, and
fails if an early arc is later than the database's shortest path, a late
arc earlier than its longest path, or a view's hold or setup requirement
smaller than the database's, or if any arc cannot be matched or any message
appears while the views are read. It was seen to fail on an early view
with one table scaled by 1.3 (``tests/checks/run.sh``). The worst ratios
measured on release 1.0's routed databases (run release_580ccfd; the lane
is unchanged in release 1.1) are given in the following table. Early is the
view over the shortest path and must not exceed 1, late is the view over
the longest path and must not fall below 1, and the margins are the view's
hold and setup requirements less the database's. The check of ECO 1's top
runs in ``make signoff-eco1``, and its figures are in that run's record.

=========  ======  ======  ======  ===========  ============
Level      Corner  Early   Late    Hold margin  Setup margin
=========  ======  ======  ======  ===========  ============
vpu_lane   SS      0.9969  1.0045  +0.000 ps    +0.000 ps
vpu_lane   TT      0.9978  1.0043  +0.000 ps    -0.000 ps
vpu_lane   FF      0.9985  1.0041  +0.000 ps    +0.000 ps
vpu_top    SS      0.9966  1.0047  +0.000 ps    -0.000 ps
vpu_top    TT      0.9972  1.0045  +0.000 ps    -0.000 ps
vpu_top    FF      0.9977  1.0044  +0.000 ps    -0.000 ps
=========  ======  ======  ======  ===========  ============

The margins of -0.000 ps lie within the check's 0.001 ps tolerance.

The views give each input's setup and hold against its clock, each
output's clock-to-output delay and the pins' capacitance. They leave out
the internal paths, all power, pin limits of capacitance and transition,
and the asynchronous resets' recovery and removal inside the block (both
resets are synchronized inside). The clock pins carry no tree paths, since
every arc already counts the block's clock insertion. Clock slews above the
SDC driver's were not checked. A late arc read at a higher clock slew can
be low by about 2.5 ps per 25 ps of extra slew (lane, FF), and the lanes'
clock pins inside the top see up to about 51 ps at SS. Transition tables
are bounded in the same way but not compared by the check, and only the
functional mode is covered.

Release 1.0's views (``make views``) have one table an arc, from the late
paths. Checked in the same way on the release 1.0 databases (run
release_580ccfd), their early ratio is up to 1.23 for the lane and 1.63
for the top, their late ratio down to 0.95, and their hold requirements at
inputs are short by up to 30.8 ps in the lane (``droop_stop``, SS) and
56.3 ps in the top (``scan_in[13]``, SS). The top's SDCs derate the lane
cells' arcs early by 0.80, which covers the delays but not those hold
requirements, so hold into the lanes is covered by flat timing of both
levels (section 10). An integrator of release 1.0 must derate the top's
arcs early by 0.60 or less and time hold at its inputs with margin, or time
hold flat.

==========================
8  Sensor Interface Timing
==========================

The sensor interface as built is given in the following table, from flat
timing of both levels on the final netlists and extracted parasitics (run
release_580ccfd, release 1.0). Slack is the worst of each pin group, in ps, in the functional
mode. The sensor's timing rests on its single set of figures (Bakewell-VPU
Specification, section 8.1) and is an estimate.

===============================  =========  =========  =========  =========
Sensor pins                      Setup SS   Hold SS    Setup FF   Hold FF
===============================  =========  =========  =========  =========
``droop[1:0]``, out to the top   +807.9     +64.7      +874.7     +76.7
``temp[9:0]``, out to the top    +736.8     +50.6      +855.2     +68.0
``en``, in from ``SENSOR_CTRL``  +557.2     +281.8     +778.6     +149.4
``thresh[7:0]``, in              +516.3     +260.9     +756.7     +135.6
===============================  =========  =========  =========  =========

The sensor's clock pin is reached 95.1 ps before the mean arrival at the
top's registers at SS (350.2 ps against 445.3 ps) and 59.2 ps before it at
FF (202.6 ps against 261.8 ps), against the sensor's 70 ps of internal clock insertion (Bakewell-VPU
Specification, section 8.1). The droop-to-stop latency is four cycles: with the level
at the sensor output rising in cycle t, the lanes' pin flops and
``stop_top`` are set in cycle t+4. From release 1.1 the stop is released
``STOP_HOLD`` cycles after release 1.0's release, by the rule of the
Bakewell-VPU Interface Specification, section 6, and with ``STOP_HOLD`` at
0 it is released as in release 1.0. The sensor interface's RTL assertion
checks both edges of every stop in every bench run, and the testbench's own
model of the rule checks each lane's stop and ``stop_top`` in every cycle,
the assertion at t+4 and the exact release cycle, in every run of the
project's bench (``tb/run.sh``, with the probe ``tb/vpu_stop_probe.sv``);
the runs ``+test=hold_a`` and ``+test=hold_b`` drive the hold's cases.

===============
9  Lane Budgets
===============

Each lane port other than ``clk`` and ``scan_en`` has a full cycle from a
top flop to a lane flop, split at the lane pin: 800 ps on the top's side
and 278 ps on the lane's, relative to the mean register arrival
(Bakewell-VPU Specification, section 9.4). The following table gives, for
each lane, the latest arrival at its functional input pins after the top's
mean register arrival (the top's side) and at its functional output pins
(the lane's side), and the worst flat slack of the paths through its pins,
at SS (run release_580ccfd). Each net that crosses a lane pin is timed
whole, with the lane's part of its wire and pins (run
lane_model_hold_probe).

======  ================  ================  ===========  ===========  ===============  ===============
Lane    Inputs, top's     Outputs, lane's   Setup into   Setup out    Hold into        Hold out
        side (of 800)     side (of 278)     (SS)         (SS)         (SS / FF)        (SS / FF)
======  ================  ================  ===========  ===========  ===============  ===============
0       506.1             265.9             +320.7       +488.3       +45.0 / +2.7     +90.2 / +38.9
1       487.3             193.7             +202.6       +630.9       +153.0 / +62.4   +91.2 / +32.2
2       472.0             130.1             +148.8       +708.4       +162.9 / +66.6   +72.6 / +25.6
3       497.9             260.1             +129.5       +607.3       +63.3 / +15.4    +82.7 / +40.5
======  ================  ================  ===========  ===========  ===============  ===============

The scan links (``scan_in`` and ``scan_out`` of each lane) are chain hops
and are reported apart in the flat timing report. In the functional mode
at SS the lanes' ``scan_in`` pins are reached 588.2 to 753.2 ps after the
mean register arrival, inside the 800 ps. The ``scan_out`` pins of lanes
0, 1 and 3 are left 336.9, 283.8 and 371.5 ps after it, 58.9, 5.8 and
93.5 ps over the lane's 278 ps, and those of lane 2 at most 249.6 ps after
it (section 9.1). The full paths through them keep positive slack in both modes
(worst hold into a lane +2.7 ps at FF, ``scan_in[1]`` into lane 0). No
hold path across a boundary fails.

9.1  Lane Scan Outputs
----------------------

Every lane output except ``scan_out`` leaves from a pin flop next to its
pin (Bakewell-VPU Specification, section 9.4). Each ``scan_out`` pin is
driven by the last flop of its lane chain, which is the last flop of its
column in the lane's stitch order and can be any functional register of
the lane. Its QN drives an unbuffered wire on M3 to M5 to the scan pins at
the lane's south-west corner, then two BUFx2 (the buffer that tied
``scan_out`` low in the RTL, and the pin buffer) and the pin. There is no
hold buffer on these paths. The lane timed alone (final database, SS
parasitics, func SDC with 10 fF on each output, run release_580ccfd) gives
the paths in the following table, with ``st_data[8]`` for comparison. The
distance is from the flop to the pin, the wire is the routed length of the
flop's output net, and the delay is from the flop's clock pin to the lane
pin.

===============  ========================================  ========  ======  ======  ========
Pin              Launching flop                            Distance  Wire    Delay   Slack
                                                           (um)      (um)    (ps)    (ps)
===============  ========================================  ========  ======  ======  ========
``scan_out[0]``  ``fma_write_data[19]_reg``                79        79.4    225.0   +61.9
``scan_out[1]``  ``load_entries[110]_reg``                 96        101.3   251.0   +21.0
``scan_out[2]``  ``bank_write_addr[6]_reg``                119       120.8   244.8   +32.2
``scan_out[3]``  ``u_fma.u_element0.stage3_invalid_reg``   79        78.9    258.4   +3.0
``st_data[8]``   ``st_data[8]_reg``, a pin flop            4         6.3     171.5   +108.1
===============  ========================================  ========  ======  ======  ========

The path to ``scan_out[3]`` is the lane's worst setup path at sign-off.
Its flop takes 136.4 ps from clock to QN on 14.9 fF with a 195 ps slew,
against 70.5 ps for the pin flop of ``st_data[8]``, and its clock, through
the FMA's stage 3 clock gate, arrives 18.2 ps after that pin flop's.

In flat timing the part inside the lane is the same in all four lanes. Two
figures on the top's side differ from lane to lane and decide which lanes
miss. First, the top's tree reaches the lanes' clock pins at 224.2, 176.4,
153.5 and 239.8 ps (lanes 0 to 3). With 242.2 ps of insertion in each lane,
a lane's registers match the top's mean of 445.3 ps when its pin is reached
at 203.1 ps, so lanes 0 and 3 launch 21.1 and 36.7 ps late and lanes 1 and
2 launch 26.7 and 49.6 ps early. Second, the top's hop from each
``scan_out`` pin to the first flop of its column is 11 to 134 um long, and
the pin buffer drives 3.4 to 21.0 fF in place of the SDC's 10 fF. Flat
timing reads the arrival at the pin buffer's output, where the top's part
of the path counts only through that load. The worst ``scan_out`` pin of each lane is
given in the following table (flat timing at SS, run release_580ccfd).

====  ===============  ===========  ========  ======  ===========  ========  ===========
Lane  Pin              Launch       Top's     Load    Flop clock   Arrival   After mean
                       clock (ps)   hop (um)  (fF)    to pin       (ps)      (of 278 ps)
                                                      buffer (ps)
====  ===============  ===========  ========  ======  ===========  ========  ===========
0     ``scan_out[3]``  519.9        65.8      13.4    262.3        782.2     336.9
1     ``scan_out[1]``  458.7        133.8     21.0    270.4        729.1     283.8
2     ``scan_out[1]``  434.1        117.2     17.6    260.8        694.9     249.6
3     ``scan_out[3]``  536.7        95.4      20.1    280.2        816.9     371.5
====  ===============  ===========  ========  ======  ===========  ========  ===========

On the same pin, ``scan_out[3]``, lane 3 is 138.6 ps later than lane 2:
91.9 ps of it is the top's clock at the lane pin and 46.7 ps the top's load
(20.1 against 3.4 fF). The functional outputs of lanes 0 and 3 see the same
late clock and still land at 265.9 and 260.1 ps, because they leave from
pin flops.

The cause is the placement of the lane's chain ends. Their paths use
225.0 to 258.4 ps of the lane's 278 ps at its own sign-off and leave 3.0 to
61.9 ps, which the top's late clock at lanes 0 and 3 and its longer hops
exceed. The next
lane rebuild takes the following fix:

- Each lane chain ends on the free flop nearest its ``scan_out`` pin,
  within 10 um, as the top's chains already end near the top's ports. The
  routed lane has 38 flops (load data pin flops) within 10 um of
  ``scan_out[1]``. The stitch applies this rule only in the top's west
  order, so it must also apply in the lane's height order once the lane's
  setup gives a reach.
- The lane's func SDC loads the ``scan_out`` ports with 25 fF in place of
  10 fF, to cover the heaviest hop measured (21.0 fF), so that the lane's
  own sign-off sees the load that flat timing sees.

With a pin flop at the end of each chain, the ``scan_out`` pins are
expected to land near the functional outputs, which is an estimate until
a rebuilt lane is timed flat. The shorter path takes hold margin from the
first flop of each top column, which the top's hold repair covers. The
top's clock offsets at the lane pins and its hops are unchanged by the
lane rebuild.

======================
10  Flat Timing and IR
======================

Flat timing reads both levels' netlists with the lanes' and the top's
extracted parasitics, in each mode at SS and FF (``scripts/flat_timing.tcl``,
run release_580ccfd); the nets that cross a lane pin are read whole from
both levels' SPEF (``scripts/merge_boundary_spef``). Its worst paths are given in the following table.

=========  ===========  ============================================  ===========  ============================================
Mode, SS   Setup (ps)   Worst setup path                              Hold (ps)    Worst hold path
or FF
=========  ===========  ============================================  ===========  ============================================
func SS    +10.2        ``u_lane3/u_sequencer.issue_parity_reg`` to   +18.6        ``head_scalar[30]_reg`` to
                        ``u_lane3/u_fma.u_element0.row0_term[19]``                 ``op_scalar[30]_reg``
func FF    +269.2       ``st_ready`` to store-queue SRAM 3            +2.7         ``scan_in[1]`` to
                                                                                   ``u_lane0/g_operand[0].u_queue.stop_reg``
shift SS   +1,050.4     ``scan_en`` to a lane 3 clock gate            +18.6        as in func SS
shift FF   +4,292.4     ``scan_en`` to a lane 3 operand register      +2.7         as in func FF
=========  ===========  ============================================  ===========  ============================================

Flat timing passes in both modes at SS and FF. The top's sign-off, which
reads the lanes through their Liberty with the early derate of 0.80 on
their arcs (section 7), gives hold +9.7 ps at FF; flat timing's worst hold,
+2.7 ps, is on a path into a lane, whose capture the lane's Liberty
models as one constraint an input pin.

Static IR drop from each level's sign-off run is given in the following
table, against 1% in each lane, 2% in the top's grid and 3% for the sum.

=============  ============  ============  ============  ================
Rail           Lane          Top grid      Sum           Limit
=============  ============  ============  ============  ================
VDD            0.40%         1.03%         1.42%         1%, 2%, 3%
VSS            0.37%         1.12%         1.49%         1%, 2%, 3%
=============  ============  ============  ============  ================

The lane's figure is from its own run, static, fed at its 16 M6 pin
shapes of each net; the top's is static, fed at the block's 34 M9 pin
shapes of each net, with each lane as a load (Design Review, C6). The
worst point at the top is ``u_lane2`` on VDD and the clock
buffer of load-queue SRAM 0 on VSS. The sensor's pins see 0.05%, with all
four lanes drawing their workload power, against 2%
(``scripts/check_targets.tcl``). The SRAMs' currents rest on their
typical-only views and are estimates.

The IR figures are from run release_580ccfd. The excerpts are in
``runs/release_580ccfd_excerpts.txt``, generated by ``scripts/excerpts``.

===============
11  Cell Counts
===============

The cell counts against the specification's estimates are given in the
following table (run release_580ccfd).

=========================  ===========  ==============  ================  ===================================
Level                      Estimate     At synthesis    Final, no taps    Cause
=========================  ===========  ==============  ================  ===================================
``vpu_lane``, each         24,000       14,411          18,380            ``OQ_DEPTH`` set to 2
                                                                          (specification, section 6.6)
``vpu_top``, own logic     15,000       21,157          33,823            scoreboard, slide and data
                                                                          engines larger than planned,
                                                                          and the ECO's hold and slew
                                                                          buffers
Block                      111,000                      107,343           (four lanes and the top)
=========================  ===========  ==============  ================  ===================================

The lane lands under its estimate and the top's own logic over it; the
specification's size table gives the corrected sizes and their cause. The
design is neither padded nor cut to meet either count.

=======================
12  Engineering Changes
=======================

Neither level contains spare cells. The routed databases of release 1.0
(run release_580ccfd, the lane's final database and the top's ECO
database) hold the netlist's logic, its clock, repair and hold buffers,
tap cells and fill only. No instance is named as a spare, no logic cell
has an output that drives nothing, and the top's two tie cells drive
constant inputs (the SRAMs' write masks and the lanes' lane numbers among
them). The kit's fill cells
(``FILLER`` and ``FILLERxp5``) have supply pins only, and no decap cell is
placed.

No change to release 1.x can therefore be made in the metal layers alone.
ECO 1 of release 1.1, which adds a droop-stop hold time to the top's
sensor interface, is an all-layer change of ``vpu_top``, placed and routed
on the release 1.0 database.

ECO 1 changes no port, pin, outline, power pin or lane. It adds
``ALARM_CTRL[11:4]`` (``STOP_HOLD``, reset 0) and the hold counter
beside the alarm flop, so the register map and the stop's release cycle
change as the Bakewell-VPU Interface Specification, sections 5 and 6,
gives. It was made on release 1.0's final database by ``make eco1``:
the patched RTL is synthesized as the frozen RTL was, the changed cones are
copied into the database, the new cells are legalized into free sites next
to the cells they connect to with every placed cell locked, the new flops
are stitched into the chain of their nearest scanned flop, and the changed
nets are repaired and routed again; a second round (``make eco1-hold``)
checks hold on the routed and extracted layout and repairs a miss. Where
the endpoints of a new net were fed in release 1.0 by a buffer tree that
feeds nothing else (the four lanes' stop flops and the top's copy, on
``place2687``, ``place2686`` and ``place2685``), the tree's root takes the
new net and the tree keeps its wires. The new clock gates are ``ICGx3``,
since they drive their flops with no clock tree below them.

The 43 gates of the old cones that drive nothing after the patch stay in
place, with their inputs on live nets as in release 1.0: removing them
would change those nets, and the router rewires untouched nets on every
call, so the ECO keeps the routed layout as unchanged as it can (run
``eco1_dev``, section 4). They are not spare cells: their inputs are
connected to live logic, and their outputs drive nothing.

ECO 1's figures, from the stage logs of run ``release_cb744c9`` (slack
in the ECO's own sessions, setup at SS and hold at FF, on its own
extraction), are given in the following table.

=============================  ==========  ====================================
Figure                         Patch       ECO 1
=============================  ==========  ====================================
Cells added                    130         133 (1 repair and 2 hold buffers)
Dead gates                                 43, left in place
Placed cells resized, moved                0, 0 (2 resizes by repair undone)
Nets rerouted (sign-off)                   497 (233 destroyed by the stage)
Route violations by iteration              1,094, 322, 301, 36, 11, 11, 0
Setup, before and after (ps)               +44.9, +35.4
Hold, before and after (ps)                +9.7, +2.7
=============================  ==========  ====================================

The hold round found no miss (worst +2.7 ps at ``stop_hold[0]_reg/SI``),
so the layout was routed once. Earlier attempts, with the figures that
failed sign-off, are in run ``eco1_dev``, section 4.

The routed region of the change is shown in
``doc/images/vpu_top_eco1_region.png`` (``make eco1-picture``).

12.1  Spare Cells from Release 2.0
----------------------------------

From release 2.0 both levels carry spare cells, so that a small functional
change can be made in the metal layers alone (Bakewell-VPU Specification,
section 13.3). They are created after global placement in clusters of 15
cells and a tie cell on a regular grid, each cluster holding two
``INVx1``, a ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``,
an ``AOI22x1``, an ``OAI21x1``, an ``OAI22x1``, an ``XOR2x1``, an
``AO22x1`` (the kit has no 2:1 multiplexer, so an AO22 and an inverter
stand for one) and two ``DFFHQNx1``, all LVT. Every input, the flops'
clock and data pins included, is tied to the cluster's ``TIELOx1`` on the
net ``spare_N_tie``, and every output is open. Each placed level lists
its spares in ``spares.txt`` in its build folder with name, master,
location and region.

The clusters by region (the core split into four columns, west to east,
and two rows, south to north) in the rebuild trials of runs
``lane_recovery`` (lane3) and ``top_recovery`` (top2) are given in the
following table.

=======  ==============================  =======  =============================
Level    Region                          Cells    Grid
=======  ==============================  =======  =============================
Lane     south row, each column          32       12 clusters on a 4 x 4 grid,
                                                  19.2 x 21.3 um; the north
                                                  points fall on the banks
Lane     north row, each column          16       (banks in every column)
Top      column 0 (load queue), S / N    23 / 55  23 clusters on a 14 x 2
                                                  grid, 24.6 x 25.2 um
Top      column 1, S / N                 57 / 57
Top      column 2 (sensor), S / N        39 / 55  none in the sensor's halo
Top      column 3 (store queue), S / N   25 / 57
=======  ==============================  =======  =============================

The lane's placed clusters of trial lane3 (run ``lane_recovery``) are
shown in ``doc/images/vpu_lane_spares.png`` (``make lane-spares-picture``),
gates in green and flops in yellow, with the banks at the north edge; the
top's picture is made by ``make top-spares-picture``.

.. image:: images/vpu_lane_spares.png
   :width: 50%

A metal-only change uses them as follows. The new RTL is synthesized as
the released RTL was, and ``scripts/eco_cones`` finds the registers whose
input cones changed and the gates that the patch needs. Each new gate is
mapped onto a spare of the same function in the nearest cluster (an
AO22 with an inverter for a multiplexer, a spare ``DFFHQNx1`` for a new
register, whose clock pin then joins the nearest leaf net of its clock
and which is left off the scan chains). The spare's inputs leave the tie
net for the patch's nets, its output drives the patch's loads, and the
old gates that drive nothing afterwards keep their place. Only the nets
whose pins changed are rerouted (``global_route -start_incremental``,
``odb::dbWire_destroy`` on each, ``global_route -end_incremental``,
``detailed_route``), so every base layer and every cell's place stays as
released. The spare gates carry ``dont_touch``, so that repair and the
tree builder never take them, and it must be lifted on the spares that a
change uses.
