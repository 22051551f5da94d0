####################################
Bakewell-VPU Interface Specification
####################################

========
1  Ports
========

The block has two clock domains. The core interfaces run on ``clk`` and sit on
the south edge, facing the core. The register port runs on ``reg_clk`` and
sits, with the scan ports, on the west edge. The top-level ports are given in
the following table. The operation encoding and its semantics are specified
in the Bakewell-VPU Specification, sections 3 and 4, and the port timing
budgets in its section 11.

===================  ===  =====  =======  =====  ===============================================
Port                 Dir  Width  Clock    Edge   Description
===================  ===  =====  =======  =====  ===============================================
``clk``              in   1               south  core clock
``rst_n``            in   1      async    south  core reset, active low
``disp_valid``       in   1      clk      south  an operation is offered
``disp_ready``       out  1      clk      south  the dispatch queue has space
``disp_op``          in   96     clk      south  decoded operation
``disp_scalar``      in   64     clk      south  scalar operand or slide offset
``ld_valid``         in   1      clk      south  a load beat is offered
``ld_ready``         out  1      clk      south  the load queue has space
``ld_data``          in   256    clk      south  load beat, byte b at bits 8b+7 to 8b
``st_valid``         out  1      clk      south  a store beat is offered
``st_ready``         in   1      clk      south  the core takes the store beat
``st_data``          out  256    clk      south  store beat, byte b at bits 8b+7 to 8b
``cmp_valid``        out  1      clk      south  one-cycle pulse per completion
``cmp_tag``          out  8      clk      south  tag of the completed operation
``cmp_flags``        out  5      clk      south  {error, NV, OF, UF, NX}
``cmp_data``         out  64     clk      south  move result, otherwise 0
``reg_clk``          in   1               west   register-port clock, asynchronous to ``clk``
``reg_rst_n``        in   1      async    west   register-port reset, active low
``reg_req``          in   1      reg_clk  west   access request
``reg_ack``          out  1      reg_clk  west   access acknowledge
``reg_we``           in   1      reg_clk  west   1 for a write, 0 for a read
``reg_addr``         in   6      reg_clk  west   word address
``reg_wdata``        in   32     reg_clk  west   write data
``reg_rdata``        out  32     reg_clk  west   read data
``scan_en``          in   1               west   scan shift enable, 0 in functional mode
``scan_in``          in   20     shift    west   chain inputs
``scan_out``         out  20     shift    west   chain outputs
===================  ===  =====  =======  =====  ===============================================

Each output is driven by a flop, or by a flop gated with the core reset
(``disp_ready``, ``ld_ready``, ``st_valid``, ``cmp_valid``) or the port reset
(``reg_ack``). No output depends combinationally on an input.

The scan ports are timed in both modes against the mean clock arrival at the
registers of their chain's clock, ``clk`` for ``scan_in[18:0]`` and
``scan_out[18:0]`` and ``reg_clk`` for bit 19. Their budgets are given in the
following table.

=====  =========================  =============  =============  ===============================================
Mode   Ports                      Input          Output         Conditions
=====  =========================  =============  =============  ===============================================
shift  ``scan_in``, ``scan_out``  2 ns of 10 ns  2 ns of 10 ns  ``scan_en`` at 1, both clocks at 100 MHz
shift  ``scan_en``                2 ns of 10 ns                 to every scan enable and clock-gate test enable
func   ``scan_in``, ``scan_out``  500 ps         500 ps         ``scan_en`` at 0, ports idle
=====  =========================  =============  =============  ===============================================

In the functional mode ``scan_out`` carries the output of the chain's last
flop, which is a functional register of the top next to the west edge, and
``scan_in`` reaches only the scan input of its chain's first flop.

============
2  Transfers
============

2.1  Handshakes
---------------

A transfer on a valid and ready pair happens at each rising ``clk`` edge at
which both are high. The block does not require a sender to hold its valid
signal, and it takes nothing at an edge where ready is low. The block holds
``st_valid`` and ``st_data`` stable until the beat is taken, except when a core
reset discards it.

2.2  Dispatch
-------------

Each transfer carries one operation and its scalar into a dispatch queue of
four entries. ``disp_ready`` is low while the queue holds four entries. The
queue feeds a head register that holds the operation at issue, so up to five
operations wait ahead of issue. Operations issue and complete in dispatch
order. Illegal operations are accepted like any other and answered with an
error completion.

2.3  Load Data
--------------

``ld_data`` carries one stream of beats that the loads consume in order. A
load takes ceil(vl*W/256) beats, and an illegal load or a load with vl = 0
takes none. Beats may arrive before or after their load is dispatched. The
load queue holds at least 128 beats, and ``ld_ready`` is low while it is full.
A load waits for its beats without limit. Later operations keep issuing in
order while their units can take them, and wait at word level only where they
use the load's destination. Beats that no load has taken stay queued until a
core reset.

2.4  Store Data
---------------

Each store sends ceil(vl*W/256) beats on ``st_data``, stores in dispatch order
and beats in order within a store. The store queue holds 128 beats, and two
more wait at its output, so up to 130 beats are accepted while ``st_ready`` is
low. While ``st_ready`` is low and the queue is full, a store stalls part way
through its register, and any later operation that writes a word the store has
still to read waits for it (section 7).

2.5  Completion
---------------

``cmp_valid`` is a one-cycle pulse with no back-pressure, and the receiver
must take each pulse. ``cmp_tag``, ``cmp_flags`` and ``cmp_data`` are valid
only in that cycle. At most one completion is given per cycle, in dispatch
order. Each class completes at the point given in the following table.

==========================  ================================================  ==============================
Class                       Completes when                                    Flags, data
==========================  ================================================  ==============================
FMA, widening               the last result word is written in the lanes      OR of NV, OF, UF, NX, data 0
Load                        the last word is written in the lanes             0, data 0
Store                       the last beat has entered the store queue         0, data 0
Slide                       the last word is written in the lanes             0, data 0
Move                        element 0 has been read                           0, element 0 zero-extended
vl = 0, other than a move   at issue                                          0, data 0
Illegal                     at issue                                          10000 (binary), data 0
==========================  ================================================  ==============================

A store can therefore complete before its beats leave on ``st_data``.

================
3  Register Port
================

3.1  Handshake
--------------

The register port is a four-phase request and acknowledge interface sampled
on the rising edge of ``reg_clk``. An access follows these rules.

- The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
  ``reg_wdata`` valid, and holds all four stable until it sees ``reg_ack``
  high.
- The block raises ``reg_ack`` once per access. For a read, ``reg_rdata`` is
  valid while ``reg_ack`` is high. After a write it holds the data of the last
  read.
- The requester then lowers ``reg_req``. ``reg_ack`` falls at the first rising
  edge at which ``reg_req`` is sampled low.
- A new request may be raised once ``reg_ack`` is low. The block starts it
  when its handshake has returned to idle, which takes up to three more
  ``reg_clk`` cycles.

The request crosses into the clk domain through a two-stage synchronizer, and
the address and data are held stable behind it. The access is performed in one
clk cycle, and a write changes all 32 bits of the register together. The
``reg_rdata`` flops are loaded on clk in that cycle and are stable for at least
two ``reg_clk`` periods before ``reg_ack`` rises. With the
core out of reset, ``reg_ack`` rises at the third or fourth rising ``reg_clk``
edge after the edge that takes the request, the fourth only when a
synchronizer resolves late.

3.2  Accesses and Resets
------------------------

A request is not started while the core reset, synchronized into reg_clk, is
asserted. A request already started is held on the clk side until the core
ports leave reset, and is then performed on the reset values. An acknowledge
that is high when a core reset arrives stays high, with its read data, until
``reg_req`` falls. A register-port reset is specified in section 4.2.

=========
4  Resets
=========

4.1  Core Reset Alone
---------------------

Edges are counted from the change of ``rst_n``. F1, F2 and so on are the first,
second and later rising ``clk`` edges after ``rst_n`` falls, and R1, R2 and so
on those after it rises. The effects of a core reset are given in the
following table.

==============================  ==============================================================
Item                            Behaviour
==============================  ==============================================================
``disp_ready``, ``ld_ready``    Low after F2 until after R4, so no transfer happens at the
                                edges F3 to R4. The first transfer can happen at R5.
``st_valid``, ``cmp_valid``     Low after F2 until after R4.
Transfers at or before F2       Accepted, then discarded with the queues.
Operations in flight            Discarded. Their completions are never given.
Queued load and store beats     Discarded.
Width tags                      All 32.
Control registers, counters     Reset values of section 5 from F5 on.
Droop stop and hold             The alarm flop, the hold count, ``STOP_HOLD``, the broadcast
                                flops and ``stop_top`` are 0 from F5 on. The lanes' stop pin
                                flops have no reset and are 0 from F6 on, and the lanes' reset,
                                asserted after F4, overrides their stop. A hold in progress
                                ends.
Vector register contents        Undefined.
``reg_ack`` already high        Stays high with its read data until ``reg_req`` falls.
New register accesses           Held off, then performed after R4 (section 3.2).
==============================  ==============================================================

The lanes' reset and the reset of the top logic that exchanges data with them
are asserted together, after F4 until after R4. A core reset clears
``ALARM_CTRL``, so the droop alarm is off after it until it is enabled again.

4.2  Register-Port Reset Alone
------------------------------

G1, G2 and so on are the rising ``reg_clk`` edges after ``reg_rst_n`` falls, and
H1, H2 and so on those after it rises. The effects of a register-port reset
are given in the following table.

==============================  ==============================================================
Item                            Behaviour
==============================  ==============================================================
``reg_ack``                     Falls at G2 and stays low until a new access is acknowledged.
Handshake                       Idle on both sides. The clk side is in reset from the second
                                clk edge after ``reg_rst_n`` falls to the second after it
                                rises.
Access in progress              Performed in full or not at all, and not acknowledged after
                                G2.
``reg_req`` high at H3          Taken as a new access at H3.
``reg_rdata``                   Undefined until the next read is acknowledged.
Control registers, counters     Unchanged.
Droop stop and hold             Follow the alarm flop and ``ALARM_CTRL`` only, which the reset
                                does not change. An ``ALARM_CTRL`` write in progress is
                                performed in full or not at all, like any access in progress,
                                and the stop and its hold follow from the outcome.
Core ports and operations       Unaffected.
==============================  ==============================================================

4.3  Pulse Width and Clocks
---------------------------

Each reset is synchronized on both edges into each clock domain that uses it.
The minimum pulse widths are given in the following table. Both clocks must run
while either reset is asserted. Outside a reset either clock may stop and
restart, and the block resumes where it stopped.

=============  ==============  ============================================================
Reset          Minimum pulse   Reason
=============  ==============  ============================================================
``rst_n``      3 clk periods   Three edges of the core synchronizer. A pulse shorter than
                               15 ns may be missed on the reg_clk side, which only delays
                               register accesses.
``reg_rst_n``  20 ns           Four reg_clk periods, so that the clk side of the handshake
                               is still in reset when the request it was serving has fallen
                               there.
=============  ==============  ============================================================

A shorter ``reg_rst_n`` pulse can release the clk side while the old request is
still seen there, and the access in progress is then performed a second time.
The two resets are independent and may overlap in any order.

===============================
5  Control and Status Registers
===============================

5.1  Address Map
----------------

The registers are 32 bits wide, addressed by word on ``reg_addr``, and live in
the clk domain. They are given in the following table. Bits not listed read 0
and ignore writes. Unlisted addresses read 0 and ignore writes, and writes to
read-only registers are ignored.

=======  ===============  ======  ===========  =====================================================
Address  Name             Access  Reset        Content
=======  ===============  ======  ===========  =====================================================
0x00     ID               RO      0x42565055   identification
0x01     SENSOR_CTRL      RW      0            [0] sensor enable, [15:8] threshold
0x02     ALARM_CTRL       RW      0            [0] alarm enable, [2:1] alarm level,
                                               [11:4] stop hold (``STOP_HOLD``, release 1.1)
0x03     SENSOR_STATUS    RO      see 5.2      [1:0] droop sample, [25:16] temperature sample,
                                               [31] alarm
0x04     ALARM_COUNT      RW      0            alarm events, saturating. A write loads the count
0x05     PERF_CTRL        RW      0            [0] run, [1] clear (write only, reads 0)
0x06     PERF_CYCLES      RO      0            clk cycles while running
0x07     PERF_OPS         RO      0            completions given while running
0x08     PERF_RESULT0     RO      0            lane 0 result cycles while running
0x09     PERF_RESULT1     RO      0            lane 1 result cycles while running
0x0A     PERF_RESULT2     RO      0            lane 2 result cycles while running
0x0B     PERF_RESULT3     RO      0            lane 3 result cycles while running
0x0C     ERROR_STATUS     W1C     0            [0] lane report mismatch, [1] illegal operation
=======  ===============  ======  ===========  =====================================================

The reset values are applied by a core reset. A register-port reset changes no
register.

5.2  Fields
-----------

``SENSOR_CTRL`` drives the sensor's ``en`` and ``thresh`` pins directly from
its flops. ``SENSOR_STATUS`` shows the capture flops of ``droop`` and ``temp``
and the alarm flop (section 6). The samples have no reset and follow the
sensor outputs, which are 0 while the sensor is disabled. The alarm bit resets
to 0.

``ALARM_CTRL[11:4]`` (``STOP_HOLD``) is the number of clk cycles for which the
droop stop stays asserted after the alarm flop clears (section 6). It reads
back as written. Release 1.0 has no such field, and its bits 11:4 read 0.

``ALARM_COUNT`` counts rising edges of the alarm flop and stops at 0xFFFFFFFF.
The performance counters also stop at 0xFFFFFFFF. A write to ``PERF_CTRL``
sets run from bit 0 and, when bit 1 is 1, clears ``PERF_CYCLES``, ``PERF_OPS``
and ``PERF_RESULT0`` to ``PERF_RESULT3`` at the same edge. A counter counts at
every clk edge at which run is 1 and its event is present. ``PERF_CYCLES``
counts all cycles, stopped cycles included. ``PERF_OPS`` counts pulses of
``cmp_valid``. ``PERF_RESULTk`` counts the cycles in which lane k's FMA
delivers a result outside a droop stop, so the lowest of the four divided by
``PERF_CYCLES`` is the lane result share.

``ERROR_STATUS`` bits are sticky and are cleared by writing 1. Bit 0 is set
when the four lanes' reports differ in a cycle outside a stop, and bit 1 when
an illegal operation completes.

5.3  Register Access Against Hardware Updates
---------------------------------------------

A read returns the register's value at the clk edge of the access. When a
write and a hardware update meet on one register in one clk cycle, the
outcome is as given in the following table.

=================  ==================================  ==========================================
Register           Hardware update                     Outcome
=================  ==================================  ==========================================
ALARM_COUNT        alarm event                         the written value is kept, the event is lost
PERF_CTRL clear    counter increments                  the counters are 0, the increments are lost
ERROR_STATUS       error set of a bit being cleared    the bit stays set
=================  ==================================  ==========================================

The hold count is not a register of the map, and a write of ``STOP_HOLD``
during a droop stop is specified in section 6.

===================
6  Sensor Interface
===================

The sensor ``u_sensor`` runs on ``clk``. Its pin figures and the path budgets
that follow from them are specified in the Bakewell-VPU Specification,
sections 8.1 and 11. Its pins are connected as given in the following table.

=============  ===  =====  ======================================================
Sensor pin     Dir  Width  Connection
=============  ===  =====  ======================================================
``clk``        in   1      top clock tree, 70 ps ahead of the mean flop arrival
``en``         in   1      ``SENSOR_CTRL[0]`` flop
``thresh``     in   8      ``SENSOR_CTRL[15:8]`` flops, passed through unchanged
``droop``      out  2      capture flop, then ``SENSOR_STATUS[1:0]`` and the alarm
``temp``       out  10     capture flop, then ``SENSOR_STATUS[25:16]``
=============  ===  =====  ======================================================

A write to ``SENSOR_CTRL`` reaches the sensor pins in the clk cycle after the
access. The capture flops take ``droop`` and ``temp`` at each clk edge and
have no reset. The alarm flop is set at the next edge when ``ALARM_CTRL[0]`` is
1 and the captured level is at or above ``ALARM_CTRL[2:1]``, and is cleared
otherwise. With the alarm enabled at level 0 the alarm is always set, and the
unit stays stopped until the alarm is disabled and its hold has run out. A value that appears at the
sensor output in cycle t shows in
``SENSOR_STATUS`` from cycle t+1 (samples) and t+2 (alarm). If the level is at
or above the alarm level in cycles t to u at the sensor output, the lanes and
the top are stopped in cycles t+4 to L+H+2. L = u+2 is the last cycle in
which the alarm flop is set, and H is ``STOP_HOLD`` in cycle L.

The hold count follows one rule. At each clk edge it takes ``STOP_HOLD`` if the
alarm flop was set in the cycle before the edge, and otherwise it counts down
by one while it is not zero. It is therefore H in cycle L+1 and 1 in cycle
L+H, and the stop request, the alarm flop or a nonzero count, is held through
cycle L+H. The broadcast flops follow the request one cycle later, and the
lanes' pin flops and ``stop_top`` two cycles later, so they are released in
cycle L+H+3. The consequences are given in the following table, where a write
lands at edge e when the register holds the written value from cycle e on.

=======================================  ================================================
Case                                     Outcome
=======================================  ================================================
``STOP_HOLD`` at 0 in cycle L            release in L+3, as in release 1.0
Alarm flop set again in L+H+1 or         the stop continues without a gap, and the count
earlier                                  is loaded again at the end of the new alarm
Alarm flop set again in L+H+2            one cycle free of stop at the lanes and the top
Write of ``STOP_HOLD`` landing at edge   sets the hold of this alarm
L or earlier
Write of ``STOP_HOLD`` landing at edge   leaves the hold in progress unchanged, and
L+1 or later                             applies from the next alarm
Write that disables the alarm and sets   the alarm flop is set in cycle e and clear from
``STOP_HOLD`` to 0, landing at edge e    e+1 on, so L = e, H = 0 and the release is in
during an alarm                          e+3
Write that disables the alarm during     the hold of the current ``STOP_HOLD`` then runs
an alarm, ``STOP_HOLD`` unchanged        before the release
=======================================  ================================================

The alarm flop and ``ALARM_COUNT`` are unchanged by the hold, so a new alarm
during a hold counts as an event, and ``SENSOR_STATUS[31]`` reads 0 during a
hold.

==========================
7  Ordering and Collisions
==========================

7.1  Register Access Order
--------------------------

The result of any sequence of operations is the result of executing them one
at a time in dispatch order, as the reference model does. The scoreboard
achieves this at word granularity with the three rules of the Bakewell-VPU
Specification, section 5.2. The cases where requests meet on one register are given in the following
table. "Word" means a 64-bit word of a lane slice, the same in all four lanes.

====================================  ==============================================================
Case                                  Outcome
====================================  ==============================================================
Read of a register that an older      The read of word k waits for the write of word k.
operation writes

Load, slide or repack writing a       The write of word k waits until every older reader has read
register that an older operation      word k, and the reader gets the old value.
reads

FMA writing a register that an older  The FMA group that writes word k is not launched before every
store, slide, move or repack reads    older reader has read word k. For example, with ``st_ready``
                                      low and a store of v8 stalled after word 2, a later v8 = v1 x
                                      v2 waits, and the store sends the old v8.

Two writes to one register            The write of word k waits until every older writer has written
                                      word k. For example, a load of v8 whose beats are late,
                                      followed by an FP32 FMUL into v8 with vl = 8, leaves the
                                      product in elements 0 to 7 and load data in the rest.

One operation reading and writing     Allowed, because each word is read before it is written (an
one register                          FMA with vd = vs1, a slide down with vd = vs1). SLIDEUP with
                                      vd = vs1 is illegal.

Widening FMA with vs1 or vs2 in {vd,  Illegal. No register changes, and the completion carries the
vd+1, vs3, vs3+1}                     error flag.

Read at a width other than the tag,   A repack of that register is inserted first and ordered like
or a partial write at another width   any other operation.
====================================  ==============================================================

7.2  Shared Resources
---------------------

The cases where requests meet on one resource are given in the following
table.

====================================  ==============================================================
Case                                  Outcome
====================================  ==============================================================
Reads of one bank in one cycle        FMA operand reads first (at most two per cycle, in distinct
                                      banks by template), then slide, repack and move reads, then
                                      store reads. The loser waits in its two-entry buffer, and read
                                      data returns in request order within each class.

Writes to one bank in one cycle       FMA first, then slide and repack, then load. The loser waits
                                      in its two-entry buffer, and its progress is reported when the
                                      write is presented, so chaining sees the delay.

Bank read and write of one word in    The read returns the old word. The ordering rules allow this
one cycle                             only for an older reader and a younger writer.

Load or store queue read of the row   Never happens, because a beat becomes readable in the cycle
being written                         after its write.

Dispatch while a repack runs          The dispatch queue keeps accepting up to four entries. The
                                      operation that needed the repack waits at issue, and no later
                                      operation passes it. A repack gives no completion.

Two moves                             The second waits at issue until the first has completed.

Completions from several units        Given in dispatch order, one per cycle at most.

Load beats and the dispatch of their  The order is free. Beats wait in the load queue for their
load                                  load, and a load waits for its beats.

Register access and core traffic      The order is free. A register access is not ordered against
                                      operations, and a counter read gives the value at the clk edge
                                      of the access.
====================================  ==============================================================

7.3  Droop Stop
---------------

While the stop is asserted, the lanes and the top units that exchange data
with the lanes hold their state, and the others keep running. The outcome for
each unit and link is given in the following table.

====================================  ==============================================================
Unit or link                          During the stop
====================================  ==============================================================
Lanes                                 All registers hold, and the bank enables are off.
Issue, scoreboard, width tags         Hold. Nothing issues.
FMA operation fan-out                 Holds its operation, which the lanes take once at the end.
Load engine, load queue pop side      Hold, with the words in flight to the lanes.
Store engine, store queue push side   Hold, with the lane read data in flight.
Slide engine and network              Hold, with the beat history.
Lane report captures                  Hold, so a report that a stopped lane keeps on its output
                                      counts once.
Completion stage                      Holds. ``cmp_valid`` is low in every cycle that follows a
                                      stopped cycle.
Dispatch queue                        Accepts until full.
Load queue push side                  Accepts until full.
Store queue pop side                  Keeps sending queued beats.
Register port and registers           Run. ``PERF_CYCLES`` counts and ``PERF_RESULTk`` does not.
Sensor interface                      Runs. An alarm during the stop or its hold extends it.
Core reset                            Overrides the stop and clears the alarm.
====================================  ==============================================================

The stop reaches the lanes' pin flops and ``stop_top`` in the same cycle, so
the lanes and the top freeze and resume at the same edges.
